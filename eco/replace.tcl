source [file join [file dirname [info script]] .. flow genoa_lre setup.tcl]
source $flow_root/eco/kit.tcl
source $flow_root/flow/lib/flow.tcl
source $flow_root/eco/common.tcl

# replacement cells
set chain_cell sky130_fd_sc_hd__clkdlybuf4s50_2
set chain_trim_cells {
  sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_2
}
set chain_limit 4
set decompositions {
  a2bb2oi {first nor2 second a21oi first_pins {A A1_N B A2_N} second_pins {A1 B1 A2 B2}}
  o2bb2ai {first nand2 second o21ai first_pins {A A1_N B A2_N} second_pins {A1 B1 A2 B2}}
}

load_eco_stage $build_dir/before.odb
read_spefs before
set block [ord::get_db_block]
set start_cells [cell_snapshot]
remove_fillers

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $found
}

proc lib_cell_allowed {name} {
  global banned_cells dont_use_cells
  return [expr {$name ni $banned_cells && $name ni $dont_use_cells && [get_lib_cells -quiet */$name] ne ""}]
}

# a new cell in the row of the one it replaces, dx to its right
proc new_inst {master_name name place dx} {
  global block
  set inst [odb::dbInst_create $block [master $master_name] $name]
  if {$inst eq "NULL"} {
    error "could not create $name"
  }
  lassign $place x y orient
  $inst setOrient $orient
  $inst setLocation [expr {$x + $dx}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "could not create net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# Liberty functions as Tcl expressions over a dictionary of pin values
proc lib_function {cell pin} {
  set function [get_property [lindex [get_lib_pins */$cell/$pin] 0] function]
  if {$function eq ""} {
    error "$cell/$pin has no function"
  }
  return $function
}

proc evaluate {function values} {
  set text [string map {* " && " & " && " + " || " | " || " ^ " ^ "} $function]
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {[dict get $values &]} text
  return [expr [subst $text]]
}

# the two gates give the original's output for every input
proc check_decomposition {original first second first_pins second_pins} {
  set inputs {A1_N A2_N B1 B2}
  set original_function [lib_function $original Y]
  set first_function [lib_function $first Y]
  set second_function [lib_function $second Y]
  for {set code 0} {$code < 16} {incr code} {
    set values {}
    foreach input $inputs bit {0 1 2 3} {
      dict set values $input [expr {($code >> $bit) & 1}]
    }
    set first_values [dict map {pin from} $first_pins {dict get $values $from}]
    set second_values [dict map {pin from} $second_pins {dict get $values $from}]
    dict set second_values B1 [evaluate $first_function $first_values]
    if {[evaluate $second_function $second_values] != [evaluate $original_function $values]} {
      error "$first into $second differs from $original at A1_N A2_N B1 B2 = $values"
    }
  }
}

# worst path through a pin, and the delay along it between two pins
proc worst_path {pin scene delay} {
  return [lindex [find_timing_paths -through [get_pins $pin] -path_delay $delay -scene $scene] 0]
}

proc path_delay {path from to} {
  set arrivals [dict create]
  foreach point [get_property $path points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  if {![dict exists $arrivals $from] || ![dict exists $arrivals $to]} {
    error "the worst path through $to does not pass $from"
  }
  return [expr {[dict get $arrivals $to] - [dict get $arrivals $from]}]
}

proc slack_through {pin scene delay} {
  set path [worst_path $pin $scene $delay]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

# delay cells measured at ff before anything changes
set banned [banned_instances]
set delay_cells {}
dict for {master_name insts} $banned {
  if {[string match *__dlygate* $master_name] || [string match *__dlymetal* $master_name]} {
    lappend delay_cells {*}$insts
  }
}
set delay_targets [dict create]
foreach inst [lsort -command compare_names $delay_cells] {
  set name [$inst getName]
  set path [worst_path $name/X fast min]
  if {$path eq ""} {
    error "$name is on no timed hold path"
  }
  dict set delay_targets $name [list [path_delay $path $name/A $name/X] [get_property $path slack] \
    [slack_through $name/X slow max]]
}

# smallest drives to the next drive of the family
dict for {master_name insts} $banned {
  if {![regexp {^(.*)_(\d+)$} $master_name -> family drive]} {
    continue
  }
  if {[string match *__dly* $master_name] || [regexp {__(a2bb2oi|o2bb2ai)_} $master_name]} {
    continue
  }
  set next ""
  set next_drive ""
  foreach cell [lsort -unique [lmap cell [get_lib_cells */${family}_*] {get_name $cell}]] {
    if {[regexp "^[string map {. \\.} $family]_(\\d+)\$" $cell -> size] && $size > $drive && [lib_cell_allowed $cell]
        && ($next_drive eq "" || $size < $next_drive)} {
      set next $cell
      set next_drive $size
    }
  }
  if {$next eq ""} {
    error "$master_name has no larger drive that may be used"
  }
  foreach inst $insts {
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [get_cells [$inst getName]] $next
    $inst setDoNotTouch $keep
    dict set change_reasons [$inst getName] "smallest drive banned"
  }
}

# a2bb2oi and o2bb2ai split in two. The output gate keeps the original's
# drive, and both cells start where the original stood
dict for {kind plan} $decompositions {
  dict with plan {}
  foreach master_name [dict keys $banned] {
    if {![regexp "__${kind}_(\\d+)\$" $master_name -> drive]} {
      continue
    }
    set first_cell sky130_fd_sc_hd__${first}_1
    set second_cell sky130_fd_sc_hd__${second}_$drive
    if {![lib_cell_allowed $second_cell]} {
      set second_cell sky130_fd_sc_hd__${second}_1
    }
    check_decomposition $master_name $first_cell $second_cell $first_pins $second_pins
    foreach inst [dict get $banned $master_name] {
      set name [$inst getName]
      set place [list {*}[$inst getLocation] [$inst getOrient]]
      set first_inst [new_inst $first_cell eco_replace_${name}_1 $place 0]
      set second_inst [new_inst $second_cell eco_replace_${name}_2 $place [[master $first_cell] getWidth]]
      set link [new_net eco_replace_${name}_1_net]
      foreach {pin from} $first_pins {
        [$first_inst findITerm $pin] connect [pin_net $inst $from]
      }
      foreach {pin from} $second_pins {
        [$second_inst findITerm $pin] connect [pin_net $inst $from]
      }
      [$first_inst findITerm Y] connect $link
      [$second_inst findITerm B1] connect $link
      set output [pin_net $inst Y]
      odb::dbInst_destroy $inst
      [$second_inst findITerm Y] connect $output
      foreach changed [list $name [$first_inst getName] [$second_inst getName]] {
        dict set change_reasons $changed "$kind banned: $first into $second"
      }
    }
  }
}

# a delay cell becomes a chain of clock delay buffers at least as slow at ff,
# because no allowed cell alone is as slow as dlygate4sd3_1
proc chain_measure {name count} {
  set path [worst_path eco_replace_${name}_$count/X fast min]
  if {$path eq ""} {
    error "the chain for $name is on no timed hold path"
  }
  return [path_delay $path eco_replace_${name}_1/A eco_replace_${name}_$count/X]
}

proc add_chain_cell {name count input output place} {
  global chain_cell
  set inst [new_inst $chain_cell eco_replace_${name}_$count $place [expr {($count - 1) * [[master $chain_cell] getWidth]}]]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

set chain_report [open $report_dir/replace_delay_cells.rpt w]
puts $chain_report [format "%-28s %-30s %8s %8s %8s  %s" instance cell "ff ns" "hold ff" "setup ss" "chain: ff ns, hold ff, setup ss"]
foreach inst [lsort -command compare_names $delay_cells] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  lassign [dict get $delay_targets $name] target hold_before setup_before
  set input [pin_net $inst A]
  set output [pin_net $inst X]
  set place [list {*}[$inst getLocation] [$inst getOrient]]
  odb::dbInst_destroy $inst

  # lengthen until the original's delay is reached
  set count 1
  set last [add_chain_cell $name $count $input $output $place]
  set delay [chain_measure $name $count]
  while {$delay < $target} {
    if {$count >= $chain_limit} {
      error [format "%s: %d cells give %.3f ns at ff, short of %.3f" $name $count $delay $target]
    }
    set link [new_net eco_replace_${name}_${count}_net]
    [$last findITerm X] disconnect
    [$last findITerm X] connect $link
    incr count
    set last [add_chain_cell $name $count $link $output $place]
    set delay [chain_measure $name $count]
  }

  # fastest last cell that still gives the delay
  foreach cell $chain_trim_cells {
    replace_cell [get_cells [$last getName]] $cell
    if {[chain_measure $name $count] >= $target} {
      break
    }
    replace_cell [get_cells [$last getName]] $chain_cell
  }
  set delay [chain_measure $name $count]
  set hold [slack_through eco_replace_${name}_$count/X fast min]
  set setup [slack_through eco_replace_${name}_$count/X slow max]
  if {$setup ne "" && $setup < 0} {
    error [format "%s: the chain of %.3f ns at ff misses setup at ss by %.3f ns" $name $delay [expr {-$setup}]]
  }
  set cells {}
  for {set index 1} {$index <= $count} {incr index} {
    lappend cells [[[$block findInst eco_replace_${name}_$index] getMaster] getName]
  }
  puts $chain_report [format "%-28s %-30s %8.3f %8.3f %8.3f  %.3f %.3f %.3f %s" $name $master_name $target $hold_before \
    $setup_before $delay $hold $setup [join [lmap cell $cells {string map {sky130_fd_sc_hd__ ""} $cell}] " "]]
  set reason [format "delay cell banned: %.3f ns at ff by %d cells giving %.3f ns" $target $count $delay]
  dict set change_reasons $name $reason
  for {set index 1} {$index <= $count} {incr index} {
    dict set change_reasons eco_replace_${name}_$index $reason
  }
}
close $chain_report

# legalise and join supplies
global_connect
legalise [changed_since $start_cells]
require_no_banned

write_changes replace $start_cells

# the legaliser switches timing to placement estimates, so the frozen wires'
# extraction is read again for the report
read_spefs before
write_design_lists replace
report_eco replace "frozen wires extracted, changed nets estimated"
save_stage replace
