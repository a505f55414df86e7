source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/flow.tcl
load_stage floorplan
set block [ord::get_db_block]

# taps, rows kept off the macro halos
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# supplies
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# core grid: met1 rails, met4 straps up, met5 straps across the die, over the macros too
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_strap_width \
  -pitch $met4_strap_pitch -offset $met4_strap_offset
add_pdn_stripe -grid core_grid -layer met5 -width $met5_strap_width \
  -pitch $met5_strap_pitch -offset $met5_strap_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# macros: the met5 straps land on the met4 rings of the SRAMs
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -default \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid macro_grid -layers {met4 met5}

pdngen -dont_add_pins

# supply pins at both ends of every met5 strap; the grid is fed there and nowhere else
set die [$block getDieArea]
set pin_length [dbu $feed_pin_length]
set feeds [open $build_dir/power_feeds.txt w]
puts $feeds "# net layer x_um y_um"
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set count 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
        continue
      }
      if {[$wire xMin] != [$die xMin] || [$wire xMax] != [$die xMax]} {
        continue
      }
      foreach x0 [list [$die xMin] [expr {[$die xMax] - $pin_length}]] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$wire getTechLayer] $x0 [$wire yMin] [expr {$x0 + $pin_length}] [$wire yMax]
        $bpin setPlacementStatus FIRM
        set x [microns [expr {$x0 + $pin_length / 2}]]
        set y [microns [expr {([$wire yMin] + [$wire yMax]) / 2}]]
        puts $feeds [format "%s met5 %.3f %.3f" $net_name $x $y]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "no met5 strap of $net_name reaches both die edges"
  }
  puts "feed points on $net_name: $count"
}
close $feeds

global_connect
check_power_grid -net $power_net
check_power_grid -net $ground_net
report_stage pdn
save_stage pdn
