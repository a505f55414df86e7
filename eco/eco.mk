ECO_START_DIR ?= $(LAYOUT)
ECO_LAYOUT ?= $(BUILD)_eco/layout
KIT_DIR ?= $(KIT)

ECO_START := $(ECO_START_DIR)/final.odb
ECO_KIT := $(KIT_DIR)/kit.txt $(KIT_DIR)/banned.txt $(KIT_DIR)/setRC.tcl \
  $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(KIT_DIR)/lib/sky130_fd_sc_hd__$(corner).lib) \
  $(foreach rules,max nom min,$(KIT_DIR)/rcx/rules.openrcx.sky130A.$(rules).calibre)
ECO_COMMON := eco/common.tcl eco/kit.tcl $(FLOW_COMMON) $(ECO_KIT)
ECO_ENV = LAYOUT_DIR=$(abspath $(ECO_LAYOUT)) KIT_DIR=$(abspath $(KIT_DIR)) SDC=$(abspath $(SDC_FLOW))

.PHONY: eco eco-before eco-replace eco-repair eco-route eco-final eco-gds eco-clock-report

define run_eco
	mkdir -p $(ECO_LAYOUT)
	$(ECO_ENV) ECO_START_DB=$(abspath $(ECO_START)) $(PNR_CMD) eco/$(1).tcl > $(ECO_LAYOUT)/$(1).log 2>&1 \
	  || { tail -30 $(ECO_LAYOUT)/$(1).log; exit 1; }
	$(STAGE_LOG_CHECK) $(ECO_LAYOUT)/$(1).log
	cat $(ECO_LAYOUT)/reports/$(1)_summary.rpt
endef

# clock report on database $(1) at the updated capacitance, as reports/$(2).rpt
define eco_clock_report
	$(ECO_ENV) CLOCK_DB=$(abspath $(1)) REPORT=$(abspath $(ECO_LAYOUT))/reports/$(2).rpt \
	  $(PNR_CMD) scripts/clock_report.tcl > $(ECO_LAYOUT)/$(2).log 2>&1
endef

# the frozen tree may miss the clock limits on the updated kit. The report
# records that, and the ECO goes on
$(ECO_LAYOUT)/before.inputs: $(ECO_START) $(KIT_DIR)/kit.txt FORCE
	@scripts/stamp $@ $(ECO_START) $(ECO_COMMON) eco/before.tcl scripts/clock_report.tcl

$(ECO_LAYOUT)/before.odb: $(ECO_LAYOUT)/before.inputs
	$(call run_eco,before)
	$(call eco_clock_report,$(ECO_START),before_clock) \
	  || grep -q '^clock report: FAIL: \(insertion delay\|skew\)' $(ECO_LAYOUT)/before_clock.log \
	  || { tail -20 $(ECO_LAYOUT)/before_clock.log; exit 1; }
	grep -E '^(insertion delay|earliest sink|skew|clock report)' $(ECO_LAYOUT)/before_clock.log

$(ECO_LAYOUT)/replace.inputs: $(ECO_LAYOUT)/before.odb FORCE
	@scripts/stamp $@ $(ECO_LAYOUT)/before.odb $(ECO_COMMON) eco/replace.tcl

$(ECO_LAYOUT)/replace.odb: $(ECO_LAYOUT)/replace.inputs
	$(call run_eco,replace)

$(ECO_LAYOUT)/repair.inputs: $(ECO_LAYOUT)/replace.odb FORCE
	@scripts/stamp $@ $(ECO_LAYOUT)/replace.odb $(ECO_COMMON) eco/repair.tcl

$(ECO_LAYOUT)/repair.odb: $(ECO_LAYOUT)/repair.inputs
	$(call run_eco,repair)

$(ECO_LAYOUT)/route.inputs: $(ECO_LAYOUT)/repair.odb FORCE
	@scripts/stamp $@ $(ECO_LAYOUT)/repair.odb $(ECO_COMMON) eco/route.tcl

$(ECO_LAYOUT)/route.odb: $(ECO_LAYOUT)/route.inputs
	$(call run_eco,route)

$(ECO_LAYOUT)/final.inputs: $(ECO_LAYOUT)/route.odb FORCE
	@scripts/stamp $@ $(ECO_LAYOUT)/route.odb $(ECO_COMMON) eco/final.tcl

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/final.inputs
	$(call run_eco,final)

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.odb scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $(ECO_LAYOUT)/final.def --out $@ > $(ECO_LAYOUT)/gds_merge.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/gds_merge.log; exit 1; }

eco-clock-report: $(ECO_LAYOUT)/final.odb
	$(call eco_clock_report,$(ECO_LAYOUT)/final.odb,final_clock) || { tail -20 $(ECO_LAYOUT)/final_clock.log; exit 1; }
	grep -E '^(insertion delay|earliest sink|skew|clock report)' $(ECO_LAYOUT)/final_clock.log

eco-before: $(ECO_LAYOUT)/before.odb
eco-replace: $(ECO_LAYOUT)/replace.odb
eco-repair: $(ECO_LAYOUT)/repair.odb
eco-route: $(ECO_LAYOUT)/route.odb
eco-final: $(ECO_LAYOUT)/final.odb
eco-gds: $(ECO_LAYOUT)/final.gds
eco: eco-gds eco-clock-report
