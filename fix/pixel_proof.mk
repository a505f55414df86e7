# release 2.2 proofs of the pixel side's crossings with every reset landing
# at any time: PIXEL_DROPS never loads a sample caught mixed, changes only on
# hclk and reads 0 only after a count of 0, and the core passes only words
# written since their entry was last passed. Both must hold on the mended
# copy, and must fail (exit 1, not an error) on release 2.1: with hresetn and
# pix_rst_n free, with pix_rst_n released once (hresetn alone) and with
# hresetn released once (pix_rst_n alone). Each variant of the mends must fail
# the check that it weakens. The FIFO proof takes about half an hour
FIX_SRC ?= build/genoa_lre_fix/src
FUNC_SRC ?= $(BUILD)_func/src
FIX_PIXEL_PROOF_CHECKS := drops fifo
FIX_PIXEL_PROOF_FAILS_2_1 := drops "drops --pixel-reset-once" "drops --hresetn-once" fifo
FIX_PIXEL_PROOF_VARIANTS := "drops-values --variant async-clear" "drops --variant one-delay" \
  "drops --variant one-reset-sync" "fifo --variant never-full"

# release 2.2's own copy is built by fix-copy
FIX_PIXEL_PROOF_COPY := $(if $(filter $(FIX)/src,$(FIX_SRC)),fix-copy,$(FIX_SRC)/design.json)

# every run is made, and the unexpected outcomes are listed at the end
.PHONY: fix-pixel-proof
fix-pixel-proof: $(FIX_PIXEL_PROOF_COPY) $(FUNC_SRC)/design.json
	@failed=""; \
	for check in $(FIX_PIXEL_PROOF_CHECKS); do \
	  python3 tests/fix/pixel_reset.py --rtl $(FIX_SRC)/rtl --check $$check || failed="$$failed 2.2/$$check"; \
	done; \
	for run in $(FIX_PIXEL_PROOF_FAILS_2_1); do \
	  python3 tests/fix/pixel_reset.py --rtl $(FUNC_SRC)/rtl --check $$run; \
	  test $$? -eq 1 || failed="$$failed 2.1/$$(echo $$run | tr ' ' '_')"; \
	done; \
	for run in $(FIX_PIXEL_PROOF_VARIANTS); do \
	  python3 tests/fix/pixel_reset.py --rtl $(FIX_SRC)/rtl --check $$run; \
	  test $$? -eq 1 || failed="$$failed 2.2/$$(echo $$run | tr ' ' '_')"; \
	done; \
	test -z "$$failed" || { echo "fix-pixel-proof: unexpected outcome in$$failed"; exit 1; }
