include = ["signoff/genoa_lre.limits.toml", "signoff/genoa_lre.common.toml"]
design = "design.json"
patience = 4

# release 1.1: spare cells added to the routed release 1.0 layout. The frozen
# synthesis netlist stays the reference, since the spares drive nothing
[files]
synth = "build/genoa_lre/synth/genoa_lre.v"
def = "build/genoa_lre_spares/layout/final.def"
gds = "build/genoa_lre_spares/layout/final.gds"

# the updated kit, as in release 1.0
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
start = "build/genoa_lre_eco/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 adds only spare groups (spare_* cells and their tie cells) in free sites of release 1.0, with every start cell locked; ports, pins, the outline and the place of every release 1.0 cell stay, so the chip sees the same block. Added cells are no placement change, so no except entry is needed"

# spare area: about 120 groups of 18 cells add about half a point to the 46.4%
# of release 1.0
[[goal]]
figure = "utilisation_pct"
max = 47.5

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
