# release 2.2 proofs of the bus side with the assertion of hresetn resolved
# per flop, as the core's reset is, and hready taken from hreadyout through
# the slave's own data phases. Every check must hold on the mended copy,
# resolved and ideal. The stale check must fail (exit 1, not an error) on
# release 2.1, whose request can rise with the previous request's fields,
# with hready free and as the bus gives it, and on the variant
# fields-always, whose fields change while the request is up. The loads
# check must pass on the mended copy and fail on release 2.1 and on the
# variants that load the pending access or the response on the transfer
# state
FIX_SRC ?= build/genoa_lre_fix/src
FUNC_SRC ?= $(BUILD)_func/src
FIX_BUS_PROOF_CHECKS := stale core-error access start-up events core-reset ready response seen-unread toggles-flushed
FIX_BUS_PROOF_FAILS_2_1 := stale
FIX_BUS_PROOF_FAILS_FIELDS_ALWAYS := stale
FIX_BUS_PROOF_LOADS_FAIL := pending-state response-state

# release 2.2's own copy is built by fix-copy
FIX_BUS_PROOF_COPY := $(if $(filter $(FIX)/src,$(FIX_SRC)),fix-copy,$(FIX_SRC)/design.json)

# every run is made, and the unexpected outcomes are listed at the end
.PHONY: fix-bus-proof
fix-bus-proof: $(FIX_BUS_PROOF_COPY) $(FUNC_SRC)/design.json
	@failed=""; \
	for check in $(FIX_BUS_PROOF_CHECKS); do \
	  python3 tests/errata/core_reset.py --rtl $(FIX_SRC)/rtl --check $$check --hresetn-resolved \
	    || failed="$$failed 2.2-resolved/$$check"; \
	done; \
	for check in $(FIX_BUS_PROOF_CHECKS); do \
	  python3 tests/errata/core_reset.py --rtl $(FIX_SRC)/rtl --check $$check || failed="$$failed 2.2/$$check"; \
	done; \
	for check in $(FIX_BUS_PROOF_FAILS_2_1); do \
	  python3 tests/errata/core_reset.py --rtl $(FUNC_SRC)/rtl --check $$check --hresetn-resolved; \
	  test $$? -eq 1 || failed="$$failed 2.1-resolved/$$check"; \
	  python3 tests/errata/core_reset.py --rtl $(FUNC_SRC)/rtl --check $$check --hresetn-resolved --hready protocol; \
	  test $$? -eq 1 || failed="$$failed 2.1-resolved-protocol/$$check"; \
	done; \
	for check in $(FIX_BUS_PROOF_FAILS_FIELDS_ALWAYS); do \
	  python3 tests/errata/core_reset.py --rtl $(FIX_SRC)/rtl --variant fields-always --check $$check --hresetn-resolved; \
	  test $$? -eq 1 || failed="$$failed fields-always-resolved/$$check"; \
	done; \
	python3 tests/errata/core_reset.py --rtl $(FIX_SRC)/rtl --check loads || failed="$$failed 2.2/loads"; \
	python3 tests/errata/core_reset.py --rtl $(FUNC_SRC)/rtl --check loads; \
	test $$? -eq 1 || failed="$$failed 2.1/loads"; \
	for variant in $(FIX_BUS_PROOF_LOADS_FAIL); do \
	  python3 tests/errata/core_reset.py --rtl $(FIX_SRC)/rtl --variant $$variant --check loads; \
	  test $$? -eq 1 || failed="$$failed $$variant/loads"; \
	done; \
	test -z "$$failed" || { echo "fix-bus-proof: unexpected outcome in$$failed"; exit 1; }
