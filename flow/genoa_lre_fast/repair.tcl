# release 3.0: the last repair, an ECO on the routed database. The route
# stage's timing repair remaps and sizes gates after its slew repair, and on
# the extracted routes of the first trial at 10.0 ns that left 16 pins over
# the 0.5 ns slew limit at the slow corner (up to 0.60 ns, an and3_1 that
# drives an xnor2_4 of the verify lanes). Here the slew, capacitance and hold
# are repaired on that extraction, only the new and resized cells move, and only
# the nets whose pins changed are routed again
source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/flow.tcl
source $flow_root/eco/common.tcl
if {![info exists ::env(ROUTED_DIR)]} {
  error "ROUTED_DIR names no routed layout"
}
set routed_dir [file normalize $::env(ROUTED_DIR)]
load_eco_stage $routed_dir/route.odb
foreach scene {slow fast} {
  read_spef -corner $scene $routed_dir/route_$scene.spef
}
set block [ord::get_db_block]
set start_cells [cell_snapshot]
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] [net_pins $net]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/repair_limits_before.rpt

repair_design -slew_margin $slew_margin
set cells [note_changes $start_cells "slew or capacitance on the extracted routes"]
repair_timing -hold -hold_margin $routed_hold_margin
set cells [note_changes $cells "hold at the fast corner on the extracted routes"]

# hold repair may size a driver down below what its net's slew needs
if {[info exists slew_after_hold] && $slew_after_hold} {
  repair_design -slew_margin $slew_margin
  note_changes $cells "slew or capacitance after the hold repair"
}
set changed [changed_since $start_cells]
puts "repair: [dict size $changed] cells added or resized"
legalise $changed
set before_antennas [cell_snapshot]

# nets whose pins changed or sit on a new, resized or moved cell
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set touched [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach name [dict keys $changed] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/repair_congestion.rpt
puts "repair: [dict size $touched] nets routed again"

set drc_report $report_dir/route_drc.rpt
set route_options [list -output_drc $drc_report \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer \
  -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_options
set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]
for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  check_placement
  global_connect
  detailed_route {*}$route_options
  set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]
}
note_changes $before_antennas "antenna diodes on the rerouted nets"
set violations 0
if {[file exists $drc_report]} {
  set in [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $in]]
  close $in
}
puts "router violations $violations, antenna violations $antennas"
check_placement
global_connect
write_changes repair $start_cells
save_stage route

# extracted timing, one rule set for each corner, after the database is saved
foreach {scene rules} [list slow $slow_rc_rules fast $fast_rc_rules] {
  define_process_corner -ext_model_index 0 $scene
  extract_parasitics -ext_model_file $rules
  write_spef $build_dir/route_$scene.spef
}
foreach scene {slow fast} {
  read_spef -corner $scene $build_dir/route_$scene.spef
}
report_stage route
report_corner_timing route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/route_limits.rpt
if {$violations > 0 || $antennas > 0} {
  error "detailed route leaves $violations router violations and $antennas antenna violations"
}
