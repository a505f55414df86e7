source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/flow.tcl
load_corner_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1
set block [ord::get_db_block]

# geometry of the channels
set south [row_macros $macro_row_south]
lassign [core_box] core_x0 - core_x1 -
lassign [band_box {0 1 2 3 4}] - band_y0 - band_y1
set spine_y [expr {($band_y0 + $band_y1) / 2.0}]
set west_x [expr {($core_x0 + [microns [[[lindex $south 0] getBBox] xMin]]) / 2.0}]
set east_x [expr {([microns [[[lindex $south end] getBBox] xMax]] + $core_x1) / 2.0}]
set channels [list $west_x]
for {set column 0} {$column < [llength $south] - 1} {incr column} {
  set left [microns [[[lindex $south $column] getBBox] xMax]]
  set right [microns [[[lindex $south [expr {$column + 1}]] getBBox] xMin]]
  lappend channels [expr {($left + $right) / 2.0}]
}
lappend channels $east_x

# a trunk stage is a row of cells in series that keeps the clock's sense,
# such as a pair of inverters
proc trunk_stage {name x y input {cells {}}} {
  global block trunk_cells
  if {$cells eq {}} {
    set cells $trunk_cells
  }
  set net $input
  set index 0
  set x_cell [dbu $x]
  foreach master_name $cells {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${name}_$index]
    set output [odb::dbNet_create $block ${name}_${index}_out]
    $output setSigType CLOCK
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $output
      }
    }
    $inst setLocation $x_cell [dbu $y]
    $inst setPlacementStatus PLACED
    set x_cell [expr {$x_cell + [$master getWidth]}]
    set net $output
    incr index
  }
  return $net
}

# sinks of the core clock, taken off its port net before the trunk is built
set clock_net [[$block findBTerm $tree_clock] getNet]
set sinks [$clock_net getITerms]

# trunk: from the pin north along the west channel to the band, with a
# stage at the pin and others at most trunk_step apart
set pin_box [[lindex [[$block findBTerm $tree_clock] getBPins] 0] getBBox]
set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set stages [expr {int(ceil(($spine_y - $pin_y) / $trunk_step))}]
set net $clock_net
set trunk_nets {}
for {set stage 0} {$stage <= $stages} {incr stage} {
  set y [expr {$pin_y + $stage * ($spine_y - $pin_y) / $stages}]
  set net [trunk_stage clock_trunk_$stage $west_x $y $net]
  lappend trunk_nets $net
}

# spine: east along the band's centre line from where the trunk enters the
# band; each spine net covers the stretch up to the next stage
set stages [expr {int(ceil(($east_x - $west_x) / $trunk_step))}]
set spine_starts [list $west_x]
set spine_nets [list $net]
for {set stage 1} {$stage < $stages} {incr stage} {
  set x [expr {$west_x + $stage * ($east_x - $west_x) / $stages}]
  set net [trunk_stage clock_spine_$stage $x $spine_y $net]
  lappend trunk_nets $net
  lappend spine_starts $x
  lappend spine_nets $net
}

proc spine_net_at {x} {
  global spine_starts spine_nets
  set found [lindex $spine_nets 0]
  foreach start $spine_starts net $spine_nets {
    if {$x >= $start} {
      set found $net
    }
  }
  return $found
}

# ribs: each channel has a head on the spine for each half of the band, for
# the rib that the tree builder grows there. One head for both halves gave the
# tree of the fourth channel 705 sinks and three buffer levels, the latest
# branch of the tree (3.85 ns). More heads feed the clock gates of the channel
# straight, so that the spine carries a few small inputs only
proc sink_key {iterm} {
  return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set tap_nets {}
set rib_nets [dict create]
set taps {}
set index 0
foreach x $channels {
  foreach side {south north} y [list [expr {$spine_y - 2 * $row_height}] [expr {$spine_y + 4 * $row_height}]] {
    set net [trunk_stage clock_rib_${index}_$side $x $y [spine_net_at $x] $rib_cells]
    dict set rib_nets $index,$side $net
    dict set taps clock_rib_${index}_${side}_0/A {}
    lappend tap_nets $net
  }
  incr index
}

proc nearest_channel {x} {
  global channels
  set nearest 0
  for {set index 1} {$index < [llength $channels]} {incr index} {
    if {abs($x - [lindex $channels $index]) < abs($x - [lindex $channels $nearest])} {
      set nearest $index
    }
  }
  return $nearest
}

proc sink_centre {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# every sink but the clock gates goes to the rib of the nearest channel on its
# side of the spine
set gates {}
set sram_pins {}
set sram_iterms {}
foreach sink $sinks {
  set master [[$sink getInst] getMaster]
  if {[string match *dlclkp* [$master getName]]} {
    lappend gates [$sink getInst]
    continue
  }
  if {[$master getType] eq "BLOCK"} {
    lappend sram_pins [sink_key $sink]
    dict set sram_iterms [sink_key $sink] $sink
  }
  lassign [sink_centre $sink] sink_x sink_y
  set channel [nearest_channel $sink_x]
  set side [expr {$sink_y < $spine_y ? "south" : "north"}]
  $sink disconnect
  $sink connect [dict get $rib_nets $channel,$side]
  dict lappend taps clock_rib_${channel}_${side}_0/A [sink_key $sink]
}

# clock gates: a gate that drives more than gate_group_size sinks is copied,
# one copy for each group of sinks that lie together; every copy takes the
# enable of the original and stands at its group's centre. Gate heads, fed
# from the spine, drive the gates straight, so that no gated branch is deeper
# than a rib
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sink_groups {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set points [lmap sink $sinks {list $sink {*}[inst_centre [$sink getInst]]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis 1
  if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]} {
    set axis 2
  }
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [sink_groups [lrange $sorted $half end] $limit]]
}

set gate_nets {}
set gate_clock_pins {}
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  set copy 0
  foreach group [sink_groups $loads $gate_group_size] {
    if {$copy == 0} {
      set cell $gate
      lappend gate_nets [$output getNet]
    } else {
      set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$copy"]
      foreach pin {GATE SCE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gate getName]_copy_${copy}_out"]
      $net setSigType CLOCK
      [$cell findITerm GCLK] connect $net
      lappend gate_nets $net
      foreach sink $group {
        $sink disconnect
        $sink connect $net
      }
    }
    set x 0
    set y 0
    foreach sink $group {
      lassign [inst_centre [$sink getInst]] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    dict set taps [$cell getName]/CLK [lmap sink $group {sink_key $sink}]
    set clock_pin [$cell findITerm CLK]
    $clock_pin disconnect
    lappend gate_clock_pins $clock_pin
    incr copy
  }
}

# gate heads: the gates beside each half of the band by a channel are split
# into groups of at most gates_per_head that lie together, and each group
# gets a head of its own on the spine at the channel. One head for all the
# gates of a half drove up to 29 gates over 0.45 pF of wire and left 0.60 ns
# of slew at the slow corner; heads at the groups' centres loaded the spine
# with their stubs (0.71 pF, 0.69 ns of slew) and made the tree 0.7 ns longer
set sides {}
foreach pin $gate_clock_pins {
  lassign [inst_centre [$pin getInst]] pin_x pin_y
  set channel [nearest_channel [microns $pin_x]]
  set side [expr {[microns $pin_y] < $spine_y ? "south" : "north"}]
  dict lappend sides $channel,$side $pin
}
dict for {key pins} $sides {
  lassign [split $key ,] channel side
  set x [lindex $channels $channel]
  set y [expr {$side eq "north" ? $spine_y + 2 * $row_height : $spine_y - 4 * $row_height}]
  set group_index 0
  foreach group [sink_groups $pins $gates_per_head] {
    set head [trunk_stage clock_gates_${channel}_${side}_$group_index $x $y [spine_net_at $x] $gate_head_cells]
    foreach pin $group {
      $pin connect $head
    }
    incr group_index
  }
}

# trunk and spine on double width. The spine runs on met3, whose capacitance
# the late kit update raises, so it keeps spine_spacing to its neighbours:
# from 0.6 to 1.2 um the coupling falls from about 0.079 to 0.050 fF/um a side
create_ndr -name clock_trunk -width *2 -spacing *2
create_ndr -name clock_spine -width *2 -spacing [list met1:met2 *2 met3 $spine_spacing met4 *2]
foreach net $trunk_nets {
  if {$net in $spine_nets} {
    assign_ndr -ndr clock_spine -net [$net getName]
  } else {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
detailed_placement

# the tree builder takes the ribs, the gated clocks behind them and the other
# clocks from their ports
set tree_nets [lmap net [concat $tap_nets $gate_nets] {$net getName}]
foreach clock [all_clocks] {
  set port [get_name [get_property $clock sources]]
  if {$port ne $tree_clock} {
    lappend tree_nets [[[$block findBTerm $port] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $tree_buffers \
  -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter
detailed_placement
set_propagated_clock [all_clocks]

# early and late arrival of the rising edge at every register clock pin of a
# clock, read from report_arrival
proc clock_arrivals {clock} {
  set head "($clock ^) r "
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set arrivals [get_full_name $pin] [list $early $late]
    }
  }
  return $arrivals
}

# balance: a tap whose sinks all come more than balance_window before the
# latest sink gets one more buffer at its head, round by round; the near taps
# are left early by up to that window. Arrivals are taken on global routes,
# because placement estimates saw the deep rib of the matcher early by 0.4 ns
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing
set sram_clock_pins {}
foreach pin [all_registers -clock $tree_clock -clock_pins] {
  if {[get_full_name $pin] in $sram_pins} {
    dict set sram_clock_pins [get_full_name $pin] $pin
  }
}
for {set round 0} {$round < $balance_rounds} {incr round} {
  set arrivals [dict map {pin times} [clock_arrivals $tree_clock] {lindex $times 1}]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set added 0
  set delayed {}
  dict for {head keys} $taps {
    set times {}
    foreach key $keys {
      if {[dict exists $arrivals $key]} {
        lappend times [dict get $arrivals $key]
      }
    }
    if {$times eq {}} {
      continue
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    if {$earliest < $latest - $balance_window && $last + $balance_step < $latest} {
      set name clock_balance_${round}_$added
      set inst [$block findInst [file dirname $head]]
      set box [$inst getBBox]
      insert_buffer -buffer_cell $balance_cell -load_pins [get_pins $head] -buffer_name $name -net_name ${name}_out \
        -location [list [microns [$box xMin]] [microns [$box yMin]]]
      lappend delayed {*}$keys
      incr added
    }
  }

  # the tree builder clocks an SRAM early where its read paths gain; a pin
  # more than balance_window early gets a buffer of its own
  dict for {key pin} $sram_clock_pins {
    if {$key ni $delayed && [dict get $arrivals $key] < $latest - $balance_window} {
      set name clock_balance_${round}_$added
      set box [[dict get $sram_iterms $key] getBBox]
      insert_buffer -buffer_cell $balance_cell -load_pins $pin -buffer_name $name -net_name ${name}_out \
        -location [list [microns [$box xMin]] [microns [$box yMin]]]
      incr added
    }
  }
  puts "balance round $round: [format %.3f $latest] ns latest at [lindex [lsort -real -stride 2 -index 1 $arrivals] end-1], $added taps delayed"
  if {$added == 0} {
    break
  }
  detailed_placement
  global_route -allow_congestion
  estimate_parasitics -global_routing
}
check_placement

proc report_tree {label} {
  global build_dir tree_clock latency_limit skew_limit sram_pins
  set arrivals [clock_arrivals $tree_clock]
  set late [lsort -real -index 1 [lmap {pin times} $arrivals {list $pin [lindex $times 1]}]]
  set early [lsort -real -index 1 [lmap {pin times} $arrivals {list $pin [lindex $times 0]}]]
  set srams [llength [lmap pin [dict keys $arrivals] {if {$pin in $sram_pins} {set pin} continue}]]
  lassign [lindex $late 0] first_pin first
  lassign [lindex $late end] last_pin last
  set earliest [lindex $early 0 1]
  set out [open $build_dir/reports/cts_$label.rpt w]
  puts $out [format "clock tree %s: %d sinks, %d of them SRAM clock pins" $label [dict size $arrivals] $srams]
  puts $out [format "insertion delay %.3f ns (limit %.1f) at %s" $last $latency_limit $last_pin]
  puts $out [format "earliest sink   %.3f ns at %s" $first $first_pin]
  puts $out [format "skew            %.3f ns (limit %.1f), late arrivals" [expr {$last - $first}] $skew_limit]
  puts $out [format "spread          %.3f ns, latest late against earliest early arrival, derates included" \
    [expr {$last - $earliest}]]
  foreach arrival $late {
    if {[lindex $arrival 0] in $sram_pins} {
      puts $out [format "  sram %-60s %.3f" {*}$arrival]
    }
  }
  close $out
  set in [open $build_dir/reports/cts_$label.rpt]
  puts [read $in]
  close $in
}

file mkdir $build_dir/reports
report_tree global_routes

# port budgets now count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file

# repair: setup is bound by the slow corner and hold by the fast one
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_tree repaired

# the late kit update adds a tenth to the capacitance of met1 to met3
load_layer_rc $late_cap_scale $late_cap_layers
estimate_parasitics -placement
report_tree repaired_late_cap
load_layer_rc 1.0 {}
load_cut_resistance
estimate_parasitics -placement

report_stage cts
report_corner_timing cts
save_stage cts
