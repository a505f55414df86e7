# release 2.1 proofs of the handshake with rst_n, hresetn and both clocks
# free and the core's reset landing at any time against hclk. Every check
# must hold on 2.1, and each listed one must fail (exit 1, not an error) on
# release 1.2 and on the variants of 2.1
FUNC_SRC ?= $(BUILD)_func/src
FUNC_PROOF_CHECKS := stale core-error access start-up events core-reset ready response seen-unread toggles-flushed
FUNC_PROOF_FAILS_1_2 := stale core-error access start-up events core-reset
FUNC_PROOF_FAILS_CLEARED_HANDSHAKE := stale core-error core-reset ready response
FUNC_PROOF_FAILS_CLEARED_TOGGLES := events
FUNC_PROOF_FAILS_DIRECT_REQUEST := stale
FUNC_PROOF_FAILS_ACK_KEPT := stale
FUNC_PROOF_FAILS_SETTLE_EARLY := seen-unread
FUNC_PROOF_FAILS_EVENTS_EARLY := toggles-flushed

# toggles-kept and request-seen-set fail no check: seen-unread shows that
# request_seen's reset value is never read, and toggles-flushed that nothing
# of the toggles' first stage from the clear reaches the trusted event logic,
# so that neither variant changes an output. seen-unread and toggles-flushed
# rest on lines only 2.1 has, and fail on the variants settle-early and
# events-early

# every run is made, and the unexpected outcomes are listed at the end
.PHONY: func-proof
func-proof: $(FUNC_SRC)/design.json $(METAL_DESIGN)
	@failed=""; \
	for check in $(FUNC_PROOF_CHECKS); do \
	  python3 tests/errata/core_reset.py --rtl $(FUNC_SRC)/rtl --check $$check || failed="$$failed 2.1/$$check"; \
	done; \
	for check in $(FUNC_PROOF_FAILS_1_2); do \
	  python3 tests/errata/core_reset.py --rtl $(METAL_SRC)/rtl --check $$check; \
	  test $$? -eq 1 || failed="$$failed 1.2/$$check"; \
	done; \
	for check in $(FUNC_PROOF_FAILS_CLEARED_HANDSHAKE); do \
	  python3 tests/errata/core_reset.py --rtl $(FUNC_SRC)/rtl --variant cleared-handshake --check $$check; \
	  test $$? -eq 1 || failed="$$failed cleared-handshake/$$check"; \
	done; \
	for check in $(FUNC_PROOF_FAILS_CLEARED_TOGGLES); do \
	  python3 tests/errata/core_reset.py --rtl $(FUNC_SRC)/rtl --variant cleared-toggles --check $$check; \
	  test $$? -eq 1 || failed="$$failed cleared-toggles/$$check"; \
	done; \
	for check in $(FUNC_PROOF_FAILS_DIRECT_REQUEST); do \
	  python3 tests/errata/core_reset.py --rtl $(FUNC_SRC)/rtl --variant direct-request --check $$check; \
	  test $$? -eq 1 || failed="$$failed direct-request/$$check"; \
	done; \
	for check in $(FUNC_PROOF_FAILS_ACK_KEPT); do \
	  python3 tests/errata/core_reset.py --rtl $(FUNC_SRC)/rtl --variant ack-kept --check $$check; \
	  test $$? -eq 1 || failed="$$failed ack-kept/$$check"; \
	done; \
	for check in $(FUNC_PROOF_FAILS_SETTLE_EARLY); do \
	  python3 tests/errata/core_reset.py --rtl $(FUNC_SRC)/rtl --variant settle-early --check $$check; \
	  test $$? -eq 1 || failed="$$failed settle-early/$$check"; \
	done; \
	for check in $(FUNC_PROOF_FAILS_EVENTS_EARLY); do \
	  python3 tests/errata/core_reset.py --rtl $(FUNC_SRC)/rtl --variant events-early --check $$check; \
	  test $$? -eq 1 || failed="$$failed events-early/$$check"; \
	done; \
	test -z "$$failed" || { echo "func-proof: unexpected outcome in$$failed"; exit 1; }
