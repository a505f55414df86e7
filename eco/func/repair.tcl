source [file join [file dirname [info script]] common.tcl]

# the flow's hold estimate reads about 0.04 ns above sign-off, so the changed
# paths are held to 0.09 ns here for 0.05 ns at sign-off
set changed_hold_aim 0.09

# the new nets have no extraction: they are estimated from the placement
load_eco_stage $build_dir/change.odb
estimate_parasitics -placement
read_spefs before
set block [ord::get_db_block]
set start_cells [cell_snapshot]

# slew and capacitance of the new nets: the long rst_n and test_mode
# branches to the bus side, and bus_rst_n
repair_design -slew_margin $slew_margin
set cells [note_changes $start_cells "release 2.1: slew or capacitance of a changed net"]

# setup on the new paths alone: no path of release 2.0 misses, so the repair
# works only on the test_mode branch, which the flow's constraints time from
# the scan budget's input delay
repair_timing -setup -setup_margin 0
set cells [note_changes $cells "release 2.1: setup on a changed path"]

# the repair's buffers take the stage's name
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && ![is_filler $inst]} {
    set reason [dict get $change_reasons $name]
    dict unset change_reasons $name
    set new_name [format "eco21_repair_%d" [incr count]]
    if {![$inst rename $new_name]} {
      error "could not rename $name"
    }
    dict set change_reasons $new_name $reason
  }
}

# hold on the changed paths. The release of bus_rst_n is delayed ahead of the
# bypass, so that one cell serves every cleared flop; another path gets a
# delay cell ahead of its endpoint
set delay_cell sky130_fd_sc_hd__clkdlybuf4s25_2
set bypass [find_instance u_bus_reset.u_bypass]

proc delay_ahead {inst pin name} {
  global block delay_cell change_reasons
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  set cell [odb::dbInst_create $block [cell_master $delay_cell] $name]
  lassign [$inst getLocation] x y
  $cell setLocation $x $y
  $cell setOrient [$inst getOrient]
  $cell setPlacementStatus PLACED
  set link [odb::dbNet_create $block ${name}_net]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $link
  $iterm disconnect
  $iterm connect $link
  dict set change_reasons $name "release 2.1: hold at ff on a changed path"
}

set delays 0
for {set round 0} {$round < 4} {incr round} {
  set low {}
  foreach row [changed_path_slacks] {
    lassign $row name setup - hold endpoint
    if {$hold ne "-" && $hold < $changed_hold_aim && $endpoint ni $low} {
      lappend low $endpoint
    }
  }
  if {$low eq {}} {
    break
  }
  set release 0
  foreach endpoint $low {
    set pin [lindex [split $endpoint /] end]
    set inst [find_instance [string range $endpoint 0 end-[expr {[string length $pin] + 1}]]]
    if {$pin eq "RESET_B" && [[pin_net $inst RESET_B] getName] eq "bus_rst_n"} {
      set release 1
    } else {
      delay_ahead $inst $pin [format "eco21_hold_%d" [incr delays]]
    }
  }
  if {$release} {
    delay_ahead $bypass A0 [format "eco21_hold_%d" [incr delays]]
  }
  puts "hold round $round: [llength $low] endpoints under $changed_hold_aim ns, $delays delay cells"
}

set out [open $report_dir/repair_changed_paths.rpt w]
puts $out [join {net "setup ss" endpoint "hold ff" endpoint} \t]
foreach row [lsort -index 0 [changed_path_slacks]] {
  puts $out [join $row \t]
}
close $out

global_connect
legalise [changed_since $start_cells]
require_no_banned
write_changes repair $start_cells

read_spefs before
write_design_lists repair
report_eco repair "release 2.0 wires extracted, changed nets estimated"
save_stage repair
