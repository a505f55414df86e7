# release 3.0: release 2.1's function with the core clock at 10.0 ns (100 MHz),
# in release 2.1's outline, pins and pin order, built anew from synthesis on
# the updated kit with release 2.0's stage scripts and the settings of
# flow/genoa_lre_fast/setup.tcl, and release 3.0's own constraints in
# fast/constraints. FAST_CUTS are pipeline cuts on release 2.1's copy, as
# patches in fast/patches; the first placed trial at 10.0 ns had no failing
# core clock path, so there are none. `make fast-trial` builds the same
# stages from release 2.1's copy alone
FAST ?= $(BUILD)_fast
FAST_SRC := $(FAST)/src
FAST_LAYOUT := $(FAST)/layout
FAST_CUTS ?= $(sort $(wildcard fast/patches/*.patch))
FAST_PATCHES := $(FUNC_PATCHES) $(FAST_CUTS)
FAST_DESIGN := $(FAST_SRC)/design.json
FAST_NETLIST := $(FAST)/synth/$(TOP).v
FAST_FLOW := flow/genoa_lre_fast
FAST_SDC_DIR := fast/constraints
FAST_SDC_FLOW := $(FAST_SDC_DIR)/$(TOP)_flow.sdc
FAST_SDC_ALL := $(wildcard $(FAST_SDC_DIR)/*.sdc)
FAST_PERIOD := 10.0
FAST_COMMON := flow/lib/flow.tcl flow/$(TOP)/setup.tcl $(COMPACT_FLOW)/setup.tcl $(FAST_FLOW)/setup.tcl \
  $(FAST_SDC_ALL) eco/kit.tcl $(ECO_KIT)
FAST_ENV = LAYOUT_DIR=$(abspath $(FAST_LAYOUT)) NETLIST=$(abspath $(FAST_NETLIST)) \
  SDC=$(abspath $(FAST_SDC_FLOW)) KIT_DIR=$(abspath $(KIT_DIR))

.PHONY: fast-copy fast-synth fast-floorplan fast-place fast-cts fast-route fast-final fast-gds fast fast-trial fast-trial-bench fast-paths

# the copy: release 2.1's sources with the cuts, and a design description
# with the core clock at 10.0 ns, release 3.0's flow settings and constraints
$(FAST)/copy.inputs: FORCE
	@scripts/stamp $@ design.json scripts/metal_copy.py $(FAST_PATCHES) \
	  $(shell find rtl tb model constraints -type f -not -name '*.pyc' | sort)

$(FAST_DESIGN): $(FAST)/copy.inputs
	python3 scripts/metal_copy.py --out $(FAST_SRC) --clock clk=$(FAST_PERIOD) --flow $(FAST_FLOW)/setup.tcl \
	  --sdc $(FAST_SDC_DIR)/$(TOP)_func.sdc $(FAST_PATCHES)

FAST_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(FAST_DESIGN)'))['files']))")

# synthesis at the updated kit's slow corner, whose Liberty marks the banned
# cells dont_use, against release 3.0's flow constraints
$(FAST)/synth.inputs: $(FAST_DESIGN) $(KIT)/kit.txt FORCE
	@scripts/stamp $@ $(FAST_DESIGN) $(FAST_RTL) $(FAST_SDC_ALL) tools/synth.tcl tools/tools.mk $(ECO_KIT)

$(FAST_NETLIST): private SLOW_CELL_LIB := $(KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
$(FAST_NETLIST): $(FAST)/synth.inputs
	mkdir -p $(FAST)/synth
	$(SYNTH_CMD) -top $(TOP) -sdc $(FAST_SDC_FLOW) -out $@ -stages $(FAST)/synth/stages \
	  $(FAST_RTL) > $(FAST)/synth/synth.log 2>&1 || { tail -20 $(FAST)/synth/synth.log; exit 1; }

define run_fast_stage
	mkdir -p $(FAST_LAYOUT)
	$(FAST_ENV) $(PNR_CMD) $(FAST_FLOW)/$(1).tcl > $(FAST_LAYOUT)/$(1).log 2>&1 \
	  || { tail -30 $(FAST_LAYOUT)/$(1).log; exit 1; }
	$(STAGE_LOG_CHECK) $(FAST_LAYOUT)/$(1).log
endef

$(FAST_LAYOUT)/floorplan.inputs: $(FAST_NETLIST) FORCE
	@scripts/stamp $@ $(FAST_NETLIST) $(FAST_COMMON) flow/$(TOP)/floorplan.tcl flow/$(TOP)/scan_swap.tcl

$(FAST_LAYOUT)/floorplan.odb: $(FAST_LAYOUT)/floorplan.inputs
	$(call run_fast_stage,floorplan)

$(FAST_LAYOUT)/pdn.inputs: $(FAST_LAYOUT)/floorplan.odb FORCE
	@scripts/stamp $@ $(FAST_LAYOUT)/floorplan.odb $(FAST_COMMON) flow/$(TOP)/pdn.tcl

$(FAST_LAYOUT)/pdn.odb: $(FAST_LAYOUT)/pdn.inputs
	$(call run_fast_stage,pdn)

$(FAST_LAYOUT)/place.inputs: $(FAST_LAYOUT)/pdn.odb FORCE
	@scripts/stamp $@ $(FAST_LAYOUT)/pdn.odb $(FAST_COMMON) flow/$(TOP)/place.tcl flow/$(TOP)/scan_stitch.tcl \
	  $(COMPACT_FLOW)/scan_stitch.tcl $(COMPACT_FLOW)/spares.tcl eco/spares/groups.tcl eco/spares/mix.txt scripts/spare_plan.py

$(FAST_LAYOUT)/place.odb: $(FAST_LAYOUT)/place.inputs
	$(call run_fast_stage,place)

$(FAST_LAYOUT)/cts.inputs: $(FAST_LAYOUT)/place.odb FORCE
	@scripts/stamp $@ $(FAST_LAYOUT)/place.odb $(FAST_COMMON) flow/$(TOP)/cts.tcl

# the tree in a folder of its own, then the spare flops that it left on
# leaves without a core flop join a core leaf, as in release 2.0
$(FAST_LAYOUT)/tree/cts.odb: $(FAST_LAYOUT)/cts.inputs
	mkdir -p $(FAST_LAYOUT)/tree
	cp $(FAST_LAYOUT)/place.odb $(FAST_LAYOUT)/tree/place.odb
	LAYOUT_DIR=$(abspath $(FAST_LAYOUT))/tree NETLIST=$(abspath $(FAST_NETLIST)) SDC=$(abspath $(FAST_SDC_FLOW)) \
	  KIT_DIR=$(abspath $(KIT_DIR)) $(PNR_CMD) $(FAST_FLOW)/cts.tcl > $(FAST_LAYOUT)/tree/cts.log 2>&1 \
	  || { tail -30 $(FAST_LAYOUT)/tree/cts.log; exit 1; }
	$(STAGE_LOG_CHECK) $(FAST_LAYOUT)/tree/cts.log

$(FAST_LAYOUT)/spare_leaves.inputs: $(FAST_LAYOUT)/tree/cts.odb FORCE
	@scripts/stamp $@ $(FAST_LAYOUT)/tree/cts.odb $(FAST_COMMON) $(COMPACT_FLOW)/spare_leaves.tcl eco/spares/groups.tcl

$(FAST_LAYOUT)/cts.odb: $(FAST_LAYOUT)/spare_leaves.inputs
	$(call run_fast_stage,spare_leaves)

$(FAST_LAYOUT)/route.inputs: $(FAST_LAYOUT)/cts.odb FORCE
	@scripts/stamp $@ $(FAST_LAYOUT)/cts.odb $(FAST_COMMON) flow/$(TOP)/route.tcl

# the flow's route in a folder of its own, then the last repair on its
# extracted routes gives the stage's database
$(FAST_LAYOUT)/routed/route.odb: $(FAST_LAYOUT)/route.inputs
	mkdir -p $(FAST_LAYOUT)/routed
	cp $(FAST_LAYOUT)/cts.odb $(FAST_LAYOUT)/routed/cts.odb
	LAYOUT_DIR=$(abspath $(FAST_LAYOUT))/routed NETLIST=$(abspath $(FAST_NETLIST)) SDC=$(abspath $(FAST_SDC_FLOW)) \
	  KIT_DIR=$(abspath $(KIT_DIR)) $(PNR_CMD) $(FAST_FLOW)/route.tcl > $(FAST_LAYOUT)/routed/route.log 2>&1 \
	  || { tail -30 $(FAST_LAYOUT)/routed/route.log; exit 1; }
	$(STAGE_LOG_CHECK) $(FAST_LAYOUT)/routed/route.log

$(FAST_LAYOUT)/repair.inputs: $(FAST_LAYOUT)/routed/route.odb FORCE
	@scripts/stamp $@ $(FAST_LAYOUT)/routed/route.odb $(FAST_COMMON) $(FAST_FLOW)/repair.tcl eco/common.tcl

$(FAST_LAYOUT)/route.odb: $(FAST_LAYOUT)/repair.inputs
	mkdir -p $(FAST_LAYOUT)
	$(FAST_ENV) ROUTED_DIR=$(abspath $(FAST_LAYOUT))/routed $(PNR_CMD) $(FAST_FLOW)/repair.tcl \
	  > $(FAST_LAYOUT)/repair.log 2>&1 || { tail -30 $(FAST_LAYOUT)/repair.log; exit 1; }
	$(STAGE_LOG_CHECK) $(FAST_LAYOUT)/repair.log

$(FAST_LAYOUT)/final.inputs: $(FAST_LAYOUT)/route.odb FORCE
	@scripts/stamp $@ $(FAST_LAYOUT)/route.odb $(FAST_COMMON) flow/$(TOP)/finish.tcl

$(FAST_LAYOUT)/final.odb: $(FAST_LAYOUT)/final.inputs
	$(call run_fast_stage,finish)

$(FAST_LAYOUT)/final.gds: $(FAST_LAYOUT)/final.odb scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $(FAST_LAYOUT)/final.def --out $@ > $(FAST_LAYOUT)/gds_merge.log 2>&1 \
	  || { tail -20 $(FAST_LAYOUT)/gds_merge.log; exit 1; }

fast-copy: $(FAST_DESIGN)
fast-synth: $(FAST_NETLIST)
fast-floorplan: $(FAST_LAYOUT)/pdn.odb
fast-place: $(FAST_LAYOUT)/place.odb
fast-cts: $(FAST_LAYOUT)/cts.odb
fast-route: $(FAST_LAYOUT)/route.odb
fast-final: $(FAST_LAYOUT)/final.odb
fast-gds: $(FAST_LAYOUT)/final.gds
fast: fast-gds

# the first runs, before any cut: release 2.1's copy synthesised and placed
# at 10.0 ns in its own build folder, and the locked bench on that copy at a
# 10.0 ns core period
FAST_TRIAL := $(BUILD)_fast_trial

fast-trial:
	$(MAKE) fast-place FAST=$(FAST_TRIAL) FAST_CUTS=

fast-trial-bench:
	$(MAKE) fast-copy FAST=$(FAST_TRIAL) FAST_CUTS=
	signoff run signoff/$(TOP)_fast.toml -D copy=$(FAST_TRIAL)/src --only lock,design,bench \
	  --out build/signoff/fast_trial_bench

# the paths of a layout below the aims, by path group and unit
# (PATHS_STAGE=place or cts for the placement's estimate)
PATHS_STAGE ?= final

fast-paths: $(FAST_LAYOUT)/$(PATHS_STAGE).odb
	$(FAST_ENV) PATHS_STAGE=$(PATHS_STAGE) $(PNR_CMD) fast/paths.tcl > $(FAST_LAYOUT)/paths_$(PATHS_STAGE).log 2>&1 \
	  || { tail -20 $(FAST_LAYOUT)/paths_$(PATHS_STAGE).log; exit 1; }
	$(STAGE_LOG_CHECK) $(FAST_LAYOUT)/paths_$(PATHS_STAGE).log
	cat $(FAST_LAYOUT)/reports/paths_$(PATHS_STAGE).rpt

# release 3.0's own checks, each seen to fail in fast-check-test or in
# compact-check-test: floorplan and scan with its own settings, the spare
# groups, no banned cell at any stage, release 2.0's macros and signal pins (also release 2.1's),
# and the clock at the slow corner against the 4.0 ns and 0.7 ns limits. The
# supply pins are left out of the comparison, since they are the feed points
# of the tighter met5 straps
FAST_DEF := $(FAST_LAYOUT)/final.def
FAST_GDS := $(FAST_LAYOUT)/final.gds
FAST_CHAINS := $(FAST_LAYOUT)/scan_chains.txt
FAST_HANDOFF := $(FAST_LAYOUT)/handoff
FAST_STAGES := floorplan pdn place cts route final
FAST_LATENCY := 4.0
FAST_SKEW := 0.7

.PHONY: fast-check-floorplan fast-checks fast-clock-report fast-scan-shift fast-xprop fast-handoff \
  fast-early fast-check-test fast-picture fast-congestion fast-congestion-map signoff-fast

fast-check-floorplan: $(FAST_LAYOUT)/place.odb
	python3 scripts/check_floorplan.py --settings $(FAST_FLOW)/setup.tcl \
	  --def $(FAST_LAYOUT)/place.def --chains $(FAST_CHAINS)

fast-checks: $(FAST_GDS) $(COMPACT_LAYOUT)/final.odb $(KIT)/kit.txt fast-clock-report
	python3 scripts/check_floorplan.py --settings $(FAST_FLOW)/setup.tcl --def $(FAST_DEF) --chains $(FAST_CHAINS)
	python3 scripts/spare_check.py count --def $(FAST_DEF) --mix eco/spares/mix.txt --banned $(KIT)/banned.txt
	python3 scripts/spare_check.py distance --def $(FAST_DEF)
	python3 scripts/spare_check.py ties --def $(FAST_DEF)
	python3 scripts/spare_check.py flops --def $(FAST_DEF) --chains $(FAST_CHAINS)
	python3 scripts/spare_check.py list --def $(FAST_DEF) --out $(FAST_LAYOUT)/spare_list.csv
	for stage in $(FAST_STAGES); do \
	  python3 scripts/eco_check.py banned --def $(FAST_LAYOUT)/$$stage.def --banned $(KIT)/banned.txt || exit 1; \
	done
	python3 scripts/eco_check.py macros --start $(COMPACT_DEF) --final $(FAST_DEF) --except-pins VDD --except-pins VSS

fast-clock-report: $(FAST_LAYOUT)/final.odb
	LAYOUT_DIR=$(abspath $(FAST_LAYOUT)) KIT_DIR=$(abspath $(KIT_DIR)) CLOCK_DB=$(abspath $(FAST_LAYOUT))/final.odb \
	  REPORT=$(abspath $(FAST_LAYOUT))/reports/final_clock.rpt $(PNR_CMD) scripts/clock_report.tcl > $(FAST_LAYOUT)/final_clock.log 2>&1 \
	  || { tail -20 $(FAST_LAYOUT)/final_clock.log; exit 1; }
	python3 scripts/clock_aim.py --report $(FAST_LAYOUT)/reports/final_clock.rpt \
	  --latency $(FAST_LATENCY) --skew $(FAST_SKEW)

fast-scan-shift: $(FAST_LAYOUT)/final.odb
	python3 tests/scan/scan_shift.py --netlist $(FAST_LAYOUT)/final.v --chains $(FAST_CHAINS) \
	  --work $(FAST)/scan --threads $(TOOL_THREADS)

# the four-state reset check on the copy's RTL
fast-xprop: $(FAST_DESIGN)
	$(MAKE) xprop BUILD=$(FAST) RTL="$(FAST_RTL)"

fast-early: $(FAST_LAYOUT)/place.odb
	signoff run signoff/$(TOP)_fast.toml --early $(FAST_LAYOUT)/place.def --out build/signoff/fast_early

# bad inputs: the frozen placement against release 3.0's settings, and
# sign-off reports with a rail over the IR share or its figures missing
fast-check-test: $(LAYOUT)/place.odb
	mkdir -p $(FAST)
	python3 scripts/check_floorplan.py --settings $(FAST_FLOW)/setup.tcl --only die,utilisation,macros \
	  --def $(LAYOUT)/place.def > $(FAST)/floorplan_bad.log; \
	  test $$? -eq 1 || { cat $(FAST)/floorplan_bad.log; echo "floorplan check: the 3:2 layout passed release 3.0's outline"; exit 1; }
	grep -q '^die  *FAIL' $(FAST)/floorplan_bad.log && grep -q '^utilisation  *FAIL' $(FAST)/floorplan_bad.log
	python3 tests/ir/run.py

fast-handoff: $(FAST_GDS) fast-checks
	HANDOFF_LIB_DIR=$(abspath $(KIT))/lib HANDOFF_RCX_DIR=$(abspath $(KIT))/rcx HANDOFF_CONSTRAINTS=$(abspath $(FAST_SDC_DIR)) \
	  $(MAKE) handoff LAYOUT=$(FAST_LAYOUT) -o $(FAST_LAYOUT)/final.odb -o $(FAST_GDS)
	cp $(FAST_LAYOUT)/spare_list.csv $(FAST_LAYOUT)/power_feeds.txt $(FAST_LAYOUT)/pin_order.txt $(FAST_HANDOFF)/

# the static drop of each rail is then held to the share of the chip's grid
FAST_IR_SHARE := 0.39

signoff-fast: fast fast-checks fast-scan-shift fast-xprop fast-proof fast-handover fast-same-sources fast-handoff
	signoff run signoff/$(TOP)_fast.toml $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_fast; status=$$?; \
	  python3 scripts/ir_share.py --report build/signoff/$(TOP)_fast/report.json --share $(FAST_IR_SHARE) || exit 1; \
	  exit $$status

fast-picture: $(FAST_LAYOUT)/final.odb
	LAYOUT_DIR=$(abspath $(FAST_LAYOUT)) STAGE=final WIDTH=800 QT_QPA_PLATFORM=offscreen openroad -exit $(FAST_FLOW)/picture.tcl
	cp $(FAST_LAYOUT)/pictures/final.png doc/layout_3_0.png

# the floorplan judged at global route, from a route of the placement
# before the tree
fast-congestion-map: $(FAST_LAYOUT)/place.odb scripts/congestion_map.py
	$(call run_fast_stage,global_route)
	mkdir -p $(FAST_LAYOUT)/pictures
	python3 scripts/congestion_map.py --def $(FAST_LAYOUT)/place.def --guides $(FAST_LAYOUT)/trial.guide \
	  $(foreach lef,$(wildcard $(KIT_SRAMS)/lef/*.lef),--lef $(lef)) --out $(FAST_LAYOUT)/pictures/congestion.png
	grep -A12 'Final congestion report' $(FAST_LAYOUT)/global_route.log | grep -E '^(met|Total)'

fast-congestion: fast-congestion-map
	cp $(FAST_LAYOUT)/pictures/congestion.png doc/congestion_3_0.png

# release 2.1's bus proofs on release 3.0's copy, whose bus side is release 2.1's
.PHONY: fast-proof
fast-proof: $(FAST_DESIGN)
	@failed=""; \
	for check in $(FUNC_PROOF_CHECKS); do \
	  python3 tests/errata/core_reset.py --rtl $(FAST_SRC)/rtl --check $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "fast-proof: failed on release 3.0's copy:$$failed"; exit 1; }
include fast/handover.mk

# release 3.0's RTL, testbench and model are release 2.1's, file for file, so
# that release 2.1's coverage and mutant runs at 12.5 ns stand for them while
# the locked testbench's overrun run misses at 10.0 ns. The bad input is the
# copy with one line of the verify lane changed
.PHONY: fast-same-sources
fast-same-sources: $(FAST_DESIGN) $(FUNC_DESIGN)
	for folder in rtl tb model; do diff -r $(FUNC_SRC)/$$folder $(FAST_SRC)/$$folder || exit 1; done
	rm -rf $(FAST)/sources_bad && cp -r $(FAST_SRC)/rtl $(FAST)/sources_bad
	sed -i '0,/issue_sram <= issue;/s//issue_sram <= 1'"'"'b0;/' $(FAST)/sources_bad/verify_lane.v
	! diff -rq $(FUNC_SRC)/rtl $(FAST)/sources_bad > /dev/null
	echo "fast-same-sources: PASS, release 3.0's rtl, tb and model equal release 2.1's; the changed copy differs"
