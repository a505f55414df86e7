include = ["signoff/genoa_lre_compact.limits.toml", "signoff/genoa_lre_fix.common.toml",
           "signoff/genoa_lre_fix.pointers.toml"]
design = "$copy/design.json"
patience = 4

# release 2.2: release 2.1 with its mends to the map lock, the pixel drop
# count, the bus request under hresetn and the verify lane's assertion, and
# the release of hresetn timed on hclk, built anew from synthesis on the
# updated kit in release 2.1's outline. build names the build folder, so that
# a trial's layout can be judged by the same settings
[vars]
build = "build/genoa_lre_fix"
copy = "build/genoa_lre_fix/src"

[files]
synth = "$build/synth/genoa_lre.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

[frozen]
start = "build/genoa_lre_compact/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.2 is placed and routed anew from synthesis, so its cells and wires are its own; the chip takes it in release 2.1's place, so the ports, pin shapes and places, the order of the pins along each edge and the outline stay release 2.1's, which are release 2.0's and are taken from release 2.0's layout"
