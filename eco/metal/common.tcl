# instance, pin and net of each row of a connection table
proc read_connections {path} {
  set rows {}
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 4 || [lindex $fields 0] ne "connect"} {
      error "$path: unreadable line: $line"
    }
    lappend rows {*}[lrange $fields 1 3]
  }
  close $in
  if {$rows eq {}} {
    error "$path: no connections"
  }
  return $rows
}

# nets whose pins differ from the before stage's
proc changed_nets {} {
  global report_dir
  set before [dict create]
  set in [open $report_dir/before_nets.txt]
  while {[gets $in line] >= 0} {
    dict set before [lindex $line 0] [lindex $line 1]
  }
  close $in
  set changed [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  return $changed
}

# metal fill of met1 to met4 only; met5 fill stays as released
proc routing_fill {fill} {
  return [expr {[[$fill getTechLayer] getName] in {met1 met2 met3 met4}}]
}
