SPARE_LAYOUT ?= $(BUILD)_spares/layout
SPARE_START := $(ECO_LAYOUT)/final.odb
SPARE_PLAN := $(SPARE_LAYOUT)/plan.txt
SPARE_COMMON := $(ECO_COMMON) eco/spares/mix.txt eco/spares/groups.tcl
SPARE_ENV = LAYOUT_DIR=$(abspath $(SPARE_LAYOUT)) KIT_DIR=$(abspath $(KIT_DIR)) SDC=$(abspath $(SDC_FLOW)) \
  ECO_START_DB=$(abspath $(SPARE_START)) SPARE_PLAN=$(abspath $(SPARE_PLAN))

.PHONY: spares spares-plan spares-before spares-place spares-route spares-final spares-gds spares-clock-report

define run_spare_stage
	mkdir -p $(SPARE_LAYOUT)
	$(SPARE_ENV) $(2) $(PNR_CMD) $(1) > $(SPARE_LAYOUT)/$(3).log 2>&1 \
	  || { tail -30 $(SPARE_LAYOUT)/$(3).log; exit 1; }
	$(STAGE_LOG_CHECK) $(SPARE_LAYOUT)/$(3).log
endef

# group places from the routed release 1.0 layout
$(SPARE_PLAN): $(ECO_LAYOUT)/final.odb scripts/spare_plan.py
	mkdir -p $(SPARE_LAYOUT)
	python3 scripts/spare_plan.py --def $(ECO_LAYOUT)/final.def --out $@

$(SPARE_LAYOUT)/before.inputs: $(SPARE_START) FORCE
	@scripts/stamp $@ $(SPARE_START) $(ECO_COMMON) eco/before.tcl

$(SPARE_LAYOUT)/before.odb: $(SPARE_LAYOUT)/before.inputs
	$(call run_spare_stage,eco/before.tcl,,before)
	cat $(SPARE_LAYOUT)/reports/before_summary.rpt

$(SPARE_LAYOUT)/spares.inputs: $(SPARE_LAYOUT)/before.odb $(SPARE_PLAN) FORCE
	@scripts/stamp $@ $(SPARE_LAYOUT)/before.odb $(SPARE_PLAN) $(SPARE_COMMON) eco/spares/place.tcl

$(SPARE_LAYOUT)/spares.odb: $(SPARE_LAYOUT)/spares.inputs
	$(call run_spare_stage,eco/spares/place.tcl,,spares)

$(SPARE_LAYOUT)/route.inputs: $(SPARE_LAYOUT)/spares.odb FORCE
	@scripts/stamp $@ $(SPARE_LAYOUT)/spares.odb $(SPARE_COMMON) eco/route.tcl

$(SPARE_LAYOUT)/route.odb: $(SPARE_LAYOUT)/route.inputs
	$(call run_spare_stage,eco/route.tcl,ECO_ROUTE_START=spares,route)
	cat $(SPARE_LAYOUT)/reports/route_summary.rpt

$(SPARE_LAYOUT)/final.inputs: $(SPARE_LAYOUT)/route.odb FORCE
	@scripts/stamp $@ $(SPARE_LAYOUT)/route.odb $(SPARE_COMMON) eco/final.tcl

$(SPARE_LAYOUT)/final.odb: $(SPARE_LAYOUT)/final.inputs
	$(call run_spare_stage,eco/final.tcl,ECO_CHANGE_STAGES="spares route",final)
	cat $(SPARE_LAYOUT)/reports/final_summary.rpt

$(SPARE_LAYOUT)/final.gds: $(SPARE_LAYOUT)/final.odb scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $(SPARE_LAYOUT)/final.def --out $@ > $(SPARE_LAYOUT)/gds_merge.log 2>&1 \
	  || { tail -20 $(SPARE_LAYOUT)/gds_merge.log; exit 1; }

# insertion delay and skew with the spare flops on the tree, against the
# same report on release 1.0
spares-clock-report: $(SPARE_LAYOUT)/final.odb
	LAYOUT_DIR=$(abspath $(SPARE_LAYOUT)) KIT_DIR=$(abspath $(KIT_DIR)) CLOCK_DB=$(abspath $(SPARE_LAYOUT))/final.odb \
	  REPORT=$(abspath $(SPARE_LAYOUT))/reports/final_clock.rpt $(PNR_CMD) scripts/clock_report.tcl > $(SPARE_LAYOUT)/final_clock.log 2>&1 \
	  || { tail -20 $(SPARE_LAYOUT)/final_clock.log; exit 1; }
	grep -E '^(insertion delay|earliest sink|skew|clock report)' $(SPARE_LAYOUT)/final_clock.log

spares-plan: $(SPARE_PLAN)
spares-before: $(SPARE_LAYOUT)/before.odb
spares-place: $(SPARE_LAYOUT)/spares.odb
spares-route: $(SPARE_LAYOUT)/route.odb
spares-final: $(SPARE_LAYOUT)/final.odb
spares-gds: $(SPARE_LAYOUT)/final.gds
spares: spares-gds spares-clock-report
