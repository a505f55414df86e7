# release 2.2: release 2.1's copy with the mends of fix/patches, and the
# release of hresetn timed on hclk in fix/constraints. It is built anew at
# 12.5 ns in release 2.1's outline, pins and pin order by release 3.0's rules
# (synthesis on the updated kit, release 2.0's stage scripts, the last repair
# on the routed database), which take release 2.2's copy, settings and
# constraints in place of release 3.0's
FIX := $(BUILD)_fix
FIX_SRC ?= $(FIX)/src
FIX_LAYOUT := $(FIX)/layout
FIX_MENDS := $(sort $(wildcard fix/patches/*.patch))
FIX_PATCHES := $(FUNC_PATCHES) $(FIX_MENDS)
FIX_FLOW := flow/genoa_lre_fix
FIX_SDC_DIR := fix/constraints
FIX_AS_FAST = FAST=$(FIX) FAST_CUTS="$(FIX_MENDS)" FAST_FLOW=$(FIX_FLOW) FAST_SDC_DIR=$(FIX_SDC_DIR) FAST_PERIOD=12.5
FIX_STAGES := copy synth floorplan place cts route final gds check-floorplan checks clock-report scan-shift xprop paths

.PHONY: fix $(addprefix fix-,$(FIX_STAGES)) fix-handoff fix-early fix-picture fix-congestion signoff-fix

$(addprefix fix-,$(FIX_STAGES)):
	$(MAKE) $(patsubst fix-%,fast-%,$@) $(FIX_AS_FAST)

fix: fix-gds

# the hand-off with release 2.2's constraints
fix-handoff:
	$(MAKE) fast-handoff $(FIX_AS_FAST)

fix-early: fix-place
	signoff run signoff/$(TOP)_fix.toml --early $(FIX_LAYOUT)/place.def --out build/signoff/fix_early

fix-picture: fix-final
	LAYOUT_DIR=$(abspath $(FIX_LAYOUT)) STAGE=final WIDTH=800 QT_QPA_PLATFORM=offscreen openroad -exit $(FIX_FLOW)/picture.tcl
	cp $(FIX_LAYOUT)/pictures/final.png doc/layout_2_2.png

fix-congestion: fix-place scripts/congestion_map.py
	$(MAKE) fast-congestion-map $(FIX_AS_FAST)
	cp $(FIX_LAYOUT)/pictures/congestion.png doc/congestion_2_2.png

include fix/bench.mk fix/pixel_proof.mk fix/bus_proof.mk

signoff-fix: fix fix-checks fix-scan-shift fix-xprop fix-handoff fix-bench fix-pixel-proof fix-bus-proof
	signoff run signoff/$(TOP)_fix.toml $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_fix
