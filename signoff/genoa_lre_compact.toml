include = ["signoff/genoa_lre_compact.limits.toml", "signoff/genoa_lre.common.toml"]
design = "$copy/design.json"
patience = 4

# release 2.0: release 1.2's function in a 2:1 outline, built anew from
# synthesis on the updated kit. The RTL and bench are release 1.2's copy
[vars]
copy = "build/genoa_lre_metal/src"

[files]
synth = "build/genoa_lre_compact/synth/genoa_lre.v"
def = "build/genoa_lre_compact/layout/final.def"
gds = "build/genoa_lre_compact/layout/final.gds"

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
start = "build/genoa_lre_metal/layout/final.def"
keep = ["ports", "pin_order"]
reason = "release 2.0 is a new layout in a smaller outline, so cells, wires, pin places and the outline are its own; the chip connects it as it does release 1.2, so its ports and the order of its pins along each edge stay those of release 1.2"
