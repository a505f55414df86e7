include = ["signoff/genoa_lre_compact.limits.toml", "signoff/genoa_lre_fix.common.toml",
           "signoff/genoa_lre_fix23.pointers.toml"]
design = "$copy/design.json"
patience = 4

# release 2.3: release 2.2 with the FIFO pointers held as Gray counts alone,
# built anew from synthesis on the updated kit in release 2.1's outline, with
# release 2.2's constraints and settings
[vars]
build = "build/genoa_lre_fix23"
copy = "build/genoa_lre_fix23/src"

[files]
synth = "$build/synth/genoa_lre.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

[frozen]
start = "build/genoa_lre_compact/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.3 is placed and routed anew from synthesis, so its cells and wires are its own; the chip takes it in release 2.2's place, so the ports, pin shapes and places, the order of the pins along each edge and the outline stay release 2.2's, which are release 2.0's and are taken from release 2.0's layout"
