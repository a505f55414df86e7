include = ["signoff/genoa_lre_compact.limits.toml", "signoff/genoa_lre.common.toml"]
design = "$copy/design.json"
patience = 4

# release 2.1: release 2.0's routed layout with the bus-to-core handshake
# cleared by the core's reset, put in by a functional ECO on all layers. The
# RTL and bench are release 1.2's copy with release 2.1's patches
[vars]
copy = "build/genoa_lre_func/src"

[files]
synth = "build/genoa_lre_func/synth/genoa_lre.v"
def = "build/genoa_lre_func/layout/final.def"
gds = "build/genoa_lre_func/layout/final.gds"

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
