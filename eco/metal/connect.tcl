source [file join [file dirname [info script]] .. .. flow genoa_lre setup.tcl]
source $flow_root/eco/kit.tcl
source $flow_root/flow/lib/flow.tcl
source $flow_root/eco/common.tcl
source $flow_root/eco/metal/common.tcl

# spare inputs leave their ties for the patch nets, loads leave their old
# nets, and reset pins move to a high tie. Nothing is placed or sized
load_eco_stage $build_dir/map.odb
set block [ord::get_db_block]
set created 0
set moved 0
foreach {instance pin name} [read_connections $build_dir/map/connections.tsv] {
  set inst [$block findInst $instance]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    incr created
  }
  set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch [lindex $held 0]
  $net setDoNotTouch [lindex $held 1]
  incr moved
}

# every patch net has one driver and a load
set problems {}
foreach net [$block getNets] {
  if {![string match eco12_* [$net getName]]} {
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads < 1} {
    lappend problems "[$net getName]: $drivers drivers, $loads loads"
  }
}
if {$problems ne {}} {
  error "patch nets: [join $problems {; }]"
}
puts "connected $moved pins, $created patch nets"
write_design_lists connect
save_stage connect
