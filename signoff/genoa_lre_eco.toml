include = ["signoff/genoa_lre.limits.toml", "signoff/genoa_lre.common.toml"]
design = "design.json"
patience = 4

# -D layout=build/genoa_lre/layout times the frozen layout on the updated kit
[vars]
layout = "build/genoa_lre_eco/layout"

# the ECO's layout; the frozen synthesis netlist, so that equivalence proves
# the replacements of the banned cells
[files]
synth = "build/genoa_lre/synth/genoa_lre.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# the updated kit: Liberty with the banned cells marked dont_use, and
# extraction rules with met1 to met3 capacitance at 1.1 times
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

# the ECO starts from the frozen routed layout; ports, pins and the outline stay
[frozen]
start = "build/genoa_lre/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the late kit update changes cells and wires inside the block only; the chip keeps the frozen block's outline and pins"

# area budget of the ECO: upsizing and the replacement cells add 0.5 to 1
# point to the frozen layout's 46% placed
[[goal]]
figure = "utilisation_pct"
max = 47.5

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"
