include = ["signoff/genoa_lre.limits.toml", "signoff/genoa_lre.common.toml"]
design = "$copy/design.json"
patience = 4

# the patched copy; the errata bench check runs the same bench on a copy with
# the testbench patch alone (-D copy=...), where it must fail
[vars]
copy = "build/genoa_lre_metal/src"

# release 1.2: two errata fixed in metal on the routed release 1.1 layout. The
# patched copy's RTL and bench, and its resynthesised netlist
[files]
synth = "build/genoa_lre_metal/synth/genoa_lre.v"
def = "build/genoa_lre_metal/layout/final.def"
gds = "build/genoa_lre_metal/layout/final.gds"

# the updated kit, as in releases 1.0 and 1.1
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
start = "build/genoa_lre_spares/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["li1", "via4", "met5"]
except = ["eco12_*", "spare_g*_tie_*", "net13841", "net1451", "net1453", "net936", "net939", "u_ahb_slave._001_", "u_ahb_slave._059_", "u_matcher._1007_"]
reason = "release 1.2 changes only mcon, met1, via, met2, via2, met3, via3 and met4 with their fill: spare cells of release 1.1 are joined to the patch nets and reset pins moved to spare ties, with no cell added, removed, moved or resized. li1, via4, met5 and the met5 fill stay as released. The excepted nets are those that the change reconnects (the patch nets eco12_*, the spare ties, and the release 1.1 nets that gain or lose a pin, as the map stage's connection table and the route stage's list of changed nets give them): each new or moved li1-to-met1 via at their cell pins holds an li1 square that lies inside the cell's li1 pin, which this item counts as an li1 change, while the li1 mask is unchanged (the base-layer region compare of the specification's section on release 1.2 finds an empty XOR on li1)"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
