set block [ord::get_db_block]
set mix [read_spare_mix $spare_mix_file]

# the plan reads legal places: global placement leaves cells over the macros
detailed_placement
write_def $build_dir/place_legal.def
# the channels get groups along their length, since the repairs after this
# stage add cells there that the plan can't see
exec python3 $flow_root/scripts/spare_plan.py --def $build_dir/place_legal.def --out $spare_plan_file --upright-channels
set groups [read_spare_plan $spare_plan_file]

# free-running sinks: flops clocked straight from the clock port's net, with
# no clock gate between
set clock_net [[$block findBTerm $tree_clock] getNet]
set free_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[regexp {__s?e?df} [[$inst getMaster] getName]]} {
    lappend free_sinks [$inst getName] {*}[centre $inst]
  }
}
if {[llength $free_sinks] / 3 < [llength $groups] / 4} {
  error "[expr {[llength $free_sinks] / 3}] free-running sinks of $tree_clock for [expr {[llength $groups] / 4}] flop pairs"
}

# each flop pair stands beside the free-running sink nearest its group, one
# pair to a sink, so that it joins that sink's leaf cluster and adds no leaf.
# Groups farthest from a sink choose first
set choices {}
foreach {group x y region} $groups {
  set nearest {}
  foreach {name sink_x sink_y} $free_sinks {
    lappend nearest [list $name [expr {hypot($sink_x - $x, $sink_y - $y)}] $sink_x $sink_y]
  }
  set nearest [lsort -real -index 1 $nearest]
  lappend choices [list $group [lindex $nearest 0 1] [lrange $nearest 0 63]]
}
set flop_places [dict create]
set taken [dict create]
foreach choice [lsort -real -decreasing -index 1 $choices] {
  lassign $choice group - nearest
  set place ""
  foreach candidate $nearest {
    if {![dict exists $taken [lindex $candidate 0]]} {
      set place $candidate
      break
    }
  }
  if {$place eq ""} {
    error "spare group $group: its 64 nearest free-running sinks are taken"
  }
  dict set taken [lindex $place 0] $group
  dict set flop_places $group $place
}

# groups: the logic cells with their tie cell at the planned point, the flop
# pair with a tie cell of its own beside its sink
set spares {}
set spare_nets {}
foreach {group x y region} $groups {
  set prefix spare_g$group
  lassign [tie_cell ${prefix}_tie] tie low high
  lassign [tie_cell ${prefix}_flop_tie] flop_tie flop_low flop_high
  lappend spare_nets $low $high $flop_low $flop_high
  set members [list $tie]
  set flops [list $flop_tie]
  foreach {cell count} $mix {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] sky130_fd_sc_hd__$cell] ${prefix}_${cell}_$index]
      if {[string match sdf* $cell]} {
        tie_inputs $inst $flop_low $flop_high
        [$inst findITerm CLK] connect $clock_net
        lappend flops $inst
      } else {
        tie_inputs $inst $low $high
        lappend members $inst
      }
    }
  }
  place_block $members $x $y 4
  lassign [dict get $flop_places $group] - - sink_x sink_y
  place_block $flops $sink_x [expr {$sink_y + $row_height}] 1
  lappend spares {*}$members {*}$flops
}

# the flops stay free of dont_touch, since the tree moves every sink to its
# own net; their tie net keeps them out of the tie repair
foreach inst $spares {
  if {![string match *sdf* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
set distances [lsort -real [lmap {group place} $flop_places {lindex $place 1}]]
puts [format "spares: %d groups, %d cells with their tie cells, %d free-running sinks; group point to its flop pair's sink: median %.1f um, largest %.1f um" \
  [expr {[llength $groups] / 4}] [llength $spares] [expr {[llength $free_sinks] / 3}] \
  [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]
