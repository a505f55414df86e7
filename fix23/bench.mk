FIX23_BENCH := build/fix23_bench
FIX23_BENCH22 := $(FIX23_BENCH)/r22/src
FIX23_BENCH_SEEDS ?= 32
FIX23_BENCH_LANES := 16 8
FIX23_BENCH_LIMIT := 600
FIX23_BENCH_CHECK := ^BENCH FAIL \[power_up\] [0-9.]* ns, core cycle [0-9]*: power-up with resets apart:
FIX23_BENCH_FAULTS := 'frame 0 (sent as 0): no result' 'SKIP_COUNT at the end' 'IRQ_STATUS.frame_skipped at the end' \
  'PIXEL_DROPS at the end'

# file list of a copy at a lane count: $(call fix23_bench_files,SRC,LANES,NAME)
define fix23_bench_files
	$(call SIM_FILES,FUNCTIONAL UNIT_DELAY= LANES=$(2),echo $(FIX23_BENCH)/lanes_$(2).v; \
	  python3 -c "import json; import sys; design = json.load(open(sys.argv[1])); print('\n'.join(design['bench']['files'] + design['files']))" \
	    $(1)/design.json; \
	  for model in $(1)/tb/models/*.v; do echo $$model; done) > $(FIX23_BENCH)/$(3)_$(2).f

endef

# one run, with RELEASE, LANES and SEED in $1 to $3. The seed draws the start
# values and the reset timing, and the exit code ends the log
FIX23_BENCH_RUN = timeout $(FIX23_BENCH_LIMIT) $(call SIM_RANDOM_RUN,$(FIX23_BENCH)/$$1_$$2.f,$(TOP)_tb lanes_$$2,$$3,$(TOP)) \
  +test=power_up +seed=$$3 > $(FIX23_BENCH)/runs/$$1_$$2_$$3.log 2>&1; echo "exit $$?" >> $(FIX23_BENCH)/runs/$$1_$$2_$$3.log

# The power-up run of the release 2.3 bench patch, from random start values
# and with rst_n and pix_rst_n never low together, on release 2.2's copy with
# that patch and on release 2.3's copy (fix23-copy makes it unless FIX23_SRC
# names another). Release 2.2 must fail in some runs, each in the power-up
# check alone, and show each of the four faults in some run; release 2.3 must
# pass every run. A run that ends without a verdict, times out or stops on an
# assertion counts as neither
.PHONY: fix23-bench
fix23-bench: $(if $(filter $(FIX23)/src,$(FIX23_SRC)),fix23-copy,$(FIX23_SRC)/design.json)
	mkdir -p $(FIX23_BENCH)
	python3 scripts/metal_copy.py --out $(FIX23_BENCH22) $(FIX_PATCHES) fix23/patches/tb.patch > $(FIX23_BENCH)/copy22.log \
	  || { cat $(FIX23_BENCH)/copy22.log; exit 1; }
	rm -rf $(FIX23_BENCH)/runs
	mkdir -p $(FIX23_BENCH)/runs

# the testbench's dut takes no parameter, so the lane count reaches it from a second top
	$(foreach lanes,$(FIX23_BENCH_LANES),echo 'module lanes_$(lanes); defparam $(TOP)_tb.dut.LANES = $(lanes); endmodule' \
	  > $(FIX23_BENCH)/lanes_$(lanes).v;)
	$(foreach lanes,$(FIX23_BENCH_LANES),$(call fix23_bench_files,$(FIX23_BENCH22),$(lanes),r22)$(call fix23_bench_files,$(FIX23_SRC),$(lanes),r23))

	for release in r22 r23; do for lanes in $(FIX23_BENCH_LANES); do for seed in $$(seq 1 $(FIX23_BENCH_SEEDS)); do \
	  echo $$release $$lanes $$seed; done; done; done | xargs -P 4 -L 1 sh -c '$(FIX23_BENCH_RUN)' run

# verdicts: pass, check (failed in the power-up check alone) or other
	for log in $(FIX23_BENCH)/runs/*.log; do \
	  if ! grep -qx 'exit 0' $$log || grep -q '^ERROR' $$log; then verdict=other; \
	  elif grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
	  elif grep -qx 'BENCH FAIL [0-9]* errors in test power_up' $$log && ! grep -q 'watchdog' $$log \
	    && ! grep '^BENCH FAIL \[' $$log | grep -qv '$(FIX23_BENCH_CHECK) '; then verdict=check; \
	  else verdict=other; fi; \
	  echo "$$(basename $$log .log | tr _ ' ') $$verdict"; \
	done > $(FIX23_BENCH)/verdicts.txt
	grep ' other$$' $(FIX23_BENCH)/verdicts.txt | while read release lanes seed verdict; do \
	  echo "$$release, $$lanes lanes, seed $$seed:"; grep -v warning $(FIX23_BENCH)/runs/$${release}_$${lanes}_$${seed}.log | tail -8; \
	done

# release 2.2's faults, by run
	grep '^r22 .* check$$' $(FIX23_BENCH)/verdicts.txt | sort -k2,2nr -k3,3n | while read release lanes seed verdict; do \
	  grep '$(FIX23_BENCH_CHECK) ' $(FIX23_BENCH)/runs/$${release}_$${lanes}_$${seed}.log \
	    | sed "s/$(FIX23_BENCH_CHECK) /release 2.2, $$lanes lanes, seed $$seed: /" | cut -c1-200; \
	done | tee $(FIX23_BENCH)/faults22.txt
	for lanes in $(FIX23_BENCH_LANES); do \
	  echo "fix23 bench: release 2.2 at $$lanes lanes fails with seeds" \
	    $$(grep "^r22 $$lanes .* check$$" $(FIX23_BENCH)/verdicts.txt | cut -d' ' -f3 | sort -n); \
	done
	for fault in $(FIX23_BENCH_FAULTS); do \
	  echo "fix23 bench: release 2.2, runs with '$$fault':" $$(grep "$$fault" $(FIX23_BENCH)/faults22.txt | cut -d: -f1 | sort -u | wc -l); \
	done
	total=$$(( $(FIX23_BENCH_SEEDS) * $(words $(FIX23_BENCH_LANES)) )); \
	runs22=$$(grep -c '^r22 ' $(FIX23_BENCH)/verdicts.txt); \
	failed22=$$(grep -c '^r22 .* check$$' $(FIX23_BENCH)/verdicts.txt); \
	other22=$$(grep -c '^r22 .* other$$' $(FIX23_BENCH)/verdicts.txt); \
	runs23=$$(grep -c '^r23 ' $(FIX23_BENCH)/verdicts.txt); \
	passed23=$$(grep -c '^r23 .* pass$$' $(FIX23_BENCH)/verdicts.txt); \
	echo "fix23 bench: release 2.2: $$failed22 of $$total power-ups fail in the power-up check and $$other22 otherwise;" \
	  "release 2.3: $$((runs23 - passed23)) of $$total fail"; \
	test $$runs22 -eq $$total -a $$runs23 -eq $$total || { echo "fix23 bench: runs are missing"; exit 1; }; \
	test $$other22 -eq 0 || { echo "fix23 bench: release 2.2 fails outside the power-up check"; exit 1; }; \
	test $$failed22 -gt 0 || { echo "fix23 bench: no power-up fails on release 2.2"; exit 1; }; \
	test $$passed23 -eq $$total || { echo "fix23 bench: release 2.3 fails"; exit 1; }
	for fault in $(FIX23_BENCH_FAULTS); do \
	  grep -q "$$fault" $(FIX23_BENCH)/faults22.txt || { echo "fix23 bench: no run on release 2.2 shows '$$fault'"; exit 1; }; \
	done
