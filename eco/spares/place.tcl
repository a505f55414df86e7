source [file join [file dirname [info script]] .. .. flow genoa_lre setup.tcl]
source $flow_root/eco/kit.tcl
source $flow_root/flow/lib/flow.tcl
source $flow_root/eco/common.tcl
source $flow_root/eco/spares/groups.tcl

# a group's cells start as a block of four rows at the planned point; the
# legaliser then finds free sites for them among the locked cells
set group_rows 4
set legalise_displacement 60
set cell_prefix sky130_fd_sc_hd__

load_eco_stage $build_dir/before.odb
set block [ord::get_db_block]
set start_cells [cell_snapshot]

# mix and plan
set mix [read_spare_mix $flow_root/eco/spares/mix.txt]
set groups [read_spare_plan $::env(SPARE_PLAN)]

# fill cells give their sites back; the final stage fills again
set fills 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells} {
    odb::dbInst_destroy $inst
    incr fills
  }
}
puts "removed $fills fill cells"

set checked [dict create]
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![regexp {__s?e?df} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $checked $name]} {
    dict set checked $name [core_leaf $net]
  }
  if {[dict get $checked $name]} {
    dict lappend leaves $name {*}[centre $inst]
  }
}

# the flop pair of each group stands beside a sink of the nearest free-running
# leaf, one pair to a leaf, because most core flops sit behind clock gates and
# the free-running leaves lie a median 470 um from a group. Groups farthest
# from a leaf choose first
set choices {}
foreach {group x y region} $groups {
  set nearest {}
  dict for {name points} $leaves {
    set best ""
    foreach {sink_x sink_y} $points {
      set distance [expr {hypot($sink_x - $x, $sink_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $sink_x $sink_y]
      }
    }
    lappend nearest [list $name {*}$best]
  }
  set nearest [lsort -real -index 1 $nearest]
  lappend choices [list $group [lindex $nearest 0 1] $nearest]
}
if {[dict size $leaves] < [llength $choices]} {
  error "[dict size $leaves] free-running leaf nets of $tree_clock for [llength $choices] flop pairs"
}
set flop_places [dict create]
set taken [dict create]
foreach choice [lsort -real -decreasing -index 1 $choices] {
  lassign $choice group - nearest
  foreach candidate $nearest {
    if {![dict exists $taken [lindex $candidate 0]]} {
      break
    }
  }
  lassign $candidate name distance sink_x sink_y
  dict set taken $name $group
  dict set flop_places $group [list $name $sink_x $sink_y $distance]
}

# groups: the logic cells with their tie cell at the planned point, the flop
# pair with a tie cell of its own beside its leaf
set spares {}
set spare_flops {}
foreach {group x y region} $groups {
  set prefix spare_g$group
  lassign [tie_cell ${prefix}_tie] tie low high
  lassign [tie_cell ${prefix}_flop_tie] flop_tie flop_low flop_high
  set members [list $tie]
  set flops [list $flop_tie]
  foreach {cell count} $mix {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] $cell_prefix$cell] ${prefix}_${cell}_$index]
      if {[string match sdf* $cell]} {
        tie_inputs $inst $flop_low $flop_high
        lappend flops $inst
        lappend spare_flops $inst $group
      } else {
        tie_inputs $inst $low $high
        lappend members $inst
      }
    }
  }
  place_block $members $x $y $group_rows
  lassign [dict get $flop_places $group] - sink_x sink_y
  place_block $flops $sink_x [expr {$sink_y + 2.72}] 1
  lappend spares {*}$members {*}$flops
}
puts "[expr {[llength $groups] / 4}] spare groups, [llength $spares] cells with their tie cells"

set changed [dict create]
foreach inst $spares {
  dict set changed [$inst getName] 1
}
legalise $changed
note_changes $start_cells "spare cell"

set stubs {}
foreach {flop group} $spare_flops {
  lassign [dict get $flop_places $group] name
  set net [$block findNet $name]
  [$flop findITerm CLK] connect $net
  lassign [centre $flop] x y
  set nearest ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $flop} {
      lassign [centre [$iterm getInst]] sink_x sink_y
      set distance [expr {hypot($sink_x - $x, $sink_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
  }
  lappend stubs $nearest
}
set stubs [lsort -real $stubs]
set pair_distances [lsort -real [lmap {group place} $flop_places {lindex $place 3}]]
puts [format "%d spare flops on %d free-running leaf nets of %s (of %d); flop to the leaf's nearest other pin: median %.1f um, largest %.1f um; group point to its pair: median %.1f um, largest %.1f um" \
  [llength $stubs] [dict size $taken] $tree_clock [dict size $leaves] \
  [lindex $stubs [expr {[llength $stubs] / 2}]] [lindex $stubs end] \
  [lindex $pair_distances [expr {[llength $pair_distances] / 2}]] [lindex $pair_distances end]]

foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach {group x y region} $groups {
  foreach tie {tie flop_tie} {
    foreach kind {lo hi} {
      [$block findNet spare_g${group}_${tie}_$kind] setDoNotTouch 1
    }
  }
}
global_connect
check_placement

write_changes spares $start_cells
write_design_lists spares
save_stage spares
