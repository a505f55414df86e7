source [file join [file dirname [info script]] .. .. flow genoa_lre setup.tcl]
source $flow_root/eco/kit.tcl
source $flow_root/flow/lib/flow.tcl
source $flow_root/eco/common.tcl
source $flow_root/eco/metal/common.tcl

# incremental route of the changed nets alone: no buffering, resizing, diode
# or filler change
load_eco_stage $build_dir/connect.odb
set block [ord::get_db_block]
set start_cells [cell_snapshot]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# met1 to met4 fill comes back in the final stage; met5 fill stays
set removed 0
foreach fill [$block getFills] {
  if {[routing_fill $fill]} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
puts "fill shapes removed from met1 to met4: $removed, left on met5: [llength [$block getFills]]"

set changed [changed_nets]
global_route -start_incremental
set destroyed 0
set out [open $report_dir/route_changed_nets.txt w]
dict for {name net} $changed {
  puts $out $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
close $out
global_route -end_incremental -congestion_report_file $report_dir/route_congestion.rpt
puts "changed nets [dict size $changed], old wires removed from $destroyed"

set drc_report $report_dir/route_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer \
  -droute_end_iter $route_iterations -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set in [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $in]]
  close $in
}
set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]
puts "router violations $violations, antenna violations $antennas"
if {[cell_snapshot] ne $start_cells} {
  error "the route stage changed cells"
}
save_stage route
if {$violations > 0} {
  error "detailed route leaves $violations router violations"
}
