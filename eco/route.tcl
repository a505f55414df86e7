source [file join [file dirname [info script]] .. flow genoa_lre setup.tcl]
source $flow_root/eco/kit.tcl
source $flow_root/flow/lib/flow.tcl
source $flow_root/eco/common.tcl

set antenna_rounds 3

# the spare stage of release 1.1 routes from its own database
set route_start repair
if {[info exists ::env(ECO_ROUTE_START)]} {
  set route_start $::env(ECO_ROUTE_START)
}
load_eco_stage $build_dir/$route_start.odb
set block [ord::get_db_block]
set start_cells [cell_snapshot]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# metal fill comes back in the final stage
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

# touched nets, whose pins differ from the frozen layout's or sit on a cell
# that is new, resized or moved
set before_nets [dict create]
set in [open $report_dir/before_nets.txt]
while {[gets $in line] >= 0} {
  dict set before_nets [lindex $line 0] [lindex $line 1]
}
close $in
set before_cells [read_cell_list before]
set touched [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  if {[dict exists $before_cells $name] && [lrange [dict get $before_cells $name] 0 3] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

# incremental global route without the touched nets' old wires
global_route -start_incremental
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental -congestion_report_file $report_dir/route_congestion.rpt
puts "touched nets [dict size $touched], old wires removed from $destroyed"

# detailed route, then antennas and another route while any remain
set drc_report $report_dir/route_drc.rpt
set route_options [list -output_drc $drc_report \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer \
  -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_options
set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]
for {set round 0} {$antennas > 0 && $round < $antenna_rounds} {incr round} {
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  check_placement
  global_connect
  detailed_route {*}$route_options
  set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]
}
set violations 0
if {[file exists $drc_report]} {
  set in [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $in]]
  close $in
}
puts "router violations $violations, antenna violations $antennas"
check_placement
note_changes $start_cells "antenna repair"
write_changes route $start_cells
write_design_lists route
save_stage route

# saved ahead of extraction, which drops the router's patches
extract_corners route
report_eco route "extracted, updated rules"
if {$violations > 0 || $antennas > 0} {
  error "detailed route leaves $violations router violations and $antennas antenna violations"
}
