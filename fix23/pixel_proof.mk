# release 2.3 proofs of the pixel FIFO with both reset pins and every flop of
# the FIFO and the synchronisers free at power-up: the core takes only words
# written since their entry was last passed and since its own last reset, no
# write lands on a word that the core can still take, and from the core's
# first take the pointers stay in range. Each assertion is proved by a run of
# its own. Release 2.3 must also pass release 2.2's FIFO check, with both
# pins low at power-up, and the drop count's check as release 2.2 does.
# Release 2.2 must fail the free start (exit 1, not an error), and so must
# each variant of release 2.3
FIX23_SRC ?= build/genoa_lre_fix23/src
FIX_SRC ?= build/genoa_lre_fix/src
FIX23_PIXEL_PROOF_JOBS ?= 4

# the free start's proofs take up to about an hour each, and their run time
# varies from run to run, so each is given two
FIX23_PIXEL_PROOF_FREE := --check fifo --free-start --timeout 7200
FIX23_PIXEL_PROOF_SCORR := --engine 'abc dc2; scorr; pdr'
FIX23_PIXEL_PROOF_SCORR_ONE := --engine 'abc dc2; scorr; pdr -l'

# expected exit code, RTL folder and arguments of each run, longest first
FIX23_PIXEL_PROOF_RUNS := \
  "0 $(FIX23_SRC)/rtl $(FIX23_PIXEL_PROOF_FREE) --reduced --only taken_pending $(FIX23_PIXEL_PROOF_SCORR_ONE)" \
  "0 $(FIX23_SRC)/rtl $(FIX23_PIXEL_PROOF_FREE) --only not_overwritten $(FIX23_PIXEL_PROOF_SCORR)" \
  "0 $(FIX23_SRC)/rtl $(FIX23_PIXEL_PROOF_FREE) --only passed_written $(FIX23_PIXEL_PROOF_SCORR)" \
  "0 $(FIX23_SRC)/rtl --check fifo" \
  "0 $(FIX23_SRC)/rtl $(FIX23_PIXEL_PROOF_FREE) --only written_within" \
  "0 $(FIX23_SRC)/rtl $(FIX23_PIXEL_PROOF_FREE) --only u_pixel_fifo.entry_decoded" \
  "0 $(FIX23_SRC)/rtl --check drops" \
  "1 $(FIX_SRC)/rtl $(FIX23_PIXEL_PROOF_FREE)" \
  "1 $(FIX_SRC)/rtl $(FIX23_PIXEL_PROOF_FREE) --only taken_pending" \
  "1 $(FIX23_SRC)/rtl $(FIX23_PIXEL_PROOF_FREE) --variant never-full" \
  "1 $(FIX23_SRC)/rtl $(FIX23_PIXEL_PROOF_FREE) --variant undrained" \
  "1 $(FIX23_SRC)/rtl --check drops-values --variant async-clear" \
  "1 $(FIX23_SRC)/rtl --check drops --variant one-delay" \
  "1 $(FIX23_SRC)/rtl --check drops --variant one-reset-sync"

# each release's own copy is built by its copy target
FIX23_PIXEL_PROOF_COPY := $(if $(filter $(FIX23)/src,$(FIX23_SRC)),fix23-copy,$(FIX23_SRC)/design.json)
FIX23_PIXEL_PROOF_COPY += $(if $(filter $(FIX)/src,$(FIX_SRC)),fix-copy,$(FIX_SRC)/design.json)

# every run is made, up to FIX23_PIXEL_PROOF_JOBS at a time, and the
# unexpected outcomes are listed at the end
.PHONY: fix23-pixel-proof
fix23-pixel-proof: $(FIX23_PIXEL_PROOF_COPY)
	@unexpected=$$(mktemp); \
	printf '%s\n' $(FIX23_PIXEL_PROOF_RUNS) | xargs -P $(FIX23_PIXEL_PROOF_JOBS) -L 1 sh -c \
	  'python3 tests/fix/pixel_reset.py --rtl "$$@"; test $$? -eq $$0 || echo "exit $$0 expected: $$*" >> '"$$unexpected"; \
	if test -s $$unexpected; then \
	  echo "fix23-pixel-proof: unexpected outcome in:"; sed 's/^/  /' $$unexpected; rm -f $$unexpected; exit 1; \
	fi; \
	rm -f $$unexpected
