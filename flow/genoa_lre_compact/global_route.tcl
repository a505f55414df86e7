# global route alone on the tree's database, to judge a floorplan: the route
# guides for the congestion map and the overflow report
source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/flow.tcl
set ::clock_tree_built 1
load_corner_stage cts
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build_dir/reports
global_route -allow_congestion -verbose
write_guides $build_dir/trial.guide
estimate_parasitics -global_routing
report_corner_timing trial_global
