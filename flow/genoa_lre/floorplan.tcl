source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/flow.tcl
file mkdir $build_dir
set_thread_count $thread_count
set sram_view_lefs [read_timing_views]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_view_lefs {
  read_lef $lef
}
read_verilog $netlist_file
link_design $design
read_sdc $sdc_file

# the outline is fixed; the netlist's share of it is printed for the record
set block [ord::get_db_block]
set tap [[ord::get_db] findMaster $tap_master]
set tap_share [expr {[microns [$tap getWidth]] / $tap_spacing}]
set std_area [expr {[cell_area {CORE}] * $cell_growth}]
set macro_area [cell_area {BLOCK}]
set core_area [expr {$core_width * $core_height}]
set share [expr {($std_area + $macro_area * (1.0 - $tap_share)) / $core_area + $tap_share}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, %.1f%% of the core %.2f x %.2f, die %.2f x %.2f" \
  $std_area $macro_area [expr {100.0 * $share}] $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    make_tracks [$layer getName] \
      -x_pitch [microns [$layer getPitchX]] -x_offset [microns [$layer getOffsetX]] \
      -y_pitch [microns [$layer getPitchY]] -y_offset [microns [$layer getOffsetY]]
  }
}

# a top edge must sit macro_top_offset above a multiple of macro_top_grid
proc top_fits {top} {
  global macro_top_grid macro_top_offset macro_top_tolerance
  set rest [expr {fmod($top, $macro_top_grid)}]
  return [expr {abs($rest - $macro_top_offset) <= $macro_top_tolerance}]
}

set south [row_macros $macro_row_south]
set north [row_macros $macro_row_north]
set row_width [expr {4 * $macro_gap}]
foreach inst $south {
  set row_width [expr {$row_width + [microns [[$inst getMaster] getWidth]]}]
}
set side_channel [expr {floor(($core_width - $row_width) / 2.0 / $site_width) * $site_width}]
if {$side_channel < $side_channel_min} {
  error [format "side channels of %.2f um are under %.2f um" $side_channel $side_channel_min]
}

foreach row {south north} orientation {R0 MX} {
  set x [expr {$core_x0 + $side_channel}]
  foreach inst [set $row] {
    set width [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    if {$row eq "south"} {
      set step [expr {int(ceil($edge_channel / $row_height))}]
      while {![top_fits [expr {$core_y0 + $step * $row_height + $height}]]} {
        incr step
      }
    } else {
      set step [expr {int(floor(($core_height - $edge_channel - $height) / $row_height))}]
      while {![top_fits [expr {$core_y0 + $step * $row_height + $height}]]} {
        incr step -1
      }
    }
    set y [expr {$core_y0 + $step * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set halo [dbu $macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts [format "macro %-45s %s %9.2f %9.2f" [$inst getName] $orientation $x $y]
    set x [expr {ceil(($x + $width + $macro_gap) / $site_width) * $site_width}]
  }
}

# soft blockages in the channels between macros, where the placer would
# otherwise crowd the mouths that the port buses route through
foreach row {south north} {
  set insts [set $row]
  for {set i 0} {$i < [llength $insts] - 1} {incr i} {
    set west [[lindex $insts $i] getBBox]
    set east [[lindex $insts [expr {$i + 1}]] getBBox]
    set y0 [microns [expr {max([$west yMin], [$east yMin])}]]
    set y1 [microns [expr {min([$west yMax], [$east yMax])}]]
    create_blockage -soft -region [list [microns [$west xMax]] $y0 [microns [$east xMin]] $y1]
  }
}

# pins
proc port_bits {base} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list -1 $name]
    } elseif {[regexp {^(.*)\[(\d+)\]$} $name -> stem index] && $stem eq $base} {
      lappend bits [list $index $name]
    }
  }
  if {$bits eq {}} {
    error "no port $base"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc expand_ports {bases} {
  set names {}
  foreach base $bases {
    lappend names {*}[port_bits $base]
  }
  return $names
}

proc on_track {layer_name coordinate axis} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$axis eq "x"} {
    set pitch [microns [$layer getPitchX]]
    set offset [microns [$layer getOffsetX]]
  } else {
    set pitch [microns [$layer getPitchY]]
    set offset [microns [$layer getOffsetY]]
  }
  return [expr {$offset + round(($coordinate - $offset) / $pitch) * $pitch}]
}

set pin_order [open $build_dir/pin_order.txt w]
puts $pin_order "# edge port layer x_um y_um"

proc record_pin {edge name} {
  global pin_order
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  puts $pin_order [format "%-6s %-14s %-5s %9.3f %9.3f" $edge $name [[$box getTechLayer] getName] $x $y]
}

proc place_side_pins {edge names first_y x} {
  global pin_layer_side pin_pitch_side
  set y $first_y
  foreach name $names {
    set track [on_track $pin_layer_side $y y]
    place_pin -pin_name $name -layer $pin_layer_side -location [list $x $track] -force_to_die_boundary
    record_pin $edge $name
    set y [expr {$y + $pin_pitch_side}]
  }
}

# pins on the north and south edges alternate between the two layers; each
# group is centred on its own x
proc place_top_pins {edge groups y} {
  global pin_layers_top pin_pitch_top
  set step [expr {$pin_pitch_top / [llength $pin_layers_top]}]
  foreach group $groups {
    lassign $group centre names
    set x [expr {$centre - ([llength $names] - 1) * $step / 2.0}]
    set layer_index 0
    foreach name $names {
      set layer [lindex $pin_layers_top [expr {$layer_index % [llength $pin_layers_top]}]]
      set track [on_track $layer $x x]
      place_pin -pin_name $name -layer $layer -location [list $track $y] -force_to_die_boundary
      record_pin $edge $name
      set x [expr {$x + $step}]
      incr layer_index
    }
  }
}

# names shared out in order over the channel mouths between macros
proc mouth_groups {names insts} {
  global pin_pitch_top pin_layers_top
  set gaps [row_gaps $insts]
  set per_gap [expr {int(ceil(double([llength $names]) / [llength $gaps]))}]
  set groups {}
  set index 0
  foreach gap $gaps {
    lassign $gap x0 x1
    set group [lrange $names $index [expr {$index + $per_gap - 1}]]
    incr index $per_gap
    if {[llength $group] * $pin_pitch_top / [llength $pin_layers_top] > $x1 - $x0} {
      error "[llength $group] pins do not fit a channel mouth of [expr {$x1 - $x0}] um"
    }
    lappend groups [list [expr {($x0 + $x1) / 2.0}] $group]
  }
  return $groups
}

proc row_gaps {insts} {
  set gaps {}
  for {set i 0} {$i < [llength $insts] - 1} {incr i} {
    set west [[lindex $insts $i] getBBox]
    set east [[lindex $insts [expr {$i + 1}]] getBBox]
    lappend gaps [list [microns [$west xMax]] [microns [$east xMin]]]
  }
  return $gaps
}

set band_centre [expr {([microns [[[lindex $south 0] getBBox] yMax]] + [microns [[[lindex $north 0] getBBox] yMin]]) / 2.0}]

set names [expand_ports $pins_corner]
place_side_pins corner $names [expr {$core_y0 + $corner_pin_offset}] 0

set names [expand_ports $pins_west]
place_side_pins west $names [expr {$band_centre - ([llength $names] - 1) * $pin_pitch_side / 2.0}] 0

set names [expand_ports $pins_east]
place_side_pins east $names [expr {$band_centre - ([llength $names] - 1) * $pin_pitch_side / 2.0}] $die_width

place_top_pins north [mouth_groups [expand_ports $pins_north] $north] $die_height

# each chain enters and leaves the south edge within its own strip of the core,
# since the chains are stitched in strips from west to east
set chains [llength [port_bits scan_in]]
set groups [list [list [expr {($core_x0 + $core_x1) / 2.0}] [expand_ports $pins_scan_control]]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set centre [expr {$core_x0 + ($chain + 0.5) * $core_width / $chains}]
  lappend groups [list $centre [list "scan_in\[$chain\]" "scan_out\[$chain\]"]]
}
place_top_pins south $groups 0
close $pin_order

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne {}} {
  error "ports without a place: $unplaced"
}

if {[file exists $flow_dir/scan_swap.tcl]} {
  source $flow_dir/scan_swap.tcl
}

report_stage floorplan
save_stage floorplan
