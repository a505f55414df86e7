source [file join [file dirname [info script]] .. .. flow genoa_lre setup.tcl]
source $flow_root/eco/kit.tcl
source $flow_root/flow/lib/flow.tcl
source $flow_root/eco/common.tcl
source $flow_root/eco/metal/common.tcl

# an antenna on a patch net is mended by a spare diode of a nearby group,
# joined by metal, and a new route of that net; no diode is added
set diode_reach 135.0
set rounds 3

load_eco_stage $build_dir/route.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set report $report_dir/antenna_repairs.txt
set out [open $report w]
puts $out [join {net diode distance_um} \t]

proc antenna_nets {path} {
  set nets {}
  set in [open $path]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*Net:?\s+(\S+)} $line -> name]} {
      lappend nets $name
    }
  }
  close $in
  return [lsort -unique $nets]
}

set antennas [check_antennas -report_file $report_dir/antenna_check.rpt]
set repairs 0
for {set round 0} {$antennas > 0 && $round < $rounds} {incr round} {
  set nets [antenna_nets $report_dir/antenna_check.rpt]
  if {$nets eq {}} {
    error "check_antennas counts $antennas violations, but its report names no net"
  }
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    set box [$net getTermBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
      if {![string match spare_g*_diode_2_* [$inst getName]]} {
        continue
      }
      set pin [$inst findITerm DIODE]
      if {![string match spare_g*_tie_lo [[$pin getNet] getName]]} {
        continue
      }
      lassign [$inst getLocation] inst_x inst_y
      set distance [microns [expr {abs($inst_x - $x) + abs($inst_y - $y)}]]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq "" || $best_distance > $diode_reach} {
      error "antenna on $name: no free spare diode within $diode_reach um"
    }
    $best setDoNotTouch 0
    [$best findITerm DIODE] disconnect
    [$best findITerm DIODE] connect $net
    $best setDoNotTouch 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $out [join [list $name [$best getName] [format %.1f $best_distance]] \t]
    incr repairs
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/antenna_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer \
    -droute_end_iter $route_iterations -verbose 1
  set antennas [check_antennas -report_file $report_dir/antenna_check.rpt]
}
close $out
puts "antenna repairs by spare diode: $repairs, antenna violations left: $antennas"
save_stage antenna
if {$antennas > 0} {
  error "$antennas antenna violations remain"
}
