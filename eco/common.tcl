set eco_started [clock seconds]
set report_dir $build_dir/reports
file mkdir $report_dir
set legalise_displacement 20

# stage start
proc load_eco_stage {database} {
  global sdc_file thread_count padded_masters
  set ::clock_tree_built 1
  read_corner_views
  read_db $database
  read_sdc $sdc_file
  load_layer_rc 1.0 {}
  load_cut_resistance
  set_thread_count $thread_count
  set_placement_padding -masters $padded_masters -left 1 -right 1
}

# extraction with the updated rules at each corner
proc extract_corners {stage} {
  global build_dir slow_rc_rules fast_rc_rules
  foreach {scene rules} [list slow $slow_rc_rules fast $fast_rc_rules] {
    define_process_corner -ext_model_index 0 $scene
    extract_parasitics -ext_model_file $rules
    write_spef $build_dir/${stage}_$scene.spef
  }
  read_spefs $stage
}

proc read_spefs {stage} {
  global build_dir
  foreach scene {slow fast} {
    read_spef -corner $scene $build_dir/${stage}_$scene.spef
  }
}

proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# banned instances by master
proc banned_instances {} {
  global banned_cells
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $banned_cells} {
      dict lappend found $master $inst
    }
  }
  return $found
}

proc require_no_banned {} {
  set found [banned_instances]
  if {[dict size $found] > 0} {
    set counts [lmap master [dict keys $found] {string cat $master " " [llength [dict get $found $master]]}]
    error "banned instances remain: [join $counts {, }]"
  }
}

# cells and nets of a stage, which later stages compare with the
# frozen layout's
proc write_design_lists {stage} {
  global report_dir
  set out [open $report_dir/${stage}_cells.txt w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_filler $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    puts $out [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
  close $out
  set out [open $report_dir/${stage}_nets.txt w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $out [list [$net getName] [net_pins $net]]
  }
  close $out
}

# macros keep their place and orientation
proc require_macros_kept {} {
  set before [read_cell_list before]
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[lrange [dict get $before [$inst getName]] 1 3] ne [list $x $y [$inst getOrient]]} {
      lappend moved [$inst getName]
    }
  }
  if {$moved ne {}} {
    error "[llength $moved] macros differ from the frozen layout: [lrange $moved 0 9]"
  }
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc read_cell_list {stage} {
  global report_dir
  set cells [dict create]
  set in [open $report_dir/${stage}_cells.txt]
  while {[gets $in line] >= 0} {
    dict set cells [lindex $line 0] [lrange $line 1 end]
  }
  close $in
  return $cells
}

# cells added, removed and resized since the frozen layout
proc cell_changes {} {
  set before [read_cell_list before]
  set added 0
  set resized 0
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_filler $inst]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    dict set kept $name 1
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  set removed [expr {[dict size $before] - [dict size $kept]}]
  return [list $added $removed $resized]
}

# masters by instance, fillers left out
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_filler $inst]} {
      dict set cells [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $cells
}

proc changed_since {snapshot} {
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [[$inst getMaster] getName]} {
      dict set changed $name 1
    }
  }
  return $changed
}

# reasons for the stage's changes by instance, noted after each step
set change_reasons [dict create]

proc note_changes {snapshot reason} {
  global change_reasons
  set now [cell_snapshot]
  foreach name [dict keys [dict merge $snapshot $now]] {
    set old [expr {[dict exists $snapshot $name] ? [dict get $snapshot $name] : ""}]
    set new [expr {[dict exists $now $name] ? [dict get $now $name] : ""}]
    if {$old ne $new && ![dict exists $change_reasons $name]} {
      dict set change_reasons $name $reason
    }
  }
  return $now
}

# instance, cell before, cell after and reason, with - for no cell
proc write_changes {stage snapshot} {
  global report_dir change_reasons
  set now [cell_snapshot]
  set out [open $report_dir/${stage}_changes.txt w]
  puts $out [join {instance "cell before" "cell after" reason} \t]
  foreach name [lsort [dict keys [dict merge $snapshot $now]]] {
    set old [expr {[dict exists $snapshot $name] ? [dict get $snapshot $name] : "-"}]
    set new [expr {[dict exists $now $name] ? [dict get $now $name] : "-"}]
    if {$old ne $new} {
      if {![dict exists $change_reasons $name]} {
        error "$name changed from $old to $new in $stage with no reason noted"
      }
      puts $out [join [list $name $old $new [dict get $change_reasons $name]] \t]
    }
  }
  close $out
}

# unchanged cells are LOCKED while the legaliser runs, so that only new and
# resized cells move. Macros stay FIRM and pins LOCKED
proc legalise {changed} {
  global legalise_displacement
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      $inst setPlacementStatus FIRM
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      $bpin setPlacementStatus LOCKED
    }
  }
  set locked {}
  set moving {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $changed [$inst getName]]} {
      lappend moving $inst [$inst getLocation]
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst [$inst getLocation]
    }
  }
  detailed_placement -max_displacement $legalise_displacement
  set farthest 0
  set farthest_name ""
  foreach {inst location} $moving {
    lassign $location x y
    lassign [$inst getLocation] new_x new_y
    set distance [microns [expr {abs($new_x - $x) + abs($new_y - $y)}]]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_name [$inst getName]
    }
  }
  set moved 0
  foreach {inst location} $locked {
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $location} {
      incr moved
    }
  }
  if {$moved > 0} {
    error "legalisation moved $moved locked cells"
  }
  check_placement
  puts [format "legalised %d changed cells, %d held; farthest move %.2f um (%s)" \
    [dict size $changed] [expr {[llength $locked] / 2}] $farthest $farthest_name]
}

# stage summary
proc report_eco {stage parasitics} {
  global report_dir eco_started
  report_corner_timing $stage
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_limits.rpt

  set cells 0
  set fillers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "CORE_SPACER"} {
      incr fillers
    } elseif {[string match CORE* $type] && $type ne "CORE_WELLTAP"} {
      incr cells
    }
  }
  lassign [cell_changes] added removed resized
  set banned [banned_instances]
  set banned_total 0
  dict for {master insts} $banned {
    incr banned_total [llength $insts]
  }

  set out [open $report_dir/${stage}_summary.rpt w]
  puts $out [format "stage               %s" $stage]
  puts $out [format "parasitics          %s" $parasitics]
  puts $out [format "standard cells      %d, fillers %d" $cells $fillers]
  puts $out [format "against the frozen  %d added, %d removed, %d resized" $added $removed $resized]
  puts $out [format "banned instances    %d" $banned_total]
  foreach master [lsort [dict keys $banned]] {
    puts $out [format "  %-36s %d" $master [llength [dict get $banned $master]]]
  }
  puts $out [format "limit violations    slew %d, capacitance %d, fanout %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  puts $out [format "%-14s %-12s %10s %10s" group check wns tns]
  foreach name [concat [lmap clock [all_clocks] {get_name $clock}] asynchronous] {
    foreach {scene delay check} {slow max "setup ss" fast min "hold ff"} {
      lassign [scene_slacks $name $scene $delay] worst total
      if {$worst eq ""} {
        puts $out [format "%-14s %-12s %10s" $name $check "no paths"]
      } else {
        puts $out [format "%-14s %-12s %10.3f %10.3f" $name $check $worst $total]
      }
    }
  }
  puts $out [format "run time            %d s" [expr {[clock seconds] - $eco_started}]]
  close $out
  set in [open $report_dir/${stage}_summary.rpt]
  puts [read $in]
  close $in
}
