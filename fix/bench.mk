FIX_SRC ?= $(BUILD)_fix/src
FIX_BENCH := build/fix_bench
FIX_BENCH21 := $(FIX_BENCH)/r21/src
FIX_BENCH21_LOGS := build/signoff/fix_bench_r21/bench
FIX_BENCH_RUNS := bus draws reset_bus
FIX_BENCH_CHECKS := map reload during detection:\|PIXEL_DROPS across hresetn:\|core reset in the verify windows:

# release 2.2's bench checks on release 2.1's RTL: the bench with release 2.2's
# bench patch must fail in bus, reset_bus and draws, in the new checks alone and
# in each of them, and pass on release 2.2's copy (fix-copy makes it unless
# FIX_SRC names another). The draws run must stop on the verify lanes'
# assertion after its core reset, which also shows that an assertion fails a run
.PHONY: fix-bench
fix-bench: $(if $(filter $(BUILD)_fix/src,$(FIX_SRC)),fix-copy,$(FIX_SRC)/design.json)
	python3 scripts/metal_copy.py --out $(FIX_BENCH21) $(FUNC_PATCHES) fix/patches/tb.patch
	signoff run signoff/$(TOP)_func.toml -D copy=$(FIX_BENCH21) --only bench --out build/signoff/fix_bench_r21 \
	  > $(FIX_BENCH)/bench21.log 2>&1; test $$? -eq 1 || { tail -20 $(FIX_BENCH)/bench21.log; exit 1; }
	grep -o 'fail run/test=[a-z_]*' $(FIX_BENCH)/bench21.log | sort -u > $(FIX_BENCH)/bench21_runs.txt
	printf 'fail run/test=%s\n' $(FIX_BENCH_RUNS) | diff - $(FIX_BENCH)/bench21_runs.txt \
	  || { echo "fix bench: the runs that fail on release 2.1 are not exactly $(FIX_BENCH_RUNS)"; exit 1; }
	cat $(foreach run,$(FIX_BENCH_RUNS),$(FIX_BENCH21_LOGS)/run.test=$(run).log) | grep '^BENCH FAIL \[' > $(FIX_BENCH)/bench21_fails.txt || true
	! grep -v '$(FIX_BENCH_CHECKS)' $(FIX_BENCH)/bench21_fails.txt \
	  || { echo "fix bench: release 2.1 fails outside the new checks"; exit 1; }
	for check in 'map reload during detection: map_ready cleared while the frame is detected: read of 0044' \
	  'map reload during detection: [0-9]* map writes were served before' \
	  'map reload during detection: case short frame 0 (sent as [0-9]*): result' \
	  'PIXEL_DROPS across hresetn: [0-9]* of [0-9]* reads from the first hclk cycle after hresetn'; do \
	  grep -q "$$check" $(FIX_BENCH)/bench21_fails.txt || { echo "fix bench: no failure on release 2.1 in: $$check"; exit 1; }; \
	done
	grep 'Assertion failed' $(FIX_BENCH21_LOGS)/run.test=*.log > $(FIX_BENCH)/bench21_assertions.txt || true
	! grep -v 'run.test=draws.log:.*read_reaches_counter' $(FIX_BENCH)/bench21_assertions.txt \
	  || { echo "fix bench: release 2.1 fails another assertion"; exit 1; }
	sed -n '/core reset in the verify windows: rst_n falls/,$$p' $(FIX_BENCH21_LOGS)/run.test=draws.log \
	  | grep -q 'Assertion failed in .*read_reaches_counter' \
	  || { echo "fix bench: no failure of read_reaches_counter on release 2.1 after the core reset in the verify windows"; exit 1; }
	cut -c1-400 $(FIX_BENCH)/bench21_fails.txt $(FIX_BENCH)/bench21_assertions.txt
	signoff run signoff/$(TOP)_fix.toml -D copy=$(FIX_SRC) --only bench --out build/signoff/fix_bench_fix \
	  > $(FIX_BENCH)/bench22.log 2>&1 || { tail -20 $(FIX_BENCH)/bench22.log; exit 1; }
	grep -h '$(FIX_BENCH_CHECKS)' $(foreach run,$(FIX_BENCH_RUNS),build/signoff/fix_bench_fix/bench/run.test=$(run).log) \
	  > $(FIX_BENCH)/bench22_checks.txt
	for check in 'map reload during detection: [0-9]* of 1024 map writes refused' \
	  'PIXEL_DROPS across hresetn: [0-9]* before hresetn, the same in' \
	  'core reset in the verify windows: rst_n low for'; do \
	  grep -q "$$check" $(FIX_BENCH)/bench22_checks.txt || { echo "fix bench: the release 2.2 copy did not reach: $$check"; exit 1; }; \
	done
	cut -c1-400 $(FIX_BENCH)/bench22_checks.txt
