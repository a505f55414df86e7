# release 3.0: the paths of a layout below an aim, by path group and unit, on
# the final layout's extraction (setup at the slow corner, hold at the fast
# one) or, with PATHS_STAGE set to place or cts, on the placement's estimate.
# Each endpoint counts once, under the unit that holds it
source [file join [file dirname [info script]] .. flow genoa_lre_fast setup.tcl]
source $flow_root/flow/lib/flow.tcl
set stage final
if {[info exists ::env(PATHS_STAGE)]} {
  set stage $::env(PATHS_STAGE)
}
set setup_aim 0.2
if {[info exists ::env(PATHS_SETUP_AIM)]} {
  set setup_aim $::env(PATHS_SETUP_AIM)
}
set hold_aim 0.05
set listed 12
set ::clock_tree_built [expr {$stage ne "place"}]
load_corner_stage $stage
if {$stage eq "final"} {
  foreach scene {slow fast} {
    read_spef -corner $scene $build_dir/final_$scene.spef
  }
} else {
  estimate_parasitics -placement
}

proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[^./]+)[./](u_[^./]+|lanes\[[0-9]+\])} $name -> top sub]} {
    return $top.$sub
  }
  if {[regexp {^(u_[^./]+)} $name -> top]} {
    return $top
  }
  return ports
}

set out [open $build_dir/reports/paths_$stage.rpt w]
puts $out "paths below the aim on $stage of [file tail $build_dir]: setup at slow under $setup_aim ns, hold at fast under $hold_aim ns"
set groups [lmap clock [all_clocks] {get_name $clock}]
lappend groups asynchronous {path delay}
foreach {scene delay check aim} [list slow max setup $setup_aim fast min hold $hold_aim] {
  foreach group $groups {
    set units [dict create]
    set worst {}
    foreach end [find_timing_paths -scene $scene -path_delay $delay -path_group [list $group] \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max $aim -sort_by_slack] {
      set slack [get_property $end slack]
      set unit [unit_of [get_property $end endpoint]]
      dict lappend units $unit $slack
      if {[llength $worst] < $listed} {
        lappend worst [format "  %8.3f  %s -> %s" $slack \
          [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      }
    }
    set name [string map {" " _} $group]
    if {![dict size $units]} {
      puts $out [format "%-6s %-14s none under the aim" $check $name]
      continue
    }
    foreach unit [lsort [dict keys $units]] {
      set slacks [lsort -real [dict get $units $unit]]
      set failing [llength [lmap slack $slacks {if {$slack < 0} {set slack} else continue}]]
      puts $out [format "%-6s %-14s %-32s %5d under the aim, %5d failing, worst %8.3f" \
        $check $name $unit [llength $slacks] $failing [lindex $slacks 0]]
    }
    puts $out [join $worst \n]
  }
}
close $out
set in [open $build_dir/reports/paths_$stage.rpt]
puts [read $in]
close $in
