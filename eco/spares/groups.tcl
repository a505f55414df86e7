# spare groups: the cell mix, the planned points, and the placing and tying
# of a group's cells, shared by release 1.1 and release 2.0

proc read_spare_mix {file} {
  global banned_cells
  set cell_prefix sky130_fd_sc_hd__
  set mix {}
  set in [open $file]
  foreach line [split [read $in] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    lassign $line cell count
    set master $cell_prefix$cell
    if {[odb::dbDatabase_findMaster [ord::get_db] $master] eq "NULL"} {
      error "spare mix: no cell $master"
    }
    if {$master in $banned_cells} {
      error "spare mix: $cell is banned in the updated kit"
    }
    lappend mix $cell $count
  }
  close $in
  return $mix
}

proc read_spare_plan {file} {
  set groups {}
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    lassign $line group x y region
    lappend groups $group $x $y $region
  }
  close $in
  if {[llength $groups] == 0} {
    error "spare plan $file holds no group"
  }
  return $groups
}

# free-running leaf nets of the core clock: nets with flop sinks that the
# clock reaches through buffers alone, with no clock gate between
proc core_leaf {net} {
  global tree_clock
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $tree_clock} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {__(clkbuf|clkinv|buf|inv)_} $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# cells of a block of rows around a point, from the left
proc place_block {members x y rows} {
  set row_height 2.72
  set total 0
  foreach inst $members {
    set total [expr {$total + [microns [[$inst getMaster] getWidth]]}]
  }
  set row_width [expr {$total / $rows + 4.0}]
  set left [expr {$x - $row_width / 2}]
  set cursor $left
  set row 0
  foreach inst $members {
    set width [microns [[$inst getMaster] getWidth]]
    if {$cursor + $width > $left + $row_width} {
      set cursor $left
      incr row
    }
    $inst setLocation [dbu $cursor] [dbu [expr {$y + ($row - $rows / 2.0) * $row_height}]]
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + $width + 0.46}]
  }
}

proc tie_inputs {inst low high} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    switch [$mterm getName] {
      CLK {}
      RESET_B {$iterm connect $high}
      default {$iterm connect $low}
    }
  }
}

proc tie_cell {name} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] sky130_fd_sc_hd__conb_1] $name]
  set low [odb::dbNet_create $block ${name}_lo]
  set high [odb::dbNet_create $block ${name}_hi]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  return [list $tie $low $high]
}

