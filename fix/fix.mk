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

# the stage, hand-off, early sign-off, picture and congestion rules of a
# release built by release 3.0's rules:
#   $(call mended_rules,PREFIX,BUILD,FLOW,RULES,PICTURE)
# RULES are the overrides that point release 3.0's rules at the release
define mended_rules
.PHONY: $(1) $(addprefix $(1)-,$(FIX_STAGES)) $(1)-handoff $(1)-early $(1)-picture $(1)-congestion

$(addprefix $(1)-,$(FIX_STAGES)):
	$$(MAKE) $$(patsubst $(1)-%,fast-%,$$@) $(4)

$(1): $(1)-gds

$(1)-handoff:
	$$(MAKE) fast-handoff $(4)

$(1)-early: $(1)-place
	signoff run signoff/$$(TOP)_$(1).toml --early $(2)/layout/place.def --out build/signoff/$(1)_early

$(1)-picture: $(1)-final
	LAYOUT_DIR=$$(abspath $(2)/layout) STAGE=final WIDTH=800 QT_QPA_PLATFORM=offscreen openroad -exit $(3)/picture.tcl
	cp $(2)/layout/pictures/final.png doc/layout_$(5).png

$(1)-congestion: $(1)-place scripts/congestion_map.py
	$$(MAKE) fast-congestion-map $(4)
	cp $(2)/layout/pictures/congestion.png doc/congestion_$(5).png
endef

$(eval $(call mended_rules,fix,$(FIX),$(FIX_FLOW),$(FIX_AS_FAST),2_2))

include fix/bench.mk fix/pixel_proof.mk fix/bus_proof.mk

signoff-fix: fix fix-checks fix-scan-shift fix-xprop fix-handoff fix-bench fix-pixel-proof fix-bus-proof
	signoff run signoff/$(TOP)_fix.toml $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_fix
