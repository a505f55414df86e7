source [file join [file dirname [info script]] .. .. flow genoa_lre setup.tcl]
source $flow_root/eco/kit.tcl
source $flow_root/flow/lib/flow.tcl
source $flow_root/eco/common.tcl
source $flow_root/eco/metal/common.tcl

# every object of the connection table exists in release 1.1, and each used
# spare still has its inputs on its group's ties and its output open
load_eco_stage $build_dir/before.odb
set block [ord::get_db_block]
set rows [read_connections $build_dir/map/connections.tsv]
set problems {}
foreach {instance pin net} $rows {
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    lappend problems "no instance $instance"
    continue
  }
  if {[$inst findITerm $pin] eq "NULL"} {
    lappend problems "no pin $instance/$pin"
  }
  if {![string match eco12_* $net] && [$block findNet $net] eq "NULL"} {
    lappend problems "no net $net"
  }
  if {[string match spare_* $instance]} {
    set old [[$inst findITerm $pin] getNet]
    set io [[[$inst findITerm $pin] getMTerm] getIoType]
    if {$io eq "OUTPUT" && $old ne "NULL"} {
      lappend problems "spare output $instance/$pin is already on [$old getName]"
    }
    if {$io eq "INPUT" && ($old eq "NULL" || ![string match spare_g*_tie_lo [$old getName]])} {
      lappend problems "spare input $instance/$pin is not on a low tie"
    }
  }
}
if {$problems ne {}} {
  error "connection table: [join $problems {; }]"
}
puts "connection table: [expr {[llength $rows] / 3}] connections checked against the database"
save_stage map
