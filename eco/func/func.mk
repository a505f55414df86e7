# release 2.1: the core's reset clears the bus side's half of the handshake,
# put into release 2.0's routed layout by a functional ECO on all layers
FUNC := $(BUILD)_func
FUNC_SRC ?= $(FUNC)/src
FUNC_LAYOUT := $(FUNC)/layout
FUNC_PATCHES := $(METAL_PATCHES) $(sort $(wildcard eco/func/patches/*.patch))
FUNC_DESIGN := $(FUNC_SRC)/design.json
FUNC_NETLIST := $(FUNC)/synth/$(TOP).v

.PHONY: func-copy func-synth

$(FUNC)/copy.inputs: FORCE
	@scripts/stamp $@ design.json scripts/metal_copy.py $(FUNC_PATCHES) \
	  $(shell find rtl tb model constraints -type f -not -name '*.pyc' | sort)

$(FUNC_DESIGN): $(FUNC)/copy.inputs
	python3 scripts/metal_copy.py --out $(FUNC_SRC) $(FUNC_PATCHES)

FUNC_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(FUNC_DESIGN)'))['files']))")

# the reference: the copy synthesised on the updated kit, as release 2.0's was
$(FUNC)/synth.inputs: $(FUNC_DESIGN) $(KIT)/kit.txt FORCE
	@scripts/stamp $@ $(FUNC_DESIGN) $(FUNC_RTL) $(SDC_FLOW) $(SDC_ALL) tools/synth.tcl tools/tools.mk $(ECO_KIT)

$(FUNC_NETLIST): private SLOW_CELL_LIB := $(KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
$(FUNC_NETLIST): $(FUNC)/synth.inputs
	mkdir -p $(FUNC)/synth
	$(SYNTH_CMD) -top $(TOP) -sdc $(SDC_FLOW) -out $@ -stages $(FUNC)/synth/stages \
	  $(FUNC_RTL) > $(FUNC)/synth/synth.log 2>&1 || { tail -20 $(FUNC)/synth/synth.log; exit 1; }

func-copy: $(FUNC_DESIGN)
func-synth: $(FUNC_NETLIST)

# the ECO stages on release 2.0's routed database, each from the one before
FUNC_START := $(COMPACT_LAYOUT)/final.odb
FUNC_COMMON := eco/func/common.tcl eco/common.tcl eco/metal/common.tcl $(COMPACT_COMMON)
FUNC_ENV = LAYOUT_DIR=$(abspath $(FUNC_LAYOUT)) KIT_DIR=$(abspath $(KIT_DIR)) SDC=$(abspath $(SDC_FLOW)) \
  FUNC_CHAINS_START=$(abspath $(COMPACT_CHAINS)) \
  ECO_START_DB=$(abspath $(FUNC_START))

.PHONY: func-before func-change func-repair func-route func-final func-gds func

# $(1): stage script, $(2): its log's name, $(3): more of the environment
define run_func_stage
	mkdir -p $(FUNC_LAYOUT)
	$(FUNC_ENV) $(3) $(PNR_CMD) $(1) > $(FUNC_LAYOUT)/$(2).log 2>&1 || { tail -30 $(FUNC_LAYOUT)/$(2).log; exit 1; }
	$(STAGE_LOG_CHECK) $(FUNC_LAYOUT)/$(2).log
	cat $(FUNC_LAYOUT)/reports/$(2)_summary.rpt
endef

$(FUNC_LAYOUT)/before.inputs: $(FUNC_START) FORCE
	@scripts/stamp $@ $(FUNC_START) $(FUNC_COMMON) eco/before.tcl

$(FUNC_LAYOUT)/before.odb: $(FUNC_LAYOUT)/before.inputs
	$(call run_func_stage,eco/before.tcl,before)

$(FUNC_LAYOUT)/change.inputs: $(FUNC_LAYOUT)/before.odb FORCE
	@scripts/stamp $@ $(FUNC_LAYOUT)/before.odb $(COMPACT_CHAINS) $(FUNC_COMMON) eco/func/change.tcl

$(FUNC_LAYOUT)/change.odb: $(FUNC_LAYOUT)/change.inputs
	$(call run_func_stage,eco/func/change.tcl,change)

func-before: $(FUNC_LAYOUT)/before.odb
func-change: $(FUNC_LAYOUT)/change.odb

$(FUNC_LAYOUT)/repair.inputs: $(FUNC_LAYOUT)/change.odb FORCE
	@scripts/stamp $@ $(FUNC_LAYOUT)/change.odb $(FUNC_COMMON) eco/func/repair.tcl

$(FUNC_LAYOUT)/repair.odb: $(FUNC_LAYOUT)/repair.inputs
	$(call run_func_stage,eco/func/repair.tcl,repair)

# the touched nets routed again with the rest kept, antennas repaired
$(FUNC_LAYOUT)/route.inputs: $(FUNC_LAYOUT)/repair.odb FORCE
	@scripts/stamp $@ $(FUNC_LAYOUT)/repair.odb $(FUNC_COMMON) eco/route.tcl

$(FUNC_LAYOUT)/route.odb: $(FUNC_LAYOUT)/route.inputs
	$(call run_func_stage,eco/route.tcl,route,ECO_ROUTE_START=repair)

# fillers, metal fill, the changed-instance list and the extracted timing
$(FUNC_LAYOUT)/final.inputs: $(FUNC_LAYOUT)/route.odb FORCE
	@scripts/stamp $@ $(FUNC_LAYOUT)/route.odb $(FUNC_COMMON) eco/final.tcl

$(FUNC_LAYOUT)/final.odb: $(FUNC_LAYOUT)/final.inputs
	$(call run_func_stage,eco/final.tcl,final,ECO_CHANGE_STAGES="change repair route")

$(FUNC_LAYOUT)/final.gds: $(FUNC_LAYOUT)/final.odb scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $(FUNC_LAYOUT)/final.def --out $@ > $(FUNC_LAYOUT)/gds_merge.log 2>&1 \
	  || { tail -20 $(FUNC_LAYOUT)/gds_merge.log; exit 1; }

func-repair: $(FUNC_LAYOUT)/repair.odb
func-route: $(FUNC_LAYOUT)/route.odb
func-final: $(FUNC_LAYOUT)/final.odb
func-gds: $(FUNC_LAYOUT)/final.gds
func: func-synth func-gds

# release 2.1's own checks, each seen to fail in func-check-test or in
# compact-check-test: floorplan and scan with the derivative's settings, the
# spares as release 2.0 placed them, no banned cell at any stage, the clock
# aim, and the change: the changed instances equal the fix's list, and the
# clk tree's cells, places and sinks equal release 2.0's
FUNC_DEF := $(FUNC_LAYOUT)/final.def
FUNC_GDS := $(FUNC_LAYOUT)/final.gds
FUNC_CHAINS := $(FUNC_LAYOUT)/scan_chains.txt
FUNC_HANDOFF := $(FUNC_LAYOUT)/handoff
FUNC_STAGES := change repair route final
FUNC_FIX := eco/func/fix.tsv

.PHONY: func-checks func-clock-report func-paths func-paths-signoff func-scan-shift func-xprop func-handoff func-check-test func-picture signoff-func

func-checks: $(FUNC_GDS) $(KIT)/kit.txt func-clock-report func-paths
	python3 scripts/check_floorplan.py --settings $(COMPACT_FLOW)/setup.tcl --def $(FUNC_DEF) --chains $(FUNC_CHAINS)
	python3 scripts/spare_check.py count --def $(FUNC_DEF) --mix eco/spares/mix.txt --banned $(KIT)/banned.txt
	python3 scripts/spare_check.py distance --def $(FUNC_DEF)
	python3 scripts/spare_check.py ties --def $(FUNC_DEF)
	python3 scripts/spare_check.py flops --def $(FUNC_DEF) --chains $(FUNC_CHAINS)
	python3 scripts/spare_check.py list --def $(FUNC_DEF) --out $(FUNC_LAYOUT)/spare_list.csv
	cmp $(FUNC_LAYOUT)/spare_list.csv $(COMPACT_LAYOUT)/spare_list.csv
	for stage in $(FUNC_STAGES); do \
	  python3 scripts/eco_check.py banned --def $(FUNC_LAYOUT)/$$stage.def --banned $(KIT)/banned.txt || exit 1; \
	done
	python3 scripts/eco_check.py macros --start $(COMPACT_DEF) --final $(FUNC_DEF)
	python3 scripts/func_check.py changes --start $(COMPACT_DEF) --final $(FUNC_DEF) --fix $(FUNC_FIX) \
	  --out $(FUNC_LAYOUT)/changed_instances.csv
	python3 scripts/func_check.py clock --start $(COMPACT_DEF) --final $(FUNC_DEF) --clock clk

func-clock-report: $(FUNC_LAYOUT)/final.odb
	LAYOUT_DIR=$(abspath $(FUNC_LAYOUT)) KIT_DIR=$(abspath $(KIT_DIR)) CLOCK_DB=$(abspath $(FUNC_LAYOUT))/final.odb \
	  REPORT=$(abspath $(FUNC_LAYOUT))/reports/final_clock.rpt $(PNR_CMD) scripts/clock_report.tcl > $(FUNC_LAYOUT)/final_clock.log 2>&1 \
	  || { tail -20 $(FUNC_LAYOUT)/final_clock.log; exit 1; }
	python3 scripts/clock_aim.py --report $(FUNC_LAYOUT)/reports/final_clock.rpt \
	  --latency $(COMPACT_LATENCY) --skew $(COMPACT_SKEW)

# setup and hold through the changed nets on the extracted final layout
func-paths: $(FUNC_LAYOUT)/final.odb
	$(FUNC_ENV) $(PNR_CMD) eco/func/paths.tcl > $(FUNC_LAYOUT)/paths.log 2>&1 || { tail -20 $(FUNC_LAYOUT)/paths.log; exit 1; }
	grep '^changed paths:' $(FUNC_LAYOUT)/paths.log

# the same on the sign-off's extraction, with the functional constraints
func-paths-signoff: $(FUNC_LAYOUT)/final.odb
	$(FUNC_ENV) FUNC_PATHS_SIGNOFF=$(abspath build/signoff/$(TOP)_func) $(PNR_CMD) eco/func/paths.tcl \
	  > $(FUNC_LAYOUT)/paths_signoff.log 2>&1 || { tail -20 $(FUNC_LAYOUT)/paths_signoff.log; exit 1; }
	grep '^changed paths:' $(FUNC_LAYOUT)/paths_signoff.log

func-scan-shift: $(FUNC_LAYOUT)/final.odb
	python3 tests/scan/scan_shift.py --netlist $(FUNC_LAYOUT)/final.v --chains $(FUNC_CHAINS) \
	  --work $(FUNC)/scan --threads $(TOOL_THREADS)

# the four-state reset check on the copy's RTL, with the new reset
func-xprop: $(FUNC_DESIGN)
	$(MAKE) xprop BUILD=$(FUNC) RTL="$(FUNC_RTL)"

# bad inputs of the change check, on copies of release 2.0's tree database
func-check-test: $(COMPACT_LAYOUT)/cts.odb
	python3 tests/func/run.py --def $(COMPACT_LAYOUT)/cts.def

func-handoff: $(FUNC_GDS) func-checks
	cp $(COMPACT_LAYOUT)/pin_order.txt $(COMPACT_LAYOUT)/power_feeds.txt $(FUNC_LAYOUT)/
	HANDOFF_LIB_DIR=$(abspath $(KIT))/lib HANDOFF_RCX_DIR=$(abspath $(KIT))/rcx \
	  $(MAKE) handoff LAYOUT=$(FUNC_LAYOUT) -o $(FUNC_LAYOUT)/final.odb -o $(FUNC_GDS)
	cp $(FUNC_LAYOUT)/spare_list.csv $(FUNC_LAYOUT)/changed_instances.csv $(FUNC_LAYOUT)/power_feeds.txt \
	  $(FUNC_LAYOUT)/pin_order.txt $(FUNC_HANDOFF)/

signoff-func: func func-checks func-scan-shift func-xprop func-proof func-bench func-handoff
	signoff run signoff/$(TOP)_func.toml $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_func

func-picture: $(FUNC_LAYOUT)/final.odb
	LAYOUT_DIR=$(abspath $(FUNC_LAYOUT)) STAGE=final WIDTH=800 QT_QPA_PLATFORM=offscreen openroad -exit $(COMPACT_FLOW)/picture.tcl
	cp $(FUNC_LAYOUT)/pictures/final.png doc/layout_2_1.png

# the proofs of the handshake and the bench checks of release 2.1, each
# failing on release 1.2
include eco/func/proofs.mk
include eco/func/bench.mk
