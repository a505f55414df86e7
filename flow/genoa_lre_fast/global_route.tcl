# global route alone, to judge the floorplan: on the placement before the
# tree by default, or on the stage that GLOBAL_ROUTE_STAGE names
source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/flow.tcl
set stage place
if {[info exists ::env(GLOBAL_ROUTE_STAGE)]} {
  set stage $::env(GLOBAL_ROUTE_STAGE)
}
set ::clock_tree_built [expr {$stage ne "place"}]
load_corner_stage $stage
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build_dir/reports
global_route -allow_congestion -verbose
write_guides $build_dir/trial.guide
estimate_parasitics -global_routing
report_corner_timing trial_global
