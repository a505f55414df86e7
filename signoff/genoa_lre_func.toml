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

[frozen]
start = "build/genoa_lre_compact/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_ahb_slave.access_request$_DFF_P_", "u_ahb_slave.u_acknowledge_sync.stage1$_DFF_P_", "u_ahb_slave.u_core_up_sync.stage1$_DFF_P_", "u_register_file.u_event_sync.stage1[0]$_DFF_P_", "u_register_file.u_event_sync.stage1[1]$_DFF_P_", "u_register_file.u_event_sync.stage1[2]$_DFF_P_"]
reason = "release 2.1 changes the bus side's handshake registers on release 2.0's routed layout: the six flops that the core's reset now clears (the request and the first stages of the acknowledge, core_up and event-toggle synchronisers) are replaced by resettable scan flops of the same drive under release 2.1's register names, at or next to their sites; every other cell of release 2.0 keeps its place, and the ports, pin shapes, pin order and outline stay release 2.0's"

# the fix's list bounds the change: 35 cells added (the six replaced flops,
# the transfer state's view of the request, the reset synchroniser with its
# tie and bypass, two source buffers for rst_n and test_mode and 22 buffers
# on their long branches and bus_rst_n),
# the six replaced flops removed, no start cell moved, and the changed nets
# with the neighbours that the router takes up
[[goal]]
figure = "cells_added"
max = 35

[[goal]]
figure = "cells_removed"
max = 6

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200
