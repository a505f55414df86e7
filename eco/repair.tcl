source [file join [file dirname [info script]] .. flow genoa_lre setup.tcl]
source $flow_root/eco/kit.tcl
source $flow_root/flow/lib/flow.tcl
source $flow_root/eco/common.tcl

# clock tree sizing. A resize is judged by the latest arrival plus the mean
# of the latest 300, because many branches end within a few picoseconds of
# each other. Skew stays 0.1 ns under its limit for the new routes
set latency_aim 3.85
set skew_aim [expr {$skew_limit - 0.1}]
set sizing_rounds 40
set sizing_gain 0.002
set sizing_leaves 8
set sizing_tail 300

# hold is repaired to 0.05 ns, not the flow's 0.1 ns, because the ECO times
# on the frozen wires' extraction and not on global routes
set eco_hold_margin 0.05

load_eco_stage $build_dir/replace.odb
read_spefs before
set block [ord::get_db_block]
set start_cells [cell_snapshot]

# sinks as the clock report takes them, flops and SRAM clock pins
set sinks {}
foreach pin [all_registers -clock $tree_clock -edge_triggered -clock_pins] {
  if {![string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_register_clock]} {
        lappend sinks $pin
      }
    }
  }
}

# late rising arrivals at ss as pin and time, latest last
proc sink_arrivals {} {
  global sinks tree_clock
  set head "($tree_clock ^) r "
  set arrivals {}
  foreach pin $sinks {
    with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "no rising edge of $tree_clock at [get_full_name $pin]"
    }
    lappend arrivals [list $pin $late]
  }
  return [lsort -real -index 1 $arrivals]
}

# latest arrival, skew and score
proc tree_figures {} {
  global sizing_tail
  set arrivals [sink_arrivals]
  set latest [lindex $arrivals end 1]
  set tail 0.0
  foreach arrival [lrange $arrivals end-[expr {$sizing_tail - 1}] end] {
    set tail [expr {$tail + [lindex $arrival 1]}]
  }
  return [list $latest [expr {$latest - [lindex $arrivals 0 1]}] [expr {$latest + $tail / $sizing_tail}]]
}

# cells that drive a sink's clock, back to the port through clock gates
proc clock_path_cells {pin} {
  set cells {}
  while {1} {
    set driver ""
    foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $candidate direction] eq "output"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return $cells
    }
    set cell [get_cells -of_objects $driver]
    lappend cells $cell
    set gate [string match *dlclkp* [get_property $cell ref_name]]
    set pin ""
    foreach candidate [get_pins -of_objects $cell] {
      if {[get_property $candidate direction] eq "input" && (!$gate || [get_property $candidate lib_pin_name] eq "CLK")} {
        set pin $candidate
      }
    }
    if {$pin eq ""} {
      return $cells
    }
  }
}

# allowed drives next below and above in the family
proc neighbour_drives {master_name} {
  global banned_cells dont_use_cells
  if {![regexp {^(.*)_(\d+)$} $master_name -> family drive]} {
    return {}
  }
  set sizes {}
  foreach cell [lsort -unique [lmap cell [get_lib_cells -quiet */${family}_*] {get_name $cell}]] {
    if {[regexp {_(\d+)$} $cell -> size] && "${family}_$size" eq $cell && $cell ni $banned_cells && $cell ni $dont_use_cells} {
      lappend sizes $size
    }
  }
  set sizes [lsort -integer -unique $sizes]
  set at [lsearch $sizes $drive]
  set found {}
  foreach index [list [expr {$at - 1}] [expr {$at + 1}]] {
    if {$at >= 0 && $index >= 0 && $index < [llength $sizes]} {
      lappend found ${family}_[lindex $sizes $index]
    }
  }
  return $found
}

# each round keeps the best resize on the clock paths of the latest leaves
set tree_log [open $report_dir/repair_clock_sizing.rpt w]
lassign [tree_figures] latest skew score
puts $tree_log [format "start: insertion delay %.3f ns, skew %.3f ns" $latest $skew]
for {set round 0} {$round < $sizing_rounds && $latest > $latency_aim} {incr round} {
  set candidates {}
  set leaves {}
  foreach arrival [lreverse [sink_arrivals]] {
    set path [clock_path_cells [lindex $arrival 0]]
    if {[lsearch -exact $leaves [lindex $path 0]] >= 0} {
      continue
    }
    lappend leaves [lindex $path 0]
    foreach inst $path {
      if {[lsearch -exact $candidates $inst] < 0} {
        lappend candidates $inst
      }
    }
    if {[llength $leaves] >= $sizing_leaves} {
      break
    }
  }
  set best ""
  set best_score $score
  foreach inst $candidates {
    set master_name [get_property $inst ref_name]
    foreach cell [neighbour_drives $master_name] {
      replace_cell $inst $cell
      lassign [tree_figures] trial_latest trial_skew trial_score
      replace_cell $inst $master_name
      if {$trial_score < $best_score - $sizing_gain && $trial_latest <= $latest && $trial_skew <= $skew_aim} {
        set best [list $inst $master_name $cell $trial_latest $trial_skew]
        set best_score $trial_score
      }
    }
  }
  if {$best eq ""} {
    puts $tree_log "round $round: no move lowers the latest arrivals"
    break
  }
  lassign $best inst master_name cell latest skew
  replace_cell $inst $cell
  set score $best_score
  puts $tree_log [format "round %d: %s %s to %s, insertion delay %.3f ns, skew %.3f ns" \
    $round [get_full_name $inst] $master_name $cell $latest $skew]
}
close $tree_log

set cells [note_changes $start_cells "clock tree sizing"]

# slew, capacitance and fanout, setup at ss, hold at ff
repair_design -slew_margin $slew_margin
set cells [note_changes $cells "slew, capacitance or fanout"]
repair_timing -setup -setup_margin $setup_margin
set cells [note_changes $cells "setup at ss"]
repair_timing -hold -hold_margin $eco_hold_margin
note_changes $cells "hold at ff"

global_connect
legalise [changed_since $start_cells]
require_no_banned
write_changes repair $start_cells

read_spefs before
set out [open $report_dir/repair_clock.rpt w]
lassign [tree_figures] latest skew
puts $out [format "insertion delay %.3f ns, skew %.3f ns at ss; frozen wires extracted, changed nets estimated" $latest $skew]
close $out
write_design_lists repair
report_eco repair "frozen wires extracted, changed nets estimated"
save_stage repair
