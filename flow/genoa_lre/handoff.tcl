source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/flow.tcl
set start [clock milliseconds]
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# corners of the timing views: cell library and extraction rules
set handoff_corners [dict create \
  ss_100C_1v60 [list $slow_lib $slow_rc_rules] \
  tt_025C_1v80 [list $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
    $rc_rules_dir/rules.openrcx.sky130A.nom.calibre] \
  ff_n40C_1v95 [list $fast_lib $fast_rc_rules]]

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

# timing view of one corner; a session loads one corner only, because with
# several loaded every view gets the slow corner's clock to output
if {[info exists ::env(HANDOFF_CORNER)]} {
  set corner $::env(HANDOFF_CORNER)
  if {![dict exists $handoff_corners $corner]} {
    error "no hand-off corner $corner; the corners are [dict keys $handoff_corners]"
  }
  lassign [dict get $handoff_corners $corner] cell_lib rc_rules
  lassign [sram_view_copies] - sram_libs
  read_liberty $cell_lib
  foreach lib $sram_libs {
    read_liberty $lib
  }
  read_db $build_dir/final.odb
  set ::clock_tree_built 1
  read_sdc $flow_root/constraints/${design}_views.sdc

  # extraction with the kit's via resistances, as in the finish stage
  load_cut_resistance
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rc_rules
  set spef $handoff_dir/${design}_$corner.spef
  write_spef $spef
  read_spef $spef

  set model $handoff_dir/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner $model
  check_view $spef "^\\*DESIGN \"$design\""
  check_view $model "^\\s*cell \\(\"$design\"\\)"
  puts "hand-off $corner: [seconds_since $start] s"
} else {
  read_db $build_dir/final.odb
  set block [ord::get_db_block]

  # abstract, netlists
  set lef $handoff_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  write_verilog $handoff_dir/$design.v
  write_verilog -include_pwr_gnd $handoff_dir/${design}_power.v

  # constraints of each mode, with the common file written in place of its source line
  foreach mode {func shift} {
    set in [open $flow_root/constraints/${design}_$mode.sdc]
    set out [open $handoff_dir/${design}_$mode.sdc w]
    while {[gets $in line] >= 0} {
      if {[regexp {^\s*source\s+(\S*_common\.sdc)\s*$} $line -> common]} {
        set common_in [open $flow_root/$common]
        puts -nonewline $out [read $common_in]
        close $common_in
      } else {
        puts $out $line
      }
    }
    close $in
    close $out
  }

  # layout, pin order and feed points as the flow wrote them
  file copy -force $build_dir/final.gds $handoff_dir/$design.gds
  file copy -force $build_dir/pin_order.txt $handoff_dir/pin_order.txt
  file copy -force $build_dir/power_feeds.txt $handoff_dir/power_feeds.txt

  # every view written and not empty
  set views [list \
    $design.lef "^MACRO $design\\s*$" \
    $design.v "^module $design " \
    ${design}_power.v "^module $design " \
    ${design}_func.sdc {^create_clock -name clk } \
    ${design}_shift.sdc {^create_clock -name clk } \
    $design.gds {.} \
    pin_order.txt {^\S+\s+clk\s} \
    power_feeds.txt {^VDD\s+met5\s}]
  foreach corner [dict keys $handoff_corners] {
    lappend views ${design}_$corner.lib "^\\s*cell \\(\"$design\"\\)"
    lappend views ${design}_$corner.spef "^\\*DESIGN \"$design\""
  }
  foreach {file pattern} $views {
    check_view $handoff_dir/$file $pattern
  }
  foreach mode {func shift} {
    set in [open $handoff_dir/${design}_$mode.sdc]
    set text [read $in]
    close $in
    if {[regexp -line {^\s*source\s+\S*_common\.sdc} $text]} {
      error "${design}_$mode.sdc still sources the common constraints"
    }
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
    puts [format "%-28s %12d bytes" $file [file size $handoff_dir/$file]]
  }
  puts "hand-off views: [seconds_since $start] s"
}
