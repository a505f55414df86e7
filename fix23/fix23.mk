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

.PHONY: fix23 $(addprefix fix23-,$(FIX_STAGES)) fix23-handoff fix23-early fix23-picture fix23-congestion \
  fix23-bench-2-2 fix23-bus-proof signoff-fix23

$(addprefix fix23-,$(FIX_STAGES)):
	$(MAKE) $(patsubst fix23-%,fast-%,$@) $(FIX23_AS_FAST)

fix23: fix23-gds

fix23-handoff:
	$(MAKE) fast-handoff $(FIX23_AS_FAST)

fix23-early: fix23-place
	signoff run signoff/$(TOP)_fix23.toml --early $(FIX23_LAYOUT)/place.def --out build/signoff/fix23_early

fix23-picture: fix23-final
	LAYOUT_DIR=$(abspath $(FIX23_LAYOUT)) STAGE=final WIDTH=800 QT_QPA_PLATFORM=offscreen openroad -exit $(FIX23_FLOW)/picture.tcl
	cp $(FIX23_LAYOUT)/pictures/final.png doc/layout_2_3.png

fix23-congestion: fix23-place scripts/congestion_map.py
	$(MAKE) fast-congestion-map $(FIX23_AS_FAST)
	cp $(FIX23_LAYOUT)/pictures/congestion.png doc/congestion_2_3.png

# release 2.2's bench checks and bus proofs on release 2.3's copy
fix23-bench-2-2: fix23-copy
	$(MAKE) fix-bench FIX_SRC=$(FIX23_SRC)

fix23-bus-proof: fix23-copy
	$(MAKE) fix-bus-proof FIX_SRC=$(FIX23_SRC)

include fix23/bench.mk

signoff-fix23: fix23 fix23-checks fix23-scan-shift fix23-xprop fix23-handoff fix23-bench-2-2 fix23-bench fix23-bus-proof
	signoff run signoff/$(TOP)_fix23.toml $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_fix23
