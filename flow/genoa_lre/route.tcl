source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/flow.tcl
set ::clock_tree_built 1
load_corner_stage cts
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1

# global route
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing route_global

# every port that switches meets a buffer or an inverter; logic that the
# repairs joined straight to a port gets a buffer there, kept from later repair
global_route -start_incremental
set clock_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set bare 1
    }
  }
  if {$bare} {
    set box [$bterm getBBox]
    set x [expr {min(max([microns [$box xMin]], $core_x0), $core_x1)}]
    set y [expr {min(max([microns [$box yMin]], $core_y0), $core_y1)}]
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
      -buffer_name port_buffer_$port_buffers -net_name port_buffer_${port_buffers}_out -location [list $x $y]]
    set_dont_touch $buffer
    incr port_buffers
  }
}
puts "port buffers: $port_buffers"

# repair on global routes
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt
check_placement
estimate_parasitics -global_routing
report_corner_timing route_global_repaired

# antennas: diodes where the global routes break the rule by less than the margin too
repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement
global_connect

# decap where the supply drops most; it has to be in place before the wires
set_pdnsim_net_voltage -net $power_net -voltage 1.60
analyze_power_grid -net $power_net -corner slow
insert_decap -target_cap $decap_target -cells $decap_cells
global_connect
check_placement

# detailed routing starts only on routes that nearly meet timing
estimate_parasitics -global_routing
foreach clock [all_clocks] {
  lassign [scene_slacks [get_name $clock] slow max] setup
  lassign [scene_slacks [get_name $clock] fast min] hold
  if {$setup ne "" && $setup < $route_setup_floor} {
    error [format "%s misses setup by %.3f ns on global routes" [get_name $clock] $setup]
  }
  if {$hold ne "" && $hold < $route_hold_floor} {
    error [format "%s misses hold by %.3f ns on global routes" [get_name $clock] $hold]
  }
}
report_stage route_global

# detailed route
set drc_report $build_dir/reports/route_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer \
  -droute_end_iter $route_iterations -verbose 1
set antennas [check_antennas -report_file $build_dir/reports/route_antennas.rpt]
set violations 0
if {[file exists $drc_report]} {
  set in [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $in]]
  close $in
}
puts "router violations $violations, antenna violations $antennas"
save_stage route

# extracted timing, one rule set for each corner; the database is saved first,
# since extraction drops the router's patches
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
