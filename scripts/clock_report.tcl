# insertion delay and skew of the core clock at the slow corner, over every
# register clock pin and every SRAM clock pin; exits with 1 past the limits
#   CLOCK_DB=DIR/route.odb LAYOUT_DIR=DIR SCRIPT      (a .def works as well)
source [file join [file dirname [info script]] .. flow genoa_lre setup.tcl]
# KIT_DIR names the updated kit: its Liberty, extraction rules and layer values
set kit_label "kit as installed"
if {[info exists ::env(KIT_DIR)]} {
  source $flow_root/eco/kit.tcl
  set kit_label "updated kit in $kit_update_dir"
}
source $flow_root/flow/lib/flow.tcl

proc fail {message} {
  puts "clock report: FAIL: $message"
  exit 1
}

if {![info exists ::env(CLOCK_DB)]} {
  fail "CLOCK_DB names no database"
}
set database $::env(CLOCK_DB)
set clock_name $tree_clock
if {[info exists ::env(CLOCK)]} {
  set clock_name $::env(CLOCK)
}
set report_file $build_dir/reports/clock_[file rootname [file tail $database]].rpt
if {[info exists ::env(REPORT)]} {
  set report_file $::env(REPORT)
}

# slow corner only
set view_lefs [read_timing_views]
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $view_lefs {
    read_lef $lef
  }
  read_def $database
}
set ::clock_tree_built 1
read_sdc $sdc_file
set block [ord::get_db_block]

# routed wires are extracted with the kit's max rules, a tree without them is estimated
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
load_layer_rc 1.0 {}
load_cut_resistance
if {$routed} {
  set parasitics "extracted, max rules"
  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file $slow_rc_rules
  set spef [file rootname $report_file].spef
  write_spef $spef
  read_spef $spef
} else {
  set parasitics "placement estimates"
  estimate_parasitics -placement
}

set clock [get_clocks -quiet $clock_name]
if {[llength $clock] != 1} {
  fail "no clock $clock_name"
}
if {![get_property $clock is_propagated]} {
  fail "$clock_name is not propagated"
}

# sinks: the clock pins of flops and SRAMs; latches and clock gates are no sinks
set block_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend block_cells [get_cells [$inst getName]]
  }
}
set macro_pins {}
foreach cell $block_cells {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      lappend macro_pins [get_full_name $pin]
    }
  }
}
set sinks {}
set flops 0
foreach pin [all_registers -clock $clock -clock_pins] {
  if {[get_full_name $pin] in $macro_pins} {
    lappend sinks $pin
  }
}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match *dlclkp* $ref] || [get_full_name $pin] in $macro_pins} {
    continue
  }
  lappend sinks $pin
  incr flops
}
set sink_names [lmap pin $sinks {get_full_name $pin}]
set missing [lmap pin $macro_pins {if {$pin in $sink_names} continue; set pin}]
if {$flops == 0} {
  fail "$clock_name reaches no flop"
}
if {[llength $macro_pins] == 0} {
  fail "no SRAM clock pin found"
}
if {$missing ne {}} {
  fail "$clock_name does not reach [llength $missing] SRAM clock pins: [lrange $missing 0 4]"
}

# late arrival of the rising edge, from the section of that edge in report_arrival
set head "([get_name $clock] ^) r "
set arrivals {}
foreach pin $sinks {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    fail "report_arrival has no rising edge of $clock_name at [get_full_name $pin]"
  }
  lappend arrivals [list [get_full_name $pin] $late]
}
set arrivals [lsort -real -index 1 $arrivals]
lassign [lindex $arrivals 0] first_pin first
lassign [lindex $arrivals end] last_pin last
set skew [expr {$last - $first}]

set out [open $report_file w]
puts $out "database        $database"
puts $out "clock           $clock_name, slow corner, $parasitics, $kit_label"
puts $out [format "sinks           %d flops and %d SRAM clock pins" $flops [llength $macro_pins]]
puts $out [format "insertion delay %.3f ns at %s (limit %.1f)" $last $last_pin $latency_limit]
puts $out [format "earliest sink   %.3f ns at %s" $first $first_pin]
puts $out [format "skew            %.3f ns (limit %.1f)" $skew $skew_limit]
foreach arrival $arrivals {
  if {[lindex $arrival 0] in $macro_pins} {
    puts $out [format "  sram %-60s %.3f" {*}$arrival]
  }
}
close $out
set in [open $report_file]
puts [read $in]
close $in

if {$last > $latency_limit} {
  fail [format "insertion delay %.3f ns is over %.1f ns" $last $latency_limit]
}
if {$skew > $skew_limit} {
  fail [format "skew %.3f ns is over %.1f ns" $skew $skew_limit]
}
puts "clock report: pass"
