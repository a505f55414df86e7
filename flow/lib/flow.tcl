# the SRAM views are read from copies made at run time; the LEF copies are
# returned for a session that starts from the netlist
proc read_timing_views {} {
  global slow_lib
  lassign [sram_view_copies] lefs libs
  read_liberty $slow_lib
  foreach lib $libs {
    read_liberty $lib
  }
  set_dont_use_cells
  return $lefs
}

# cells that repair may not use, in every session that reads the libraries
proc set_dont_use_cells {} {
  global dont_use_cells
  if {$dont_use_cells ne {}} {
    set_dont_use $dont_use_cells
  }
}

# the slow corner with the platform's wire values, for setup, and the fast one
# for hold; the SRAMs have a typical view only, which serves both
proc read_corner_views {} {
  global slow_lib fast_lib
  define_corners slow fast
  lassign [sram_view_copies] lefs libs
  read_liberty -corner slow $slow_lib
  read_liberty -corner fast $fast_lib
  foreach lib $libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
  }
  set_dont_use_cells
  return $lefs
}

proc load_corner_stage {stage} {
  global build_dir sdc_file thread_count
  read_corner_views
  read_db $build_dir/$stage.odb
  read_sdc $sdc_file
  load_layer_rc 1.0 {}
  load_cut_resistance
  set_thread_count $thread_count
}

# the technology LEF's via resistances in place of the platform's table, whose
# via3 and via4 values are a ninth and a sixtieth of the kit's; set_layer_rc
# writes them into the database, where extraction reads them as well
proc load_cut_resistance {} {
  global tech_lef
  set in [open $tech_lef]
  set layer ""
  set cut 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
  }
  close $in
}

# copies of the SRAM LEFs and Liberty files, returned as a list of the two lists
proc sram_view_copies {} {
  global build_dir sram_lefs sram_libs sram_antenna_gate_area
  set view_dir $build_dir/views
  file mkdir $view_dir
  set lefs {}
  set libs {}

  # every SRAM input gets a gate area, so that the router protects the nets into it
  foreach lef $sram_lefs {
    set copy $view_dir/[file tail $lef]
    set in [open $lef]
    set out [open $copy w]
    while {[gets $in line] >= 0} {
      puts $out $line
      if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        puts $out "      ANTENNAGATEAREA $sram_antenna_gate_area ;"
      }
    }
    close $in
    close $out
    lappend lefs $copy
  }

  # the 0.04 ns limit on address and mask pins is met by no cell and stops repair
  foreach lib $sram_libs {
    set copy $view_dir/[file tail $lib]
    set in [open $lib]
    set out [open $copy w]
    while {[gets $in line] >= 0} {
      if {![regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
        puts $out $line
      }
    }
    close $in
    close $out
    lappend libs $copy
  }
  return [list $lefs $libs]
}

proc load_stage {stage} {
  global build_dir sdc_file thread_count
  read_timing_views
  read_db $build_dir/$stage.odb
  read_sdc $sdc_file
  load_layer_rc 1.0 {}
  set_thread_count $thread_count
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

# wire values come from the platform's own table; layers named in
# scaled_layers get their capacitance multiplied by cap_scale
proc load_layer_rc {cap_scale scaled_layers} {
  global layer_rc_file signal_wire_layer clock_wire_layer
  set in [open $layer_rc_file]
  set text [read $in]
  close $in
  foreach line [split $text \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer cap res]} {
      if {$layer in $scaled_layers} {
        set cap [expr {$cap * $cap_scale}]
      }
      set_layer_rc -layer $layer -capacitance $cap -resistance $res
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via res]} {
      set_layer_rc -via $via -resistance $res
    }
  }
  set_wire_rc -signal -layer $signal_wire_layer
  set_wire_rc -clock -layer $clock_wire_layer
}

# names are matched without the escapes that the netlist puts before brackets
proc instances_of {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern $name]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc row_macros {patterns} {
  set found {}
  foreach pattern $patterns {
    set matches [instances_of sky130_sram_* $pattern]
    if {[llength $matches] != 1} {
      error "macro pattern $pattern matches [llength $matches] instances"
    }
    lappend found [lindex $matches 0]
  }
  return $found
}

# the band between the two rows over the given macro columns
proc band_box {columns} {
  global macro_row_south macro_row_north
  set south [row_macros $macro_row_south]
  set north [row_macros $macro_row_north]
  lassign [core_box] x0 y0 x1 y1
  set box_x0 $x1
  set box_x1 $x0
  set box_y0 $y0
  set box_y1 $y1
  foreach column $columns {
    set lower [[lindex $south $column] getBBox]
    set upper [[lindex $north $column] getBBox]
    set box_x0 [expr {min($box_x0, [microns [$lower xMin]], [microns [$upper xMin]])}]
    set box_x1 [expr {max($box_x1, [microns [$lower xMax]], [microns [$upper xMax]])}]
    set box_y0 [expr {max($box_y0, [microns [$lower yMax]])}]
    set box_y1 [expr {min($box_y1, [microns [$upper yMin]])}]
  }
  return [list $box_x0 $box_y0 $box_x1 $box_y1]
}

# standard cell area, taps included, over the row area inside a box: the
# whole box and its fullest bin of bin_size
proc box_density {box bin_size} {
  lassign $box x0 y0 x1 y1
  set columns [expr {max(1, int(ceil(($x1 - $x0) / $bin_size)))}]
  set cells [dict create]
  set room [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} {
      continue
    }
    set cell [$inst getBBox]
    set cx [microns [expr {([$cell xMin] + [$cell xMax]) / 2}]]
    set cy [microns [expr {([$cell yMin] + [$cell yMax]) / 2}]]
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
      set key [list [expr {int(($cx - $x0) / $bin_size)}] [expr {int(($cy - $y0) / $bin_size)}]]
      if {![dict exists $cells $key]} {
        dict set cells $key 0.0
      }
      dict set cells $key [expr {[dict get $cells $key] + [microns [$cell dx]] * [microns [$cell dy]]}]
    }
  }
  foreach row [[ord::get_db_block] getRows] {
    set span [$row getBBox]
    set row_x0 [expr {max($x0, [microns [$span xMin]])}]
    set row_x1 [expr {min($x1, [microns [$span xMax]])}]
    set row_y [microns [expr {([$span yMin] + [$span yMax]) / 2}]]
    if {$row_x1 <= $row_x0 || $row_y < $y0 || $row_y >= $y1} {
      continue
    }
    set height [microns [$span dy]]
    set bin_y [expr {int(($row_y - $y0) / $bin_size)}]
    for {set column 0} {$column < $columns} {incr column} {
      set overlap [expr {min($row_x1, $x0 + ($column + 1) * $bin_size) - max($row_x0, $x0 + $column * $bin_size)}]
      if {$overlap > 0} {
        set key [list $column $bin_y]
        if {![dict exists $room $key]} {
          dict set room $key 0.0
        }
        dict set room $key [expr {[dict get $room $key] + $overlap * $height}]
      }
    }
  }
  set total_cells 0.0
  set total_room 0.0
  set fullest 0.0
  dict for {key area} $room {
    set used [expr {[dict exists $cells $key] ? [dict get $cells $key] : 0.0}]
    set total_cells [expr {$total_cells + $used}]
    set total_room [expr {$total_room + $area}]
    if {$area > 0.25 * $bin_size * $bin_size} {
      set fullest [expr {max($fullest, 100.0 * $used / $area)}]
    }
  }
  return [list [expr {$total_room > 0 ? 100.0 * $total_cells / $total_room : 0.0}] $fullest]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db] getDbuPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db] getDbuPerMicron])}]
}

# kinds are LEF classes, matched as prefixes (CORE takes taps and tie cells too)
proc cell_area {kinds} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    foreach kind $kinds {
      if {[string match $kind* [$master getType]]} {
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        break
      }
    }
  }
  return $area
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc clock_slacks {clock} {
  set worst ""
  set total 0.0
  set path ""
  foreach end [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set path "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total $path]
}

proc report_stage {stage} {
  global build_dir screen_columns screen_bin
  set report_dir $build_dir/reports
  file mkdir $report_dir
  set out [open $report_dir/$stage.rpt w]
  lassign [core_box] x0 y0 x1 y1
  set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set die [[ord::get_db_block] getDieArea]
  set std_area [cell_area {CORE}]
  set tap_area [cell_area {CORE_WELLTAP}]
  set macro_area [cell_area {BLOCK}]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match CORE* $type] && $type ne "CORE_WELLTAP"} {
      incr cells
    }
  }
  puts $out [format "stage                %s" $stage]
  puts $out [format "die_um               %.2f x %.2f" [microns [$die dx]] [microns [$die dy]]]
  puts $out [format "core_um              %.2f x %.2f" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  puts $out [format "standard_cells       %d" $cells]
  puts $out [format "standard_cell_um2    %.0f" [expr {$std_area - $tap_area}]]
  puts $out [format "tap_um2              %.0f" $tap_area]
  puts $out [format "macro_um2            %.0f" $macro_area]
  puts $out [format "utilisation_pct      %.2f" [expr {100.0 * ($std_area + $macro_area) / $core_area}]]
  lassign [box_density [band_box $screen_columns] $screen_bin] mean fullest
  puts $out [format "screen_density_pct   %.1f mean, %.1f in the fullest %g um bin" $mean $fullest $screen_bin]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [clock_slacks $name] worst total path
    if {$worst eq ""} {
      puts $out [format "setup_%-14s no paths" $name]
    } else {
      puts $out [format "setup_%-14s wns %.3f tns %.3f, %s" $name $worst $total $path]
    }
  }
  close $out
  set in [open $report_dir/$stage.rpt]
  puts [read $in]
  close $in
}

# worst and total negative slack of a path group at one corner, for setup (max)
# or hold (min)
proc scene_slacks {group scene delay} {
  set worst ""
  set total 0.0
  foreach end [find_timing_paths -scene $scene -path_delay $delay -path_group [list $group] \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total]
}

proc report_corner_timing {stage} {
  global build_dir
  file mkdir $build_dir/reports
  set out [open $build_dir/reports/${stage}_timing.rpt w]
  puts $out [format "%-14s %-6s %-6s %10s %10s" group corner check wns tns]
  set groups [lmap clock [all_clocks] {get_name $clock}]
  lappend groups asynchronous {path delay}
  foreach group $groups {
    foreach scene {slow fast} {
      foreach {delay check} {max setup min hold} {
        if {[catch {scene_slacks $group $scene $delay} slacks]} {
          continue
        }
        lassign $slacks worst total
        if {$worst eq ""} {
          continue
        }
        puts $out [format "%-14s %-6s %-6s %10.3f %10.3f" [string map {" " _} $group] $scene $check $worst $total]
      }
    }
  }
  close $out
  set in [open $build_dir/reports/${stage}_timing.rpt]
  puts [read $in]
  close $in
}
