# release 2.3: release 2.2's copy with the mends of fix23/patches, built anew
# at 12.5 ns in release 2.1's outline, pins and pin order by the same rules
# as release 2.2 (synthesis on the updated kit, release 2.0's stage scripts,
# the last repair on the routed database), with release 2.2's constraints and
# settings
FIX23 := $(BUILD)_fix23
FIX23_SRC ?= $(FIX23)/src
FIX23_LAYOUT := $(FIX23)/layout
FIX23_MENDS := $(sort $(wildcard fix23/patches/*.patch))
FIX23_PATCHES := $(FIX_PATCHES) $(FIX23_MENDS)
FIX23_FLOW := flow/genoa_lre_fix23
FIX23_AS_FAST = FAST=$(FIX23) FAST_CUTS="$(FIX_MENDS) $(FIX23_MENDS)" FAST_FLOW=$(FIX23_FLOW) \
  FAST_SDC_DIR=$(FIX_SDC_DIR) FAST_PERIOD=12.5

$(eval $(call mended_rules,fix23,$(FIX23),$(FIX23_FLOW),$(FIX23_AS_FAST),2_3))

.PHONY: fix23-bench-2-2 fix23-bus-proof signoff-fix23

# release 2.2's bench checks and bus proofs on release 2.3's copy
fix23-bench-2-2: fix23-copy
	$(MAKE) fix-bench FIX_SRC=$(FIX23_SRC)

fix23-bus-proof: fix23-copy
	$(MAKE) fix-bus-proof FIX_SRC=$(FIX23_SRC)

include fix23/bench.mk fix23/pixel_proof.mk

signoff-fix23: fix23 fix23-checks fix23-scan-shift fix23-xprop fix23-handoff fix23-bench-2-2 fix23-bench fix23-bus-proof
	signoff run signoff/$(TOP)_fix23.toml $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_fix23
