include = ["signoff/genoa_lre_fast.limits.toml", "signoff/genoa_lre_fast.common.toml"]
design = "$copy/design.json"
patience = 4

# release 3.0: release 2.1's function with the core clock at 10.0 ns, built
# anew from synthesis on the updated kit in release 2.1's outline. The RTL and
# bench are release 2.1's copy with release 3.0's cuts; the copy's design
# description gives clk at 10.0 ns. build names the build folder, so that a
# trial's layout can be judged by the same settings
[vars]
build = "build/genoa_lre_fast"
copy = "build/genoa_lre_fast/src"

[files]
synth = "$build/synth/genoa_lre.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

[[corner]]
name = "ss_100C_1v60"
lib = "build/kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
rcx = "build/kit/rcx/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
lib = "build/kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
rcx = "build/kit/rcx/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
lib = "build/kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib"
rcx = "build/kit/rcx/rules.openrcx.sky130A.min.calibre"

[frozen]
start = "build/genoa_lre_compact/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0 is placed and routed anew from synthesis, so its cells and wires are its own; the chip takes it in release 2.1's place, so the ports, pin shapes and places, the order of the pins along each edge and the outline stay release 2.1's, which are release 2.0's and are taken from release 2.0's layout"
