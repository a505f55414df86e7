# release 3.0: no verify lane counts in the RANSAC handover cycle. The locked
# RANSAC unit bench runs with fast/handover/handover_check.sv bound into the
# unit, on release 3.0's copy (must pass) and on two variants of it: a
# seventh lane stage, which counts entries 254 and 255 at 256 keypoints in
# the handover cycle, and an eighth, which also overruns the 7-clock verify
# path. Each variant must fail in the checker alone
HANDOVER := $(BUILD)_fast_handover
HANDOVER_CHECK := fast/handover/handover_check.sv
HANDOVER_SEVENTH := fast/handover/seventh_stage.patch
HANDOVER_EIGHTH := fast/handover/eighth_stage.patch
HANDOVER_UNITS := clock_gate sram_256x32 keypoint_table booth_multiplier match_sampler affine_solver verify_lane ransac

# file list of a run: $(call handover_files,RTL_DIR,LIST)
define handover_files
	@{ echo +define+FUNCTIONAL; echo +define+UNIT_DELAY=; echo $(HANDOVER_CHECK); \
	  echo $(FAST_SRC)/tb/unit/ransac_tb.sv; echo $(FAST_SRC)/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v; \
	  for unit in $(HANDOVER_UNITS); do echo $(1)/$$unit.v; done; \
	  echo -v $(KIT_CELLS)/verilog/primitives.v; echo -v $(KIT_CELLS)/verilog/sky130_fd_sc_hd.v; } > $(2)
endef

# a variant: release 3.0's copy with the patches in turn
# $(call handover_variant,NAME,PATCHES)
define handover_variant
	mkdir -p $(HANDOVER)/$(1)
	cp -r $(FAST_SRC)/rtl $(HANDOVER)/$(1)/rtl
	for patch in $(2); do \
	  patch -p1 --forward --batch -d $(HANDOVER)/$(1) -i $(abspath $$patch) > $(HANDOVER)/$(1)/patch.log \
	    || { cat $(HANDOVER)/$(1)/patch.log; exit 1; }; \
	done
	$(call handover_files,$(HANDOVER)/$(1)/rtl,$(HANDOVER)/$(1)/files.f)
endef

# the run of a copy, its outcome against the expected exit code, and no
# error but the checker's: $(call handover_run,NAME,EXIT)
define handover_run
	@echo 'fast-handover: $(1)'
	@$(SIM_CMD) -f $(HANDOVER)/$(1)/files.f --top ransac_tb --seed 1 > $(HANDOVER)/$(1)/sim.log 2>&1; \
	  test $$? -eq $(2) || { grep -v warning $(HANDOVER)/$(1)/sim.log | grep -v '^ENTRY' | tail -20; \
	  echo "fast-handover: $(1) did not exit with $(2)"; exit 1; }
	@grep -q '^handover: [1-9][0-9]* entries counted at 256 keypoints' $(HANDOVER)/$(1)/sim.log \
	  || { echo "fast-handover: $(1) has no checker summary"; exit 1; }
	@! grep '^ERROR' $(HANDOVER)/$(1)/sim.log | grep -v ' handover: ' \
	  || { echo "fast-handover: $(1) has errors outside the checker"; exit 1; }
	@grep '^ERROR' $(HANDOVER)/$(1)/sim.log | sed 's/^ERROR: [^ ]* /$(1): /' | head -2
	@grep '^handover:' $(HANDOVER)/$(1)/sim.log | sed 's/^handover:/$(1):/'
endef

.PHONY: fast-handover
fast-handover: $(FAST_DESIGN)
	rm -rf $(HANDOVER)
	mkdir -p $(HANDOVER)/release
	$(call handover_files,$(FAST_SRC)/rtl,$(HANDOVER)/release/files.f)
	$(call handover_variant,seventh,$(HANDOVER_SEVENTH))
	$(call handover_variant,eighth,$(HANDOVER_SEVENTH) $(HANDOVER_EIGHTH))
	$(call handover_run,release,0)
	@grep -q '^BENCH PASS' $(HANDOVER)/release/sim.log || { echo "fast-handover: the bench fails on release 3.0"; exit 1; }
	@grep -q '^handover: 0 counted in a handover cycle, 0 for the next hypothesis, 0 past 7 clocks, 0 with no entry' \
	  $(HANDOVER)/release/sim.log || { echo "fast-handover: release 3.0 fails the checker"; exit 1; }
	$(call handover_run,seventh,1)
	@grep -q '^handover: [1-9][0-9]* counted in a handover cycle, 0 for the next hypothesis, 0 past 7 clocks, 0 with no entry' \
	  $(HANDOVER)/seventh/sim.log || { echo "fast-handover: the seventh stage does not fail in the handover cycle alone"; exit 1; }
	@grep -q 'handover: lane 0 counts entry 254 of window [0-9]* in cycle 2 of window [0-9]*, the handover cycle' \
	  $(HANDOVER)/seventh/sim.log || { echo "fast-handover: the seventh stage does not lose entry 254"; exit 1; }
	$(call handover_run,eighth,1)
	@grep -q '^handover: [0-9]* counted in a handover cycle, [1-9][0-9]* for the next hypothesis, [1-9][0-9]* past 7 clocks, 0 with no entry' \
	  $(HANDOVER)/eighth/sim.log || { echo "fast-handover: the eighth stage passes the 7-clock verify path"; exit 1; }
