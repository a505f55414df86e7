source [file join [file dirname [info script]] common.tcl]

load_eco_stage $build_dir/before.odb
read_spefs before
set block [ord::get_db_block]
set start_cells [cell_snapshot]
remove_fillers

# cleared registers: release 2.0's flop and release 2.1's register name. Each
# becomes the resettable scan flop of its drive
set cleared {
  u_ahb_slave.access_request$_DFF_P_ u_ahb_slave.access_request$_DFF_PN0_
  u_ahb_slave.u_acknowledge_sync.stage1$_DFF_P_ u_ahb_slave.u_acknowledge_sync.stage1$_DFF_PN0_
  u_ahb_slave.u_core_up_sync.stage1$_DFF_P_ u_ahb_slave.u_core_up_sync.stage1$_DFF_PN0_
  u_register_file.u_event_sync.stage1\\[0\\]$_DFF_P_ u_register_file.u_event_sync.stage1\\[0\\]$_DFF_PN0_
  u_register_file.u_event_sync.stage1\\[1\\]$_DFF_P_ u_register_file.u_event_sync.stage1\\[1\\]$_DFF_PN0_
  u_register_file.u_event_sync.stage1\\[2\\]$_DFF_P_ u_register_file.u_event_sync.stage1\\[2\\]$_DFF_PN0_
}
set resettable {
  sky130_fd_sc_hd__sdfxtp_1 sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__sdfxtp_2 sky130_fd_sc_hd__sdfrtp_2
}

# nets the fix starts from: rst_n after its input buffer at the core's
# synchroniser, the test_mode port, the request's hclk leaf and scan enable
set request [find_instance {u_ahb_slave.access_request$_DFF_P_}]
set core_reset [find_instance {u_core_reset.stage1$_DFF_PN0_}]
set rst_n_source [pin_net $core_reset RESET_B]
set test_mode_source [find_net test_mode]
set scan_enable_net [pin_net $request SCE]
set bus_clock_net [pin_net $request CLK]
set core_up_last [find_instance {u_ahb_slave.u_core_up_sync.stage2$_DFF_P_}]
set core_up_last_net [pin_net $core_up_last Q]

proc new_cell {master_name name near} {
  global block change_reasons fix_reason
  set inst [odb::dbInst_create $block [cell_master $master_name] $name]
  if {$inst eq "NULL"} {
    error "could not create $name"
  }
  lassign [$near getLocation] x y
  $inst setOrient [$near getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set change_reasons $name $fix_reason
  return $inst
}

# a cell moved to the centre of others, legalised later
proc place_at {inst others} {
  set xs 0
  set ys 0
  foreach other $others {
    lassign [$other getLocation] x y
    incr xs $x
    incr ys $y
  }
  set count [llength $others]
  $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
}

proc new_signal {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "could not create net $name"
  }
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# the scan successor of a flop: the one cell whose SCD its output feeds
proc scan_successor {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "[$net getName] feeds [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# rst_n and test_mode reach the bus side through buffers of their own at the
# far end of their nets, so that the long new branches load no net of
# release 2.0; repair buffers the branches
set fix_reason "release 2.1: rst_n and test_mode to the bus side"
proc tap {source name near_x near_y} {
  global block
  set inst [odb::dbInst_create $block [cell_master sky130_fd_sc_hd__buf_8] $name]
  $inst setLocation $near_x $near_y
  $inst setPlacementStatus PLACED
  connect $inst A $source
  set net [new_signal ${name}_net]
  connect $inst X $net
  dict set ::change_reasons $name $::fix_reason
  return $net
}
lassign [$core_reset getLocation] x y
set rst_n_net [tap $rst_n_source eco21_rst_n_tap $x $y]
set port_box [[lindex [[$block findBTerm test_mode] getBPins] 0] getBBox]
set test_mode_net [tap $test_mode_source eco21_test_mode_tap [$port_box xMin] [expr {[$port_box yMax] + 2720}]]

# the core's reset on hclk, beside the bus slave
set fix_reason "release 2.1: rst_n synchronised on hclk"
set bus_reset_net [new_signal bus_rst_n]
set tie [new_cell sky130_fd_sc_hd__conb_1 {u_bus_reset.stage1$_DFF_PN0__tie} $request]
set tie_net [new_signal u_bus_reset.tie]
connect $tie HI $tie_net
set reset_first [new_cell sky130_fd_sc_hd__sdfrtp_1 {u_bus_reset.stage1$_DFF_PN0_} $request]
set reset_first_net [new_signal u_bus_reset.stage1]
set reset_last [new_cell sky130_fd_sc_hd__sdfrtp_1 {u_bus_reset.stage2$_DFF_PN0_} $request]
set reset_last_net [new_signal u_bus_reset.stage2]
set bypass [new_cell sky130_fd_sc_hd__mux2_4 u_bus_reset.u_bypass $request]
foreach {inst d q} [list $reset_first $tie_net $reset_first_net $reset_last $reset_first_net $reset_last_net] {
  connect $inst D $d
  connect $inst Q $q
  connect $inst RESET_B $rst_n_net
  connect $inst CLK $bus_clock_net
  connect $inst SCE $scan_enable_net
}
connect $reset_last SCD $reset_first_net
connect $bypass A0 $reset_last_net
connect $bypass A1 $rst_n_net
connect $bypass S $test_mode_net
connect $bypass X $bus_reset_net

# each cleared register becomes the resettable scan flop of its drive, in
# its place, with every connection kept and its reset on bus_rst_n
set fix_reason "release 2.1: cleared by the core's reset"
set renamed [dict create]
foreach {old_name new_name} $cleared {
  set old [find_instance [plain_name $old_name]]
  set master_name [dict get $resettable [[$old getMaster] getName]]
  set pins {}
  foreach iterm [$old getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  lassign [$old getLocation] x y
  set orient [$old getOrient]
  odb::dbInst_destroy $old
  set inst [odb::dbInst_create $block [cell_master $master_name] $new_name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    connect $inst $pin $net
  }
  connect $inst RESET_B $bus_reset_net
  dict set change_reasons $old_name $fix_reason
  dict set change_reasons $new_name $fix_reason
  dict set renamed [plain_name $old_name] $inst
}
set request [dict get $renamed {u_ahb_slave.access_request$_DFF_P_}]

# the transfer state sees the cleared request through a flop of its own,
# reset by hresetn: it takes the loads of the request that compute settled,
# all but the request's own next state, its path to the core and the chain
set fix_reason "release 2.1: the transfer state's view of the cleared request"
set request_view [new_cell sky130_fd_sc_hd__sdfrtp_1 {u_ahb_slave.request_seen$_DFF_PN0_} $request]
set request_view_net [new_signal u_ahb_slave.request_seen]
set request_net [pin_net $request Q]
set next_state ""
foreach iterm [[pin_net $request D] getITerms] {
  if {[$iterm isOutputSignal]} {
    set next_state [$iterm getInst]
  }
}
set moved {}
foreach iterm [$request_net getITerms] {
  set load [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[$iterm isOutputSignal] || $pin eq "SCD" || $load eq $next_state} {
    continue
  }
  if {[string match *__buf_* [[$load getMaster] getName]]} {
    set reaches_core 0
    foreach far [[pin_net $load X] getITerms] {
      if {[plain_name [[$far getInst] getName]] eq {u_core_registers.u_request_sync.stage1$_DFF_PN0_}} {
        set reaches_core 1
      }
    }
    if {$reaches_core} {
      continue
    }
  }
  $iterm disconnect
  [$load findITerm $pin] connect $request_view_net
  lappend moved [$load getName]/$pin
}
if {[llength $moved] != 1} {
  error "the request's view takes [llength $moved] loads ($moved), not the one of settled"
}
puts "u_ahb_slave.request_seen takes $moved"
connect $request_view D $request_net
connect $request_view Q $request_view_net
connect $request_view RESET_B [pin_net [find_instance {u_register_file.core_up_delayed$_DFF_PN0_}] RESET_B]
connect $request_view CLK [pin_net $request CLK]
connect $request_view SCE [pin_net $request SCE]
set view_successor [scan_successor $request_net]
connect $request_view SCD $request_net
connect $view_successor SCD $request_view_net

# the bypass drives bus_rst_n from amid the cleared flops, which lie in two
# groups, by the bus slave and 450 um south at the event toggles
place_at $bypass [dict values $renamed]

# scan: the reset synchroniser follows core_up's second stage in its chain,
# in the chain's hclk piece
set successor [scan_successor $core_up_last_net]
connect $reset_first SCD $core_up_last_net
connect $successor SCD $reset_last_net
set chain_inserts [list [$core_up_last_net getName] [$reset_first getName] [$successor getName] \
  [$request_net getName] [$request_view getName] [$view_successor getName]]

# legalise the new and replaced cells alone
global_connect
legalise [changed_since $start_cells]
require_no_banned
write_changes change $start_cells

set out [open $report_dir/change_scan.txt w]
puts $out [join $chain_inserts \t]
close $out

# the chains as stitched: renamed flops in their places, the reset
# synchroniser after core_up's second stage and the request's view after the
# request
if {![info exists ::env(FUNC_CHAINS_START)]} {
  error "FUNC_CHAINS_START names no scan chain file"
}
set after [dict create]
dict set after u_ahb_slave.u_core_up_sync.stage2\$_DFF_P_ \
  [list {u_bus_reset.stage1$_DFF_PN0_} {u_bus_reset.stage2$_DFF_PN0_}]
dict set after u_ahb_slave.access_request\$_DFF_PN0_ [list {u_ahb_slave.request_seen$_DFF_PN0_}]
set in [open $::env(FUNC_CHAINS_START)]
set out [open $build_dir/scan_chains.txt w]
set inserted 0
while {[gets $in line] >= 0} {
  set chain {}
  foreach name [lrange $line 1 end] {
    foreach {old_name new_name} $cleared {
      if {$name eq [plain_name $old_name]} {
        set name [plain_name $new_name]
      }
    }
    lappend chain $name
    if {[dict exists $after $name]} {
      lappend chain {*}[dict get $after $name]
      incr inserted [llength [dict get $after $name]]
    }
  }
  puts $out [join [concat [lindex $line 0] $chain] " "]
}
close $in
close $out
if {$inserted != 3} {
  error "$inserted new flops put into the chain file, not 3"
}

read_spefs before
write_design_lists change
report_eco change "release 2.0 wires extracted, changed nets estimated"
save_stage change
