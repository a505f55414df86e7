METAL := $(BUILD)_metal
METAL_SRC := $(METAL)/src
METAL_LAYOUT := $(METAL)/layout
METAL_PATCHES := $(sort $(wildcard eco/metal/patches/*.patch))
METAL_DESIGN := $(METAL_SRC)/design.json
METAL_NETLIST := $(METAL)/synth/$(TOP).v
METAL_START := $(SPARE_LAYOUT)/final.odb
METAL_COMMON := $(ECO_COMMON) eco/metal/common.tcl
METAL_ENV = LAYOUT_DIR=$(abspath $(METAL_LAYOUT)) KIT_DIR=$(abspath $(KIT_DIR)) SDC=$(abspath $(SDC_FLOW)) \
  ECO_START_DB=$(abspath $(METAL_START))

.PHONY: metal-copy metal-synth metal metal-before metal-map metal-connect metal-route metal-antenna metal-repair metal-final metal-gds

# the copy: released sources with the patches applied, and its own design description
$(METAL)/copy.inputs: FORCE
	@scripts/stamp $@ design.json scripts/metal_copy.py $(METAL_PATCHES) \
	  $(shell find rtl tb model constraints -type f -not -name '*.pyc' | sort)

$(METAL_DESIGN): $(METAL)/copy.inputs
	python3 scripts/metal_copy.py --out $(METAL_SRC) $(METAL_PATCHES)

METAL_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(METAL_DESIGN)'))['files']))")

$(METAL)/synth.inputs: $(METAL_DESIGN) FORCE
	@scripts/stamp $@ $(METAL_DESIGN) $(METAL_RTL) $(SDC_FLOW) $(SDC_ALL) tools/synth.tcl tools/tools.mk

$(METAL_NETLIST): $(METAL)/synth.inputs
	mkdir -p $(METAL)/synth
	$(SYNTH_CMD) -top $(TOP) -sdc $(SDC_FLOW) -out $@ -stages $(METAL)/synth/stages \
	  $(METAL_RTL) > $(METAL)/synth/synth.log 2>&1 || { tail -20 $(METAL)/synth/synth.log; exit 1; }

metal-copy: $(METAL_DESIGN)
metal-synth: $(METAL_NETLIST)

define run_metal_stage
	mkdir -p $(METAL_LAYOUT)
	$(METAL_ENV) $(2) $(PNR_CMD) eco/metal/$(1).tcl > $(METAL_LAYOUT)/$(1).log 2>&1 \
	  || { tail -30 $(METAL_LAYOUT)/$(1).log; exit 1; }
	$(STAGE_LOG_CHECK) $(METAL_LAYOUT)/$(1).log
endef

# before: the rebuilt release 1.1 must match its committed fingerprint, or
# nothing else runs
$(METAL_LAYOUT)/before.inputs: $(METAL_START) $(SPARE_GDS) FORCE
	@scripts/stamp $@ $(METAL_START) $(SPARE_DEF) $(SPARE_GDS) $(SPARE_FINGERPRINT) $(METAL_COMMON) eco/before.tcl

$(METAL_LAYOUT)/before.odb: $(METAL_LAYOUT)/before.inputs
	$(PYTHON_EXE) scripts/fingerprint.py compare --def $(SPARE_DEF) --gds $(SPARE_GDS) --ref $(SPARE_FINGERPRINT)
	mkdir -p $(METAL_LAYOUT)
	$(METAL_ENV) $(PNR_CMD) eco/before.tcl > $(METAL_LAYOUT)/before.log 2>&1 \
	  || { tail -30 $(METAL_LAYOUT)/before.log; exit 1; }
	$(STAGE_LOG_CHECK) $(METAL_LAYOUT)/before.log
	cat $(METAL_LAYOUT)/reports/before_summary.rpt

# map: the copy's netlist against the frozen one, and the change onto spares
$(METAL_LAYOUT)/map.inputs: $(METAL_LAYOUT)/before.odb $(METAL_NETLIST) $(NETLIST) FORCE
	@scripts/stamp $@ $(METAL_LAYOUT)/before.odb $(METAL_NETLIST) $(NETLIST) scripts/metal_map.py $(METAL_COMMON) eco/metal/map.tcl

$(METAL_LAYOUT)/map.odb: $(METAL_LAYOUT)/map.inputs
	python3 scripts/metal_map.py --def $(SPARE_DEF) --liberty $(KIT)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  --synth $(METAL_NETLIST) --frozen-synth $(NETLIST) --out $(METAL_LAYOUT)/map > $(METAL_LAYOUT)/map.txt \
	  || { cat $(METAL_LAYOUT)/map.txt; exit 1; }
	cat $(METAL_LAYOUT)/map.txt
	$(call run_metal_stage,map)

$(METAL_LAYOUT)/connect.inputs: $(METAL_LAYOUT)/map.odb FORCE
	@scripts/stamp $@ $(METAL_LAYOUT)/map.odb $(METAL_LAYOUT)/map/connections.tsv $(METAL_COMMON) eco/metal/connect.tcl

$(METAL_LAYOUT)/connect.odb: $(METAL_LAYOUT)/connect.inputs
	$(call run_metal_stage,connect)

$(METAL_LAYOUT)/route.inputs: $(METAL_LAYOUT)/connect.odb FORCE
	@scripts/stamp $@ $(METAL_LAYOUT)/connect.odb $(METAL_COMMON) eco/metal/route.tcl

$(METAL_LAYOUT)/route.odb: $(METAL_LAYOUT)/route.inputs
	$(call run_metal_stage,route)

$(METAL_LAYOUT)/antenna.inputs: $(METAL_LAYOUT)/route.odb FORCE
	@scripts/stamp $@ $(METAL_LAYOUT)/route.odb $(METAL_COMMON) eco/metal/antenna.tcl

$(METAL_LAYOUT)/antenna.odb: $(METAL_LAYOUT)/antenna.inputs
	$(call run_metal_stage,antenna)

$(METAL_LAYOUT)/repair.inputs: $(METAL_LAYOUT)/antenna.odb FORCE
	@scripts/stamp $@ $(METAL_LAYOUT)/antenna.odb $(METAL_COMMON) eco/metal/repair.tcl

$(METAL_LAYOUT)/repair.odb: $(METAL_LAYOUT)/repair.inputs
	$(call run_metal_stage,repair)

# met1 to met4 fill rules alone, from the platform's
$(METAL_LAYOUT)/fill_met1_met4.json: $(FLOW_HOME)/platforms/sky130hd/fill.json
	mkdir -p $(@D)
	python3 -c "import json, sys; rules = json.load(open(sys.argv[1])); \
	  rules['layers'] = {name: rules['layers'][name] for name in ('met1', 'met2', 'met3', 'met4')}; \
	  json.dump(rules, open(sys.argv[2], 'w'), indent=1)" $< $@

$(METAL_LAYOUT)/final.inputs: $(METAL_LAYOUT)/repair.odb $(METAL_LAYOUT)/fill_met1_met4.json FORCE
	@scripts/stamp $@ $(METAL_LAYOUT)/repair.odb $(METAL_LAYOUT)/fill_met1_met4.json $(METAL_COMMON) eco/metal/final.tcl

$(METAL_LAYOUT)/final.odb: $(METAL_LAYOUT)/final.inputs
	$(call run_metal_stage,final,METAL_FILL_RULES=$(abspath $(METAL_LAYOUT))/fill_met1_met4.json)
	cat $(METAL_LAYOUT)/reports/final_summary.rpt

$(METAL_LAYOUT)/final.gds: $(METAL_LAYOUT)/final.odb scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $(METAL_LAYOUT)/final.def --out $@ > $(METAL_LAYOUT)/gds_merge.log 2>&1 \
	  || { tail -20 $(METAL_LAYOUT)/gds_merge.log; exit 1; }

metal-before: $(METAL_LAYOUT)/before.odb
metal-map: $(METAL_LAYOUT)/map.odb
metal-connect: $(METAL_LAYOUT)/connect.odb
metal-route: $(METAL_LAYOUT)/route.odb
metal-antenna: $(METAL_LAYOUT)/antenna.odb
metal-repair: $(METAL_LAYOUT)/repair.odb
metal-final: $(METAL_LAYOUT)/final.odb
metal-gds: $(METAL_LAYOUT)/final.gds
metal: metal-gds

# release 1.2's own checks, each seen to fail in metal-check-test: sources as
# released, the base layers and changed masks against release 1.1, cells as
# released and spares as tabled, scan, clock and the four-state check on the copy
METAL_DEF := $(METAL_LAYOUT)/final.def
METAL_GDS := $(METAL_LAYOUT)/final.gds
METAL_REGIONS := eco/metal/release_1_1_regions.json
METAL_SOURCES := eco/metal/release_1_1_sources.txt
METAL_HANDOFF := $(METAL_LAYOUT)/handoff

.PHONY: metal-sources metal-checks metal-clock-report metal-region-trial metal-regions-reference metal-scan-shift \
  metal-xprop metal-handoff signoff-metal errata-proof metal-check-test

metal-sources:
	python3 scripts/source_digest.py compare --ref $(METAL_SOURCES)

metal-checks: $(METAL_GDS) metal-sources metal-clock-report
	$(PYTHON_EXE) scripts/region_compare.py compare --gds $(SPARE_GDS) --ref $(METAL_REGIONS)
	$(PYTHON_EXE) scripts/region_compare.py compare --gds $(METAL_GDS) --ref $(METAL_REGIONS) --against-gds $(SPARE_GDS)
	$(PYTHON_EXE) scripts/region_compare.py layers --gds $(METAL_GDS) --against-gds $(SPARE_GDS) \
	  > $(METAL_LAYOUT)/changed_layers.txt || { cat $(METAL_LAYOUT)/changed_layers.txt; exit 1; }
	cat $(METAL_LAYOUT)/changed_layers.txt
	python3 scripts/metal_check.py spares --start $(SPARE_DEF) --final $(METAL_DEF) \
	  --connections $(METAL_LAYOUT)/map/connections.tsv --table $(METAL_LAYOUT)/map/used_spares.csv
	python3 scripts/eco_check.py banned --def $(METAL_DEF) --banned $(KIT)/banned.txt
	python3 scripts/eco_check.py macros --start $(SPARE_DEF) --final $(METAL_DEF)
	python3 scripts/check_floorplan.py --only scan --def $(METAL_DEF) --chains $(SCAN_CHAINS)

# the region compare on a trial that joins one spare output (passes) and one
# with an li1 shape outside every pin (fails), on the rebuilt release 1.1
metal-region-trial: $(SPARE_GDS)
	$(PYTHON_EXE) tests/regions/trial.py --gds $(SPARE_GDS) --def $(SPARE_DEF) --ref $(METAL_REGIONS) \
	  --work $(METAL)/region_trial

# writes the committed reference; run only on a rebuilt release 1.1 whose
# fingerprint compare passes
metal-regions-reference: $(SPARE_GDS)
	$(PYTHON_EXE) scripts/fingerprint.py compare --def $(SPARE_DEF) --gds $(SPARE_GDS) --ref $(SPARE_FINGERPRINT)
	$(PYTHON_EXE) scripts/region_compare.py write --gds $(SPARE_GDS) --out $(METAL_REGIONS)

metal-clock-report: $(METAL_LAYOUT)/final.odb
	LAYOUT_DIR=$(abspath $(METAL_LAYOUT)) KIT_DIR=$(abspath $(KIT_DIR)) CLOCK_DB=$(abspath $(METAL_LAYOUT))/final.odb \
	  REPORT=$(abspath $(METAL_LAYOUT))/reports/final_clock.rpt $(PNR_CMD) scripts/clock_report.tcl > $(METAL_LAYOUT)/final_clock.log 2>&1 \
	  || { tail -20 $(METAL_LAYOUT)/final_clock.log; exit 1; }
	grep -E '^(insertion delay|earliest sink|skew|clock report)' $(METAL_LAYOUT)/final_clock.log

metal-scan-shift: $(METAL_LAYOUT)/final.odb
	python3 tests/scan/scan_shift.py --netlist $(METAL_LAYOUT)/final.v --chains $(SCAN_CHAINS) \
	  --work $(METAL)/scan --threads $(TOOL_THREADS)

# the four-state reset check on the copy's RTL
metal-xprop: $(METAL_DESIGN)
	$(MAKE) xprop BUILD=$(METAL) RTL="$(METAL_RTL)"

# errata proofs: each fails on the released RTL and holds on the copy
errata-proof: $(METAL_DESIGN)
	for proof in stale_response status_matching; do \
	  python3 tests/errata/$$proof.py; test $$? -eq 1 || { echo "$$proof: no failure on the released RTL"; exit 1; }; \
	  python3 tests/errata/$$proof.py --rtl $(METAL_SRC)/rtl || exit 1; \
	done
	python3 tests/errata/core_error_free.py --rtl $(METAL_SRC)/rtl
	python3 tests/errata/core_error_free.py --rtl $(METAL_SRC)/rtl --fault; test $$? -eq 1 \
	  || { echo "core_error_free: the faulty variant did not fail the proof"; exit 1; }
	$(MAKE) power-up-proof

# the power-up rule on the copy: hclk runs at least three cycles while rst_n
# is low. Each line holds, or must fail (exit 1, not an error)
POWER_UP_HOLDS := "--case stopped" "--case rule" "--case rule --check start-up" "--case rule --fault" \
  "--case stopped --cover" "--case rule --cover" "--case stopped --fault --cover" "--case rule --check events" \
  "--case rule --cycles 2 --check events" "--case rule --cycles 1 --check events" \
  "--case stopped --check events --hresetn-edges 1"
POWER_UP_FAILS := "--case stopped --check start-up" "--case rule --cycles 2 --check start-up" "--case stopped --fault" \
  "--case rule --cycles 2 --fault" "--case stopped --check events"

.PHONY: power-up-proof
power-up-proof: $(METAL_DESIGN)
	for case in $(POWER_UP_HOLDS); do \
	  python3 tests/errata/power_up.py --rtl $(METAL_SRC)/rtl $$case || { echo "power_up $$case: did not hold"; exit 1; }; \
	done
	for case in $(POWER_UP_FAILS); do \
	  python3 tests/errata/power_up.py --rtl $(METAL_SRC)/rtl $$case; test $$? -eq 1 || { echo "power_up $$case: did not fail"; exit 1; }; \
	done

# bad inputs of the own checks, without a routed layout
metal-check-test:
	python3 tests/metal/run.py
	$(PYTHON_EXE) tests/regions/run.py
	python3 scripts/source_digest.py compare --ref $(METAL_SOURCES)
	mkdir -p $(METAL)/digest_test && cp -r rtl tb model constraints $(METAL)/digest_test/
	echo "// changed" >> $(METAL)/digest_test/rtl/ahb_slave.v
	python3 scripts/source_digest.py compare --root $(METAL)/digest_test --ref $(METAL_SOURCES); \
	  test $$? -eq 1 || { echo "source digest: a changed file was not found"; exit 1; }
	rm -rf $(METAL)/digest_test

metal-handoff: $(METAL_GDS) metal-checks
	cp $(LAYOUT)/pin_order.txt $(LAYOUT)/power_feeds.txt $(METAL_LAYOUT)/
	HANDOFF_LIB_DIR=$(abspath $(KIT))/lib HANDOFF_RCX_DIR=$(abspath $(KIT))/rcx \
	  $(MAKE) handoff LAYOUT=$(METAL_LAYOUT) -o $(METAL_LAYOUT)/final.odb -o $(METAL_GDS)
	cp $(METAL_LAYOUT)/map/used_spares.csv $(METAL_LAYOUT)/map/spares_left.csv $(METAL_LAYOUT)/changed_layers.txt $(METAL_HANDOFF)/
	cp $(METAL_LAYOUT)/reports/final_changed_nets.txt $(METAL_HANDOFF)/changed_nets.txt
	python3 scripts/errata_table.py --doc doc/interface.rst --out $(METAL_HANDOFF)/errata.rst

signoff-metal: metal metal-checks metal-region-trial metal-scan-shift metal-xprop errata-proof errata-bench metal-handoff
	signoff run signoff/$(TOP)_metal.toml $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_metal

# the errata bench checks on release 1.1's RTL: the bench with the testbench
# patch alone must fail in reset_bus and overrun, on the errata, and nowhere else
METAL_BENCH11 := $(METAL)/bench11/src

.PHONY: errata-bench
errata-bench:
	python3 scripts/metal_copy.py --out $(METAL_BENCH11) eco/metal/patches/tb.patch
	signoff run signoff/$(TOP)_metal.toml -D copy=$(METAL_BENCH11) --only bench --out build/signoff/errata_bench \
	  > $(METAL)/errata_bench.log 2>&1; test $$? -eq 1 || { tail -20 $(METAL)/errata_bench.log; exit 1; }
	grep -o 'fail run/test=[a-z_]*' $(METAL)/errata_bench.log | sort -u > $(METAL)/errata_bench_runs.txt
	printf 'fail run/test=overrun\nfail run/test=reset_bus\n' | diff - $(METAL)/errata_bench_runs.txt \
	  || { echo "errata bench: release 1.1 fails in other runs than reset_bus and overrun"; exit 1; }
	grep -h 'BENCH FAIL' build/signoff/errata_bench/bench/run.test=reset_bus.log build/signoff/errata_bench/bench/run.test=overrun.log \
	  | grep -c 'hresetn cut a core\|STATUS.matching is set' | grep -qv '^0$$' \
	  || { echo "errata bench: the failures are not the errata checks"; exit 1; }
	grep -h 'BENCH FAIL' build/signoff/errata_bench/bench/run.test=reset_bus.log build/signoff/errata_bench/bench/run.test=overrun.log | cut -c1-220

# the released layout's picture in the README
.PHONY: metal-picture
metal-picture: $(METAL_LAYOUT)/final.odb
	LAYOUT_DIR=$(abspath $(METAL_LAYOUT)) STAGE=final WIDTH=800 QT_QPA_PLATFORM=offscreen openroad -exit flow/$(TOP)/picture.tcl
	cp $(METAL_LAYOUT)/pictures/final.png doc/layout.png
