FUNC_SRC ?= $(BUILD)_func/src
FUNC_BENCH := $(BUILD)_func_bench
FUNC_BENCH12 := $(FUNC_BENCH)/release_1_2/src
FUNC_BENCH_FAILS := build/signoff/func_bench12/bench/run.test=reset_core.log

# release 2.1's bench checks on release 1.2's RTL: the bench with release 2.1's
# bench patch must fail in reset_core, in the new checks alone and in each of
# them, and pass on release 2.1's copy
.PHONY: func-bench
func-bench: $(FUNC_SRC)/design.json
	python3 scripts/metal_copy.py --out $(FUNC_BENCH12) $(METAL_PATCHES) eco/func/patches/tb.patch
	signoff run signoff/$(TOP)_func.toml -D copy=$(FUNC_BENCH12) --only bench --out build/signoff/func_bench12 \
	  > $(FUNC_BENCH)/bench12.log 2>&1; test $$? -eq 1 || { tail -20 $(FUNC_BENCH)/bench12.log; exit 1; }
	grep -o 'fail run/test=[a-z_]*' $(FUNC_BENCH)/bench12.log | sort -u > $(FUNC_BENCH)/bench12_runs.txt
	printf 'fail run/test=reset_core\n' | diff - $(FUNC_BENCH)/bench12_runs.txt \
	  || { echo "func bench: release 1.2 fails in other runs than reset_core"; exit 1; }
	grep '^BENCH FAIL \[' $(FUNC_BENCH_FAILS) > $(FUNC_BENCH)/bench12_fails.txt
	! grep -v 'power-up with hclk started after rst_n rose\|core reset with hclk stopped' $(FUNC_BENCH)/bench12_fails.txt \
	  || { echo "func bench: release 1.2 fails in reset_core outside the new checks"; exit 1; }
	for check in 'rose, core event toggle at 1' 'rose, a core request up' 'core reset with hclk stopped'; do \
	  grep -q "$$check" $(FUNC_BENCH)/bench12_fails.txt || { echo "func bench: no failure on release 1.2 in: $$check"; exit 1; }; \
	done
	cut -c1-400 $(FUNC_BENCH)/bench12_fails.txt
	signoff run signoff/$(TOP)_func.toml -D copy=$(FUNC_SRC) --only bench --out build/signoff/func_bench21 \
	  > $(FUNC_BENCH)/bench21.log 2>&1 || { tail -20 $(FUNC_BENCH)/bench21.log; exit 1; }
	grep -h 'hclk started after rst_n rose\|core reset with hclk stopped' build/signoff/func_bench21/bench/run.test=reset_core.log \
	  | cut -c1-400
