# release 2.1 stages read release 2.0's settings, then the ECO's procedures
source [file join [file dirname [info script]] .. .. flow genoa_lre_compact setup.tcl]
source $flow_root/flow/lib/flow.tcl
source $flow_root/eco/common.tcl
source $flow_root/eco/metal/common.tcl

# instances and nets by name, with the brackets of bus bits unescaped
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc instance_index {} {
  global instance_names
  set instance_names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set instance_names [plain_name [$inst getName]] $inst
  }
}

proc find_instance {name} {
  global instance_names
  if {![info exists instance_names]} {
    instance_index
  }
  if {![dict exists $instance_names $name]} {
    error "no instance $name"
  }
  return [dict get $instance_names $name]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    foreach candidate [[ord::get_db_block] getNets] {
      if {[plain_name [$candidate getName]] eq $name} {
        return $candidate
      }
    }
    error "no net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc cell_master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $found
}

# worst setup at ss and hold at ff through each changed net
proc changed_path_slacks {} {
  set rows {}
  dict for {name net} [changed_nets] {
    set pins [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]]
    if {$pins eq ""} {
      continue
    }
    set row [list $name]
    foreach {scene delay} {slow max fast min} {
      set path [lindex [find_timing_paths -through $pins -path_delay $delay -scene $scene] 0]
      if {$path eq ""} {
        lappend row - -
      } else {
        lappend row [get_property $path slack] [get_full_name [get_property $path endpoint]]
      }
    }
    lappend rows $row
  }
  return $rows
}
