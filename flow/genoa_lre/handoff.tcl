source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/flow.tcl
# a release with constraints of its own names their folder
set constraints_dir $flow_root/constraints
if {[info exists ::env(HANDOFF_CONSTRAINTS)]} {
  set constraints_dir [file normalize $::env(HANDOFF_CONSTRAINTS)]
}
set start [clock milliseconds]
set handoff_dir $build_dir/handoff
set work_dir $build_dir/handoff_work
file mkdir $handoff_dir $work_dir

# kit and database; the ECO delivers from its own database on the updated kit
set handoff_lib_dir $kit_dir/sky130_fd_sc_hd/lib
if {[info exists ::env(HANDOFF_LIB_DIR)]} {
  set handoff_lib_dir $::env(HANDOFF_LIB_DIR)
}
set handoff_rcx_dir $rc_rules_dir
if {[info exists ::env(HANDOFF_RCX_DIR)]} {
  set handoff_rcx_dir $::env(HANDOFF_RCX_DIR)
}
set handoff_db $build_dir/final.odb
if {[info exists ::env(HANDOFF_DB)]} {
  set handoff_db [file normalize $::env(HANDOFF_DB)]
}

# corners: cell library and extraction rules
set handoff_corners [dict create \
  ss_100C_1v60 [list $handoff_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $handoff_rcx_dir/rules.openrcx.sky130A.max.calibre] \
  tt_025C_1v80 [list $handoff_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
    $handoff_rcx_dir/rules.openrcx.sky130A.nom.calibre] \
  ff_n40C_1v95 [list $handoff_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib \
    $handoff_rcx_dir/rules.openrcx.sky130A.min.calibre]]
set handoff_modes {func shift}
set report_corners {ss_100C_1v60 ff_n40C_1v95}

# the delivered port delays are resolved at ss with max RC, because the port
# budgets, the insertion delay limit and the setup checks that the budgets
# serve are all stated at ss, and the register arrivals spread most there.
# Only the reference register is chosen there, and its own arrival is timed
# at every corner
set sdc_corner ss_100C_1v60

# a view fails when it is missing, empty, or lacks a line it must have near
# its start
proc check_view {file pattern} {
  if {![file exists $file] || [file size $file] == 0} {
    error "hand-off view $file is missing or empty"
  }
  set in [open $file]
  set head [read $in 2000000]
  close $in
  if {![regexp -line -- $pattern $head]} {
    error "hand-off view $file has no line matching {$pattern}"
  }
}

proc seconds_since {start} {
  return [format "%.0f" [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc corner_views {corner} {
  global handoff_corners
  if {![dict exists $handoff_corners $corner]} {
    error "no hand-off corner $corner; the corners are [dict keys $handoff_corners]"
  }
  return [dict get $handoff_corners $corner]
}

proc read_corner_libraries {corner} {
  lassign [corner_views $corner] cell_lib
  lassign [sram_view_copies] - sram_libs
  read_liberty $cell_lib
  foreach lib $sram_libs {
    read_liberty $lib
  }
}

# the routed database at one corner, with its wires extracted as the finish
# stage does (the kit's via resistances) and read back from the SPEF. The
# constraints are read after the wires, because the mean clock arrival that
# the port delays count from is taken while they are read
proc load_corner {corner spef} {
  global handoff_db
  read_corner_libraries $corner
  read_db $handoff_db
  load_cut_resistance
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file [lindex [corner_views $corner] 1]
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
}

# non-comment lines of an SDC written by the timer, sorted
proc constraint_lines {file} {
  set in [open $file]
  set lines {}
  foreach line [split [read $in] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend lines $line
    }
  }
  close $in
  return [lsort $lines]
}

proc port_delay_lines {lines} {
  return [lsearch -all -inline -regexp $lines {^set_(input|output)_delay\s}]
}

# a delivered SDC must not call the sign-off helper or source anything
proc check_standalone_sdc {file} {
  set in [open $file]
  set text [read $in]
  close $in
  if {[regexp -line {^\s*source\s} $text]} {
    error "[file tail $file] still sources a file"
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival} $text]} {
    error "[file tail $file] still calls the clock arrival helper"
  }
}

proc record_port_delay {command operation} {
  lappend ::port_delay_calls $command
}

# an SDC's text with the project's files it sources written in place, the
# helper left out, and each port delay command as the timer received it
# (resolved, in the order they ran)
proc standalone_text {file} {
  global flow_root resolved helper_variables sdc_corner handoff_db
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  set text ""
  set chunk ""
  foreach line $lines {
    if {$chunk eq "" && [regexp {^\s*#} $line]} {
      append text $line\n
      continue
    }
    append chunk $line\n
    if {![info complete $chunk]} {
      continue
    }
    set command [string trim $chunk]
    set indent [lindex [regexp -inline {^[ \t]*} $chunk] 0]
    set chunk ""
    if {[regexp {^source\s+(\S+)$} $command -> path]} {
      if {[file pathtype $path] ne "absolute"} {
        set path [file join $flow_root $path]
      }
      set in [open $path]
      set sourced [read $in]
      close $in
      if {[string first $flow_root/ [file normalize $path]] == 0} {
        append text [standalone_text $path]
      } elseif {[regexp {proc\s+at_mean_arrival\s} $sourced]} {
        append text "${indent}# port delays count from the clock pin of the register nearest the mean\n"
        append text "${indent}# arrival of their clock, on [file tail $handoff_db] at $sdc_corner with propagated clocks\n"
      } else {
        error "[file tail $file] sources $path, which the hand-off can't write in place"
      }
    } elseif {[regexp {^set\s+(\S+)\s+\[(at_mean_arrival|mean_clock_arrival)\s} $command -> name]} {
      lappend helper_variables $name
    } elseif {[regexp {^if\s+\{\[info exists ::clock_tree_built\]} $command]} {
      append text "${indent}# the delivered constraints serve the routed block\n"
      append text "${indent}set_propagated_clock \[all_clocks\]\n"
    } elseif {[regexp {^set_(input|output)_delay\s} $command]} {
      if {$resolved eq {}} {
        error "[file tail $file] has more port delay commands than the timer received"
      }
      append text $indent[lindex $resolved 0]\n
      set resolved [lrange $resolved 1 end]
    } else {
      append text $indent$command\n
    }
  }
  return $text
}

# timing view of one corner; a session loads one corner only, because with
# several loaded every view gets the slow corner's clock to output
if {[info exists ::env(HANDOFF_CORNER)] && ![info exists ::env(HANDOFF_MODE)]} {
  set corner $::env(HANDOFF_CORNER)
  set spef $handoff_dir/${design}_$corner.spef
  load_corner $corner $spef
  read_sdc $constraints_dir/${design}_views.sdc

  set model $handoff_dir/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner $model
  check_view $spef "^\\*DESIGN \"$design\""
  check_view $model "^\\s*cell \\(\"$design\"\\)"
  puts "hand-off $corner: [seconds_since $start] s"

# worst paths of one mode at one corner, with the mode's own constraints;
# the session at the SDC corner also writes the mode's standalone SDC
} elseif {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
  set corner $::env(HANDOFF_CORNER)
  if {$mode ni $handoff_modes} {
    error "no hand-off mode $mode; the modes are $handoff_modes"
  }
  load_corner $corner $work_dir/${mode}_$corner.spef

  # every port delay as the timer receives it, helper words evaluated
  set port_delay_calls {}
  foreach command {set_input_delay set_output_delay} {
    trace add execution $command enter record_port_delay
  }
  set mode_sdc $constraints_dir/${design}_$mode.sdc
  read_sdc $mode_sdc
  foreach command {set_input_delay set_output_delay} {
    trace remove execution $command enter record_port_delay
  }

  # worst paths
  set report_dir $handoff_dir/reports
  file mkdir $report_dir
  set report $report_dir/${mode}_$corner.rpt
  lassign [corner_views $corner] cell_lib rc_rules
  set text "mode $mode, corner $corner\n"
  append text "database $handoff_db\n"
  append text "cell library $cell_lib\n"
  append text "extraction rules $rc_rules\n"
  append text "constraints $mode_sdc\n\n"
  set commands {}
  foreach delay {max min} {
    lappend commands "report_worst_slack -$delay -digits 3" "report_tns -$delay -digits 3"
  }
  foreach delay {max min} {
    lappend commands "report_checks -path_delay $delay -group_path_count 5 -fields {slew cap input_pins} -digits 3"
  }
  foreach command $commands {
    with_output_to_variable part $command
    if {[string match report_checks* $command]} {
      append text \n
    }
    append text $part
  }
  set out [open $report w]
  puts -nonewline $out $text
  close $out
  check_view $report {^worst slack max -?[0-9.]+$}
  check_view $report {^worst slack min -?[0-9.]+$}
  check_view $report {^Startpoint: }

  if {$corner eq $sdc_corner} {
    # what the helper resolves to for each clock
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set words [at_mean_arrival $name]
      set shown [lmap word $words {
        expr {[regexp {_p_Pin$} $word] ? [get_full_name $word] : $word}
      }]
      puts [format "%-8s mean arrival %.3f ns, at_mean_arrival gives: %s" \
        $name [mean_clock_arrival $name] $shown]
    }

    # port delay commands with every object the timer got written by name
    set object_commands {Port get_ports Pin get_pins Clock get_clocks}
    set resolved {}
    foreach call $port_delay_calls {
      set words {}
      foreach word $call {
        set kinds [lsort -unique [lmap item $word {
          expr {[regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind] ? $kind : "-"}
        }]]
        if {[llength $word] == 0 || $kinds eq "-"} {
          lappend words [list $word]
          continue
        }
        if {![dict exists $object_commands $kinds]} {
          error "port delay argument of objects $kinds in: $call"
        }
        set names [lmap item $word {
          expr {$kinds eq "Clock" ? [get_name $item] : [get_full_name $item]}
        }]
        if {[regexp {[\s{}\\]} [join $names ""]]} {
          error "object names in {$names} can't be written as they are"
        }
        lappend words "\[[dict get $object_commands $kinds] {[join $names]}\]"
      }
      lappend resolved [join $words " "]
    }

    set helper_variables {}
    set text [string trimright [standalone_text $mode_sdc]]\n
    if {$resolved ne {}} {
      error "the timer received [llength $resolved] port delays more than ${design}_$mode.sdc holds as commands"
    }
    foreach name $helper_variables {
      if {[regexp "\\\$(::)?$name\\M" $text]} {
        error "${design}_$mode.sdc uses \$$name, which the clock arrival helper set"
      }
    }
    set sdc $handoff_dir/${design}_$mode.sdc
    set out [open $sdc w]
    puts -nonewline $out $text
    close $out
    check_standalone_sdc $sdc

    # the constraints as the timer holds them, for the check on the netlist
    write_sdc -no_timestamp $work_dir/${design}_${mode}_routed.sdc
    puts "$sdc: [llength $port_delay_calls] port delay commands resolved"
  }
  puts "hand-off $mode at $corner: [seconds_since $start] s"

# the standalone SDC read in a fresh session on the hand-off netlist must
# give the timer the same constraints as the mode's own SDC on the database
} elseif {[info exists ::env(HANDOFF_CHECK)]} {
  set mode $::env(HANDOFF_CHECK)
  set sdc $handoff_dir/${design}_$mode.sdc
  check_standalone_sdc $sdc
  read_corner_libraries $sdc_corner
  read_verilog $handoff_dir/$design.v
  link_design $design
  set ::clock_tree_built 1

  # read away from the project, so that no relative path in the file resolves
  cd $handoff_dir
  read_sdc $sdc
  set fresh $work_dir/${design}_${mode}_fresh.sdc
  write_sdc -no_timestamp $fresh

  set routed [constraint_lines $work_dir/${design}_${mode}_routed.sdc]
  set netlist [constraint_lines $fresh]
  set routed_delays [port_delay_lines $routed]
  set netlist_delays [port_delay_lines $netlist]
  foreach {label lines} [list routed $routed_delays netlist $netlist_delays] {
    set ports [lsort -unique [lmap line $lines {
      lindex [regexp -inline {\[get_ports \{(.*)\}\]$} $line] 1
    }]]
    puts [format "%-8s %4d port delays on %3d ports, %5d constraints in all" \
      $label [llength $lines] [llength $ports] [llength [set $label]]]
  }
  if {[llength $routed_delays] != [llength $netlist_delays]} {
    error "${design}_$mode.sdc sets [llength $netlist_delays] port delays on the netlist, and the mode's own SDC [llength $routed_delays] on the database"
  }
  set missing {}
  foreach line $routed {
    if {[lsearch -exact -sorted $netlist $line] < 0} {
      lappend missing $line
    }
  }
  set extra {}
  foreach line $netlist {
    if {[lsearch -exact -sorted $routed $line] < 0} {
      lappend extra $line
    }
  }
  if {$missing ne {} || $extra ne {}} {
    puts "only on the database: [join [lrange $missing 0 4] "\n  "]"
    puts "only on the netlist: [join [lrange $extra 0 4] "\n  "]"
    error "${design}_$mode.sdc gives [llength $missing] constraints fewer and [llength $extra] more than the mode's own SDC"
  }
  puts "hand-off check $mode: [seconds_since $start] s"

} else {
  read_db $handoff_db
  set block [ord::get_db_block]

  # abstract, netlists
  set lef $handoff_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  write_verilog $handoff_dir/$design.v
  write_verilog -include_pwr_gnd $handoff_dir/${design}_power.v

  # database, layout, pin order and feed points as the flow wrote them
  set layout_dir [file dirname $handoff_db]
  file copy -force $handoff_db $handoff_dir/$design.odb
  file copy -force [file rootname $handoff_db].gds $handoff_dir/$design.gds
  file copy -force $layout_dir/pin_order.txt $handoff_dir/pin_order.txt
  file copy -force $layout_dir/power_feeds.txt $handoff_dir/power_feeds.txt

  # every view written and not empty
  set views [list \
    $design.odb {.} \
    $design.lef "^MACRO $design\\s*$" \
    $design.v "^module $design " \
    ${design}_power.v "^module $design " \
    $design.gds {.} \
    pin_order.txt {^\S+\s+clk\s} \
    power_feeds.txt {^VDD\s+met5\s}]
  foreach corner [dict keys $handoff_corners] {
    lappend views ${design}_$corner.lib "^\\s*cell \\(\"$design\"\\)"
    lappend views ${design}_$corner.spef "^\\*DESIGN \"$design\""
  }
  foreach mode $handoff_modes {
    lappend views ${design}_$mode.sdc {^create_clock -name clk }
    foreach corner $report_corners {
      lappend views reports/${mode}_$corner.rpt {^worst slack min }
    }
  }
  foreach {file pattern} $views {
    check_view $handoff_dir/$file $pattern
  }
  foreach mode $handoff_modes {
    check_standalone_sdc $handoff_dir/${design}_$mode.sdc
  }

  # every port in the abstract, signals on met1 to met4 and the supplies on met4 and met5
  set in [open $lef]
  set pin ""
  set pin_layers [dict create]
  set pin_uses [dict create]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
      dict set pin_layers $pin {}
      dict set pin_uses $pin SIGNAL
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
      dict set pin_uses $pin $use
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      dict lappend pin_layers $pin $layer
    }
  }
  close $in
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $pin_layers $name] || [dict get $pin_layers $name] eq {}} {
      error "the abstract has no pin shape for port $name"
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      set allowed {met4 met5}
    } else {
      set allowed {met1 met2 met3 met4}
    }
    foreach layer [dict get $pin_layers $name] {
      if {$layer ni $allowed} {
        error "port $name is on $layer in the abstract, outside $allowed"
      }
    }
  }
  foreach {net use} [list $power_net POWER $ground_net GROUND] {
    if {![dict exists $pin_uses $net] || [dict get $pin_uses $net] ne $use} {
      error "the abstract has no $use pin $net"
    }
  }

  foreach {file pattern} $views {
    set line [format "%-34s %12d bytes" $file [file size $handoff_dir/$file]]
    if {[string match *.rpt $file]} {
      set in [open $handoff_dir/$file]
      set text [read $in]
      close $in
      regexp -line {^worst slack max (\S+)} $text -> setup
      regexp -line {^worst slack min (\S+)} $text -> hold
      append line "   setup $setup ns, hold $hold ns"
    }
    puts $line
  }
  puts "hand-off views: [seconds_since $start] s"
}
