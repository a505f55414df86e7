TOP := genoa_lre
BUILD := build/$(TOP)
LAYOUT := $(BUILD)/layout

include tools/tools.mk

RTL := $(shell python3 scripts/design_files.py files)
SDC_FUNC := constraints/$(TOP)_func.sdc
SDC_SHIFT := constraints/$(TOP)_shift.sdc
SDC_FLOW := constraints/$(TOP)_flow.sdc
SDC_ALL := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/lib/flow.tcl flow/$(TOP)/setup.tcl $(SDC_ALL)
NETLIST := $(BUILD)/synth/$(TOP).v

.PHONY: all test model cases function signoff synth floorplan place cts early equiv check-floorplan check-floorplan-bad pictures scan-shift xprop route gds clock-report handoff kit kit-test eco-check-test signoff-frozen signoff-eco signoff-spares eco-checks eco-scan-shift eco-handoff spares-checks spares-fingerprint spares-scan-shift spares-handoff spares-picture spare-check-test mutant-proof metal-function clean FORCE
.DELETE_ON_ERROR:
# hand-off sessions share the run-time SRAM view copies
.NOTPARALLEL: handoff

all: place

# reference model and generated cases
model:
	python3 -m pytest model -q

cases:
	python3 model/make_cases.py --check

# synthesis
$(BUILD)/synth.inputs: FORCE
	@scripts/stamp $@ $(RTL) $(SDC_FLOW) $(SDC_ALL) tools/synth.tcl tools/tools.mk

$(NETLIST): $(BUILD)/synth.inputs
	mkdir -p $(BUILD)/synth
	$(SYNTH_CMD) -top $(TOP) -sdc $(SDC_FLOW) -out $@ -stages $(BUILD)/synth/stages \
	  $(RTL) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }

synth: $(NETLIST)

# layout stages; each restarts from the database of the one before
$(LAYOUT)/floorplan.inputs: $(NETLIST) FORCE
	@scripts/stamp $@ $(NETLIST) $(FLOW_COMMON) flow/$(TOP)/floorplan.tcl flow/$(TOP)/scan_swap.tcl

$(LAYOUT)/floorplan.odb: $(LAYOUT)/floorplan.inputs
	$(call run_layout,floorplan)

$(LAYOUT)/pdn.inputs: $(LAYOUT)/floorplan.odb FORCE
	@scripts/stamp $@ $(LAYOUT)/floorplan.odb $(FLOW_COMMON) flow/$(TOP)/pdn.tcl

$(LAYOUT)/pdn.odb: $(LAYOUT)/pdn.inputs
	$(call run_layout,pdn)

$(LAYOUT)/place.inputs: $(LAYOUT)/pdn.odb FORCE
	@scripts/stamp $@ $(LAYOUT)/pdn.odb $(FLOW_COMMON) flow/$(TOP)/place.tcl flow/$(TOP)/scan_stitch.tcl

$(LAYOUT)/place.odb: $(LAYOUT)/place.inputs
	$(call run_layout,place)

$(LAYOUT)/cts.inputs: $(LAYOUT)/place.odb FORCE
	@scripts/stamp $@ $(LAYOUT)/place.odb $(FLOW_COMMON) flow/$(TOP)/cts.tcl

$(LAYOUT)/cts.odb: $(LAYOUT)/cts.inputs
	$(call run_layout,cts)

$(LAYOUT)/route.inputs: $(LAYOUT)/cts.odb FORCE
	@scripts/stamp $@ $(LAYOUT)/cts.odb $(FLOW_COMMON) flow/$(TOP)/route.tcl

$(LAYOUT)/route.odb: $(LAYOUT)/route.inputs
	$(call run_layout,route)

$(LAYOUT)/final.inputs: $(LAYOUT)/route.odb FORCE
	@scripts/stamp $@ $(LAYOUT)/route.odb $(FLOW_COMMON) flow/$(TOP)/finish.tcl

$(LAYOUT)/final.odb: $(LAYOUT)/final.inputs
	$(call run_layout,finish)

# GDS of the final layout, with the kit's cell and macro layouts merged in
$(LAYOUT)/final.gds: $(LAYOUT)/final.odb scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $(LAYOUT)/final.def --out $@ > $(LAYOUT)/gds_merge.log 2>&1 \
	  || { tail -20 $(LAYOUT)/gds_merge.log; exit 1; }

# insertion delay and skew at the slow corner, over flops and SRAM clock pins
clock-report: $(LAYOUT)/final.odb
	LAYOUT_DIR=$(abspath $(LAYOUT)) CLOCK_DB=$(abspath $(LAYOUT))/final.odb $(PNR_CMD) scripts/clock_report.tcl > $(LAYOUT)/clock_report.log 2>&1 \
	  || { tail -20 $(LAYOUT)/clock_report.log; exit 1; }
	tail -8 $(LAYOUT)/clock_report.log

define run_layout
	mkdir -p $(LAYOUT)
	LAYOUT_DIR=$(abspath $(LAYOUT)) NETLIST=$(abspath $(NETLIST)) SDC=$(abspath $(SDC_FLOW)) \
	  $(PNR_CMD) flow/$(TOP)/$(1).tcl > $(LAYOUT)/$(1).log 2>&1 || { tail -30 $(LAYOUT)/$(1).log; exit 1; }
	$(STAGE_LOG_CHECK) $(LAYOUT)/$(1).log
endef

floorplan: $(LAYOUT)/pdn.odb
route: $(LAYOUT)/route.odb
gds: $(LAYOUT)/final.gds
place: $(LAYOUT)/place.odb
cts: $(LAYOUT)/cts.odb

# equivalence of the synthesised and the placed netlist with the RTL
$(BUILD)/synth/equiv.done: $(NETLIST)
	$(EQUIV_CMD) -top $(TOP) -netlist $< -stages $(BUILD)/synth/stages -work $(BUILD)/synth/equiv \
	  -clock clk -clock pix_clk -clock hclk $(RTL) > $(BUILD)/synth/equiv.log 2>&1 || { tail -5 $(BUILD)/synth/equiv.log; exit 1; }
	touch $@

$(LAYOUT)/equiv.done: $(LAYOUT)/place.odb
	$(EQUIV_CMD) -top $(TOP) -netlist $(LAYOUT)/place.v -stages $(BUILD)/synth/stages -work $(LAYOUT)/equiv \
	  -scan -clock clk -clock pix_clk -clock hclk $(RTL) > $(LAYOUT)/equiv.log 2>&1 || { tail -5 $(LAYOUT)/equiv.log; exit 1; }
	touch $@

equiv: $(BUILD)/synth/equiv.done $(LAYOUT)/equiv.done

# constraints and taps on the placed design, before routing
early: $(LAYOUT)/place.odb
	signoff run signoff/$(TOP).toml --early $(LAYOUT)/place.def --out build/signoff/early

# floorplan and scan targets on the placed design; the second rule shows the
# check failing on a macro turned the wrong way
check-floorplan: $(LAYOUT)/place.odb
	LAYOUT_DIR=$(abspath $(LAYOUT)) python3 scripts/check_floorplan.py

check-floorplan-bad:
	! python3 scripts/check_floorplan.py --only macros,pin_sides --def tests/cases/floorplan_flipped_macro/placed.def

# hand-off views: the timing model of each corner and the worst paths of each
# mode at ss and ff, each in a session of its own (a mode's session at ss also
# writes its standalone SDC), then the abstract, netlists, database and layout
# with a check of every view, and each mode's SDC read on the hand-off netlist
HANDOFF := $(LAYOUT)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_REPORTS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(HANDOFF)/reports/$(mode)_$(corner).rpt))

$(HANDOFF)/$(TOP)_%.lib: $(LAYOUT)/final.odb flow/$(TOP)/handoff.tcl $(FLOW_COMMON)
	mkdir -p $(HANDOFF)
	LAYOUT_DIR=$(abspath $(LAYOUT)) HANDOFF_CORNER=$* $(PNR_CMD) flow/$(TOP)/handoff.tcl > $(LAYOUT)/handoff_$*.log 2>&1 \
	  || { tail -20 $(LAYOUT)/handoff_$*.log; exit 1; }
	$(STAGE_LOG_CHECK) $(LAYOUT)/handoff_$*.log

$(HANDOFF)/reports/%.rpt: $(LAYOUT)/final.odb flow/$(TOP)/handoff.tcl $(FLOW_COMMON)
	mkdir -p $(@D)
	LAYOUT_DIR=$(abspath $(LAYOUT)) HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_CORNER=$(subst $(firstword $(subst _, ,$*))_,,$*) \
	  $(PNR_CMD) flow/$(TOP)/handoff.tcl > $(LAYOUT)/handoff_$*.log 2>&1 || { tail -20 $(LAYOUT)/handoff_$*.log; exit 1; }
	$(STAGE_LOG_CHECK) $(LAYOUT)/handoff_$*.log

handoff: $(LAYOUT)/final.gds $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib) $(HANDOFF_REPORTS)
	LAYOUT_DIR=$(abspath $(LAYOUT)) $(PNR_CMD) flow/$(TOP)/handoff.tcl > $(LAYOUT)/handoff.log 2>&1 \
	  || { tail -20 $(LAYOUT)/handoff.log; exit 1; }
	$(STAGE_LOG_CHECK) $(LAYOUT)/handoff.log
	for mode in $(HANDOFF_MODES); do \
	  LAYOUT_DIR=$(abspath $(LAYOUT)) HANDOFF_CHECK=$$mode $(PNR_CMD) flow/$(TOP)/handoff.tcl > $(LAYOUT)/handoff_check_$$mode.log 2>&1 \
	    || { tail -20 $(LAYOUT)/handoff_check_$$mode.log; exit 1; }; \
	  $(STAGE_LOG_CHECK) $(LAYOUT)/handoff_check_$$mode.log || exit 1; \
	  tail -3 $(LAYOUT)/handoff_check_$$mode.log; \
	done
	tail -25 $(LAYOUT)/handoff.log

# scan shift through every chain of a netlist with stitched chains
SCAN_NETLIST ?= $(LAYOUT)/final.v
SCAN_CHAINS ?= $(LAYOUT)/scan_chains.txt

scan-shift: $(LAYOUT)/final.odb
	python3 tests/scan/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --work $(BUILD)/scan --threads $(TOOL_THREADS)

pictures: $(LAYOUT)/final.odb
	LAYOUT_DIR=$(abspath $(LAYOUT)) STAGE=place QT_QPA_PLATFORM=offscreen openroad -exit flow/$(TOP)/picture.tcl
	LAYOUT_DIR=$(abspath $(LAYOUT)) STAGE=final WIDTH=800 QT_QPA_PLATFORM=offscreen openroad -exit flow/$(TOP)/picture.tcl


# the RTL's function: lock, design description, testbench, coverage and mutants
function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# every check of the sign-off command on each layout of the chain (frozen,
# release 1.0 ECO, release 1.1 spares, release 1.2 metal fix, release 2.0
# compact derivative, release 2.1 functional ECO on release 2.0, releases 2.2
# and 2.3 laid out anew, release 3.0 at 100 MHz), each after the project's
# own scripts and on its own kit. SIGNOFF_FLAGS takes the command's --record
# and --release
SIGNOFF_FLAGS ?=

signoff: signoff-frozen signoff-fix23 signoff-fast

# the ECO and metal-only stages of releases 1.0 to 1.2 and 2.1, and the
# sign-off of releases 1.0 to 2.1, which rests on them, are outside signoff and
# test: releases 2.2, 2.3 and 3.0 are laid out anew and take no database of
# theirs. Release 2.2's layout and sign-off (make signoff-fix) are outside
# them too, since release 2.3 takes its place

signoff-frozen: gds clock-report check-floorplan scan-shift xprop handoff
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)

signoff-eco: eco eco-checks eco-scan-shift eco-handoff
	signoff run signoff/$(TOP)_eco.toml $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_eco

# late kit update: the updated kit from the installed one, and the ECO's own
# checks, each seen to fail on a bad input
KIT := build/kit
KIT_INPUTS := scripts/kit_update.py doc/specification.rst \
  $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(KIT_CELLS)/lib/sky130_fd_sc_hd__$(corner).lib) \
  $(foreach corner,max nom min,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(corner).calibre) \
  $(FLOW_HOME)/platforms/sky130hd/setRC.tcl

$(KIT)/kit.txt: $(KIT_INPUTS)
	python3 scripts/kit_update.py --out $(KIT)

kit: $(KIT)/kit.txt

kit-test:
	python3 tests/kit/run.py

eco-check-test: $(KIT)/kit.txt $(LAYOUT)/place.odb
	python3 tests/eco/run.py --def $(LAYOUT)/place.def --banned $(KIT)/banned.txt

# the ECO on the frozen routed database, its own checks against the frozen
# layout, scan shift through its netlist and its hand-off on the updated kit
include eco/eco.mk
include eco/spares/spares.mk

ECO_DEF := $(ECO_LAYOUT)/final.def
ECO_HANDOFF := $(ECO_LAYOUT)/handoff

eco-checks: $(ECO_LAYOUT)/final.gds $(KIT)/kit.txt
	python3 scripts/eco_check.py banned --def $(ECO_DEF) --banned $(KIT)/banned.txt
	python3 scripts/eco_check.py macros --start $(LAYOUT)/final.def --final $(ECO_DEF)
	python3 scripts/eco_check.py changes --start $(LAYOUT)/final.def --final $(ECO_DEF) \
	  --banned $(KIT)/banned.txt --out $(ECO_LAYOUT)/changed_instances.csv

eco-scan-shift: $(ECO_LAYOUT)/final.odb
	python3 tests/scan/scan_shift.py --netlist $(ECO_LAYOUT)/final.v --chains $(SCAN_CHAINS) \
	  --work $(BUILD)_eco/scan --threads $(TOOL_THREADS)

eco-handoff: $(ECO_LAYOUT)/final.gds eco-checks
	cp $(LAYOUT)/pin_order.txt $(LAYOUT)/power_feeds.txt $(ECO_LAYOUT)/
	HANDOFF_LIB_DIR=$(abspath $(KIT))/lib HANDOFF_RCX_DIR=$(abspath $(KIT))/rcx \
	  $(MAKE) handoff LAYOUT=$(ECO_LAYOUT) -o $(ECO_LAYOUT)/final.odb -o $(ECO_LAYOUT)/final.gds
	cp $(ECO_LAYOUT)/changed_instances.csv $(ECO_HANDOFF)/changed_instances.csv

# proofs that four surviving mutants change no output, each also seen to
# fail (exit 1, not an error) on a variant that does
MUTANT_PROOFS := sampler_step table_read core_error matcher_active

mutant-proof:
	for proof in $(MUTANT_PROOFS); do \
	  python3 tests/mutants/$$proof.py || exit 1; \
	  python3 tests/mutants/$$proof.py --fault; test $$? -eq 1 || { echo "$$proof: the faulty variant did not fail the proof"; exit 1; }; \
	done

# release 1.1: the spare checks, each seen to fail in spare-check-test, scan
# shift through the spare layout's netlist, the fingerprint of its base and
# the hand-off with the spare list
SPARE_DEF := $(SPARE_LAYOUT)/final.def
SPARE_GDS := $(SPARE_LAYOUT)/final.gds
SPARE_HANDOFF := $(SPARE_LAYOUT)/handoff
SPARE_FINGERPRINT := eco/spares/release_1_1.json

include eco/metal/metal.mk
include flow/genoa_lre_compact/compact.mk
include eco/func/func.mk
include fast/fast.mk
include fix/fix.mk fix23/fix23.mk

spares-checks: $(SPARE_GDS) $(KIT)/kit.txt
	python3 scripts/spare_check.py count --def $(SPARE_DEF) --mix eco/spares/mix.txt --banned $(KIT)/banned.txt
	python3 scripts/spare_check.py distance --def $(SPARE_DEF)
	python3 scripts/spare_check.py ties --def $(SPARE_DEF)
	python3 scripts/spare_check.py flops --def $(SPARE_DEF) --chains $(SCAN_CHAINS)
	python3 scripts/spare_check.py changes --start $(ECO_DEF) --final $(SPARE_DEF) --out $(SPARE_LAYOUT)/changed_instances.csv
	python3 scripts/spare_check.py list --def $(SPARE_DEF) --out $(SPARE_LAYOUT)/spare_list.csv
	python3 scripts/eco_check.py banned --def $(SPARE_DEF) --banned $(KIT)/banned.txt
	python3 scripts/eco_check.py macros --start $(ECO_DEF) --final $(SPARE_DEF)
	python3 scripts/check_floorplan.py --only scan --def $(SPARE_DEF) --chains $(SCAN_CHAINS)
	$(PYTHON_EXE) scripts/fingerprint.py compare --def $(SPARE_DEF) --gds $(SPARE_GDS) --ref $(SPARE_FINGERPRINT)

# writes the committed fingerprint; run only on the released 1.1 layout
spares-fingerprint: $(SPARE_GDS)
	$(PYTHON_EXE) scripts/fingerprint.py write --def $(SPARE_DEF) --gds $(SPARE_GDS) --out $(SPARE_FINGERPRINT)

spares-scan-shift: $(SPARE_LAYOUT)/final.odb
	python3 tests/scan/scan_shift.py --netlist $(SPARE_LAYOUT)/final.v --chains $(SCAN_CHAINS) \
	  --work $(BUILD)_spares/scan --threads $(TOOL_THREADS)

spares-handoff: $(SPARE_GDS) spares-checks
	cp $(LAYOUT)/pin_order.txt $(LAYOUT)/power_feeds.txt $(SPARE_LAYOUT)/
	HANDOFF_LIB_DIR=$(abspath $(KIT))/lib HANDOFF_RCX_DIR=$(abspath $(KIT))/rcx \
	  $(MAKE) handoff LAYOUT=$(SPARE_LAYOUT) -o $(SPARE_LAYOUT)/final.odb -o $(SPARE_GDS)
	cp $(SPARE_LAYOUT)/changed_instances.csv $(SPARE_LAYOUT)/spare_list.csv $(SPARE_HANDOFF)/

signoff-spares: spares spares-checks spares-scan-shift spares-handoff
	signoff run signoff/$(TOP)_spares.toml $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_spares

# the released layout's picture in the README
spares-picture: $(SPARE_LAYOUT)/final.odb
	LAYOUT_DIR=$(abspath $(SPARE_LAYOUT)) STAGE=final WIDTH=800 QT_QPA_PLATFORM=offscreen openroad -exit flow/$(TOP)/picture.tcl
	cp $(SPARE_LAYOUT)/pictures/final.png doc/layout.png

spare-check-test: $(KIT)/kit.txt $(LAYOUT)/place.odb
	$(PYTHON_EXE) tests/spares/run.py --def $(LAYOUT)/place.def --banned $(KIT)/banned.txt

# the copy's RTL and bench, as function does for the released sources
metal-function: $(METAL_DESIGN)
	signoff run signoff/$(TOP)_metal.toml --only lock,design,bench --out build/signoff/metal_function

# continuous integration
test: model cases function place equiv early check-floorplan check-floorplan-bad kit-test eco-check-test spare-check-test mutant-proof \
  metal-sources metal-function errata-proof \
  compact-place compact-check-floorplan compact-early compact-check-test \
  func-proof func-bench \
  fix23-place fix23-check-floorplan fix23-early fix23-bench-2-2 fix23-bench fix23-bus-proof \
  fast-place fast-check-floorplan fast-early fast-check-test fast-handover fast-same-sources

clean:
	rm -rf $(BUILD)
