# release 2.0: release 1.2's function in a 2:1 outline, built anew from
# synthesis on the updated kit with the frozen design's stage scripts and
# the settings of flow/genoa_lre_compact/setup.tcl
COMPACT := $(BUILD)_compact
COMPACT_LAYOUT := $(COMPACT)/layout
COMPACT_NETLIST := $(COMPACT)/synth/$(TOP).v
COMPACT_FLOW := flow/genoa_lre_compact
COMPACT_COMMON := $(FLOW_COMMON) $(COMPACT_FLOW)/setup.tcl eco/kit.tcl $(ECO_KIT)
COMPACT_ENV = LAYOUT_DIR=$(abspath $(COMPACT_LAYOUT)) NETLIST=$(abspath $(COMPACT_NETLIST)) \
  SDC=$(abspath $(SDC_FLOW)) KIT_DIR=$(abspath $(KIT_DIR))

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-route compact-final compact-gds compact

# synthesis of release 1.2's copy at the updated kit's slow corner, whose
# Liberty marks the banned cells dont_use
$(COMPACT)/synth.inputs: $(METAL_DESIGN) $(KIT)/kit.txt FORCE
	@scripts/stamp $@ $(METAL_DESIGN) $(METAL_RTL) $(SDC_FLOW) $(SDC_ALL) tools/synth.tcl tools/tools.mk $(ECO_KIT)

$(COMPACT_NETLIST): private SLOW_CELL_LIB := $(KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
$(COMPACT_NETLIST): $(COMPACT)/synth.inputs
	mkdir -p $(COMPACT)/synth
	$(SYNTH_CMD) -top $(TOP) -sdc $(SDC_FLOW) -out $@ -stages $(COMPACT)/synth/stages \
	  $(METAL_RTL) > $(COMPACT)/synth/synth.log 2>&1 || { tail -20 $(COMPACT)/synth/synth.log; exit 1; }

define run_compact_stage
	mkdir -p $(COMPACT_LAYOUT)
	$(COMPACT_ENV) $(PNR_CMD) $(COMPACT_FLOW)/$(1).tcl > $(COMPACT_LAYOUT)/$(1).log 2>&1 \
	  || { tail -30 $(COMPACT_LAYOUT)/$(1).log; exit 1; }
	$(STAGE_LOG_CHECK) $(COMPACT_LAYOUT)/$(1).log
endef

$(COMPACT_LAYOUT)/floorplan.inputs: $(COMPACT_NETLIST) FORCE
	@scripts/stamp $@ $(COMPACT_NETLIST) $(COMPACT_COMMON) flow/$(TOP)/floorplan.tcl flow/$(TOP)/scan_swap.tcl

$(COMPACT_LAYOUT)/floorplan.odb: $(COMPACT_LAYOUT)/floorplan.inputs
	$(call run_compact_stage,floorplan)

$(COMPACT_LAYOUT)/pdn.inputs: $(COMPACT_LAYOUT)/floorplan.odb FORCE
	@scripts/stamp $@ $(COMPACT_LAYOUT)/floorplan.odb $(COMPACT_COMMON) flow/$(TOP)/pdn.tcl

$(COMPACT_LAYOUT)/pdn.odb: $(COMPACT_LAYOUT)/pdn.inputs
	$(call run_compact_stage,pdn)

$(COMPACT_LAYOUT)/place.inputs: $(COMPACT_LAYOUT)/pdn.odb FORCE
	@scripts/stamp $@ $(COMPACT_LAYOUT)/pdn.odb $(COMPACT_COMMON) flow/$(TOP)/place.tcl flow/$(TOP)/scan_stitch.tcl \
	  $(COMPACT_FLOW)/scan_stitch.tcl $(COMPACT_FLOW)/spares.tcl eco/spares/groups.tcl eco/spares/mix.txt scripts/spare_plan.py

$(COMPACT_LAYOUT)/place.odb: $(COMPACT_LAYOUT)/place.inputs
	$(call run_compact_stage,place)

$(COMPACT_LAYOUT)/cts.inputs: $(COMPACT_LAYOUT)/place.odb FORCE
	@scripts/stamp $@ $(COMPACT_LAYOUT)/place.odb $(COMPACT_COMMON) flow/$(TOP)/cts.tcl

# the tree is built in a folder of its own, then the spare flops that it left
# on leaves without a core flop join a core leaf
$(COMPACT_LAYOUT)/tree/cts.odb: $(COMPACT_LAYOUT)/cts.inputs
	mkdir -p $(COMPACT_LAYOUT)/tree
	cp $(COMPACT_LAYOUT)/place.odb $(COMPACT_LAYOUT)/tree/place.odb
	LAYOUT_DIR=$(abspath $(COMPACT_LAYOUT))/tree NETLIST=$(abspath $(COMPACT_NETLIST)) SDC=$(abspath $(SDC_FLOW)) \
	  KIT_DIR=$(abspath $(KIT_DIR)) $(PNR_CMD) $(COMPACT_FLOW)/cts.tcl > $(COMPACT_LAYOUT)/tree/cts.log 2>&1 \
	  || { tail -30 $(COMPACT_LAYOUT)/tree/cts.log; exit 1; }
	$(STAGE_LOG_CHECK) $(COMPACT_LAYOUT)/tree/cts.log

$(COMPACT_LAYOUT)/spare_leaves.inputs: $(COMPACT_LAYOUT)/tree/cts.odb FORCE
	@scripts/stamp $@ $(COMPACT_LAYOUT)/tree/cts.odb $(COMPACT_COMMON) $(COMPACT_FLOW)/spare_leaves.tcl eco/spares/groups.tcl

$(COMPACT_LAYOUT)/cts.odb: $(COMPACT_LAYOUT)/spare_leaves.inputs
	$(call run_compact_stage,spare_leaves)

$(COMPACT_LAYOUT)/route.inputs: $(COMPACT_LAYOUT)/cts.odb FORCE
	@scripts/stamp $@ $(COMPACT_LAYOUT)/cts.odb $(COMPACT_COMMON) flow/$(TOP)/route.tcl

$(COMPACT_LAYOUT)/route.odb: $(COMPACT_LAYOUT)/route.inputs
	$(call run_compact_stage,route)

$(COMPACT_LAYOUT)/final.inputs: $(COMPACT_LAYOUT)/route.odb FORCE
	@scripts/stamp $@ $(COMPACT_LAYOUT)/route.odb $(COMPACT_COMMON) flow/$(TOP)/finish.tcl

$(COMPACT_LAYOUT)/final.odb: $(COMPACT_LAYOUT)/final.inputs
	$(call run_compact_stage,finish)

$(COMPACT_LAYOUT)/final.gds: $(COMPACT_LAYOUT)/final.odb scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $(COMPACT_LAYOUT)/final.def --out $@ > $(COMPACT_LAYOUT)/gds_merge.log 2>&1 \
	  || { tail -20 $(COMPACT_LAYOUT)/gds_merge.log; exit 1; }

compact-synth: $(COMPACT_NETLIST)
compact-floorplan: $(COMPACT_LAYOUT)/pdn.odb
compact-place: $(COMPACT_LAYOUT)/place.odb
compact-cts: $(COMPACT_LAYOUT)/cts.odb
compact-route: $(COMPACT_LAYOUT)/route.odb
compact-final: $(COMPACT_LAYOUT)/final.odb
compact-gds: $(COMPACT_LAYOUT)/final.gds
compact: compact-gds

# release 2.0's own checks, each seen to fail in compact-check-test: the
# floorplan and scan targets with its own outline, the spare groups, no banned
# cell at any stage, and the clock at the slow corner against its 3.9 ns aim
COMPACT_DEF := $(COMPACT_LAYOUT)/final.def
COMPACT_GDS := $(COMPACT_LAYOUT)/final.gds
COMPACT_CHAINS := $(COMPACT_LAYOUT)/scan_chains.txt
COMPACT_HANDOFF := $(COMPACT_LAYOUT)/handoff
COMPACT_STAGES := floorplan pdn place cts route final
COMPACT_LATENCY := 3.9
COMPACT_SKEW := 0.7

.PHONY: compact-check-floorplan compact-checks compact-clock-report compact-scan-shift compact-xprop \
  compact-handoff compact-early compact-check-test compact-picture signoff-compact

compact-check-floorplan: $(COMPACT_LAYOUT)/place.odb
	python3 scripts/check_floorplan.py --settings $(COMPACT_FLOW)/setup.tcl \
	  --def $(COMPACT_LAYOUT)/place.def --chains $(COMPACT_CHAINS)

compact-checks: $(COMPACT_GDS) $(KIT)/kit.txt compact-clock-report
	python3 scripts/check_floorplan.py --settings $(COMPACT_FLOW)/setup.tcl --def $(COMPACT_DEF) --chains $(COMPACT_CHAINS)
	python3 scripts/spare_check.py count --def $(COMPACT_DEF) --mix eco/spares/mix.txt --banned $(KIT)/banned.txt
	python3 scripts/spare_check.py distance --def $(COMPACT_DEF)
	python3 scripts/spare_check.py ties --def $(COMPACT_DEF)
	python3 scripts/spare_check.py flops --def $(COMPACT_DEF) --chains $(COMPACT_CHAINS)
	python3 scripts/spare_check.py list --def $(COMPACT_DEF) --out $(COMPACT_LAYOUT)/spare_list.csv
	for stage in $(COMPACT_STAGES); do \
	  python3 scripts/eco_check.py banned --def $(COMPACT_LAYOUT)/$$stage.def --banned $(KIT)/banned.txt || exit 1; \
	done

# the project's clock report at the updated kit's slow corner, then the
# derivative's aim on its figures
compact-clock-report: $(COMPACT_LAYOUT)/final.odb
	LAYOUT_DIR=$(abspath $(COMPACT_LAYOUT)) KIT_DIR=$(abspath $(KIT_DIR)) CLOCK_DB=$(abspath $(COMPACT_LAYOUT))/final.odb \
	  REPORT=$(abspath $(COMPACT_LAYOUT))/reports/final_clock.rpt $(PNR_CMD) scripts/clock_report.tcl > $(COMPACT_LAYOUT)/final_clock.log 2>&1 \
	  || { tail -20 $(COMPACT_LAYOUT)/final_clock.log; exit 1; }
	python3 scripts/clock_aim.py --report $(COMPACT_LAYOUT)/reports/final_clock.rpt \
	  --latency $(COMPACT_LATENCY) --skew $(COMPACT_SKEW)

compact-scan-shift: $(COMPACT_LAYOUT)/final.odb
	python3 tests/scan/scan_shift.py --netlist $(COMPACT_LAYOUT)/final.v --chains $(COMPACT_CHAINS) \
	  --work $(COMPACT)/scan --threads $(TOOL_THREADS)

# the four-state reset check on the copy's RTL, which release 2.0 builds
compact-xprop: $(METAL_DESIGN)
	$(MAKE) xprop BUILD=$(COMPACT) RTL="$(METAL_RTL)"

compact-early: $(COMPACT_LAYOUT)/place.odb
	signoff run signoff/$(TOP)_compact.toml --early $(COMPACT_LAYOUT)/place.def --out build/signoff/compact_early

# bad inputs: the frozen placement against the derivative's outline, and
# clock reports past the aim
compact-check-test: $(LAYOUT)/place.odb
	python3 scripts/check_floorplan.py --settings $(COMPACT_FLOW)/setup.tcl --only die,utilisation,macros \
	  --def $(LAYOUT)/place.def > $(COMPACT)/floorplan_bad.log; \
	  test $$? -eq 1 || { cat $(COMPACT)/floorplan_bad.log; echo "floorplan check: the 3:2 layout passed the 2:1 outline"; exit 1; }
	grep -q '^die  *FAIL' $(COMPACT)/floorplan_bad.log && grep -q '^utilisation  *FAIL' $(COMPACT)/floorplan_bad.log
	python3 tests/clock/run.py

compact-handoff: $(COMPACT_GDS) compact-checks
	HANDOFF_LIB_DIR=$(abspath $(KIT))/lib HANDOFF_RCX_DIR=$(abspath $(KIT))/rcx \
	  $(MAKE) handoff LAYOUT=$(COMPACT_LAYOUT) -o $(COMPACT_LAYOUT)/final.odb -o $(COMPACT_GDS)
	cp $(COMPACT_LAYOUT)/spare_list.csv $(COMPACT_LAYOUT)/power_feeds.txt $(COMPACT_LAYOUT)/pin_order.txt $(COMPACT_HANDOFF)/

signoff-compact: compact compact-checks compact-scan-shift compact-xprop compact-handoff
	signoff run signoff/$(TOP)_compact.toml $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_compact

compact-picture: $(COMPACT_LAYOUT)/final.odb
	LAYOUT_DIR=$(abspath $(COMPACT_LAYOUT)) STAGE=final WIDTH=800 QT_QPA_PLATFORM=offscreen openroad -exit $(COMPACT_FLOW)/picture.tcl
	cp $(COMPACT_LAYOUT)/pictures/final.png doc/layout_2_0.png

# a floorplan is judged at global route: the router's final overflow table
# and a map of each gcell's fullest layer, from a route of the tree's
# database alone (the router's marker report can hold markers of an earlier
# round, so it rings nothing here)
.PHONY: compact-congestion
compact-congestion: $(COMPACT_LAYOUT)/cts.odb scripts/congestion_map.py
	$(call run_compact_stage,global_route)
	mkdir -p $(COMPACT_LAYOUT)/pictures
	python3 scripts/congestion_map.py --def $(COMPACT_LAYOUT)/cts.def --guides $(COMPACT_LAYOUT)/trial.guide \
	  $(foreach lef,$(wildcard $(KIT_SRAMS)/lef/*.lef),--lef $(lef)) --out $(COMPACT_LAYOUT)/pictures/congestion.png
	grep -A12 'Final congestion report' $(COMPACT_LAYOUT)/global_route.log | grep -E '^(met|Total)' 
	cp $(COMPACT_LAYOUT)/pictures/congestion.png doc/congestion_2_0.png
