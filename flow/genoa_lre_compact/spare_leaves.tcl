# a spare flop that the tree builder left on a leaf of its own, or on one of
# spares alone, moves to the free-running leaf of the nearest core flop, and
# the buffer of the emptied leaf goes
source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/flow.tcl
source $flow_root/eco/spares/groups.tcl
set ::clock_tree_built 1
read_corner_views
read_db $build_dir/tree/cts.odb
read_sdc $sdc_file
load_layer_rc 1.0 {}
load_cut_resistance
set_thread_count $thread_count
set_placement_padding -masters $padded_masters -left 1 -right 1
set block [ord::get_db_block]

proc is_flop {inst} {
  return [regexp {__s?e?df} [[$inst getMaster] getName]]
}

# free-running leaves and the core flops on them
set leaf_flops {}
set checked [dict create]
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {![dict exists $checked [$net getName]]} {
    dict set checked [$net getName] [core_leaf $net]
  }
  if {[dict get $checked [$net getName]]} {
    lappend leaf_flops $net {*}[centre $inst]
  }
}

set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_*sdfrtp* [$inst getName]]} {
    lappend spare_flops $inst
  }
}
set moved 0
set removed 0
foreach inst $spare_flops {
  set net [[$inst findITerm CLK] getNet]
  set core 0
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [is_flop $load] && ![string match spare_* [$load getName]]} {
      set core 1
      break
    }
  }
  if {$core} {
    continue
  }
  lassign [centre $inst] x y
  set best ""
  foreach {leaf leaf_x leaf_y} $leaf_flops {
    set distance [expr {hypot($leaf_x - $x, $leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $leaf $distance]
    }
  }
  lassign $best leaf distance
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $leaf
  puts [format "spare leaves: %s from %s to %s, %.1f um to its nearest core flop" [$inst getName] [$net getName] [$leaf getName] $distance]
  incr moved

  # a leaf net left with no load goes with its buffer
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {$loads eq {}} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "spare leaves: $moved spare flops moved to core leaves, $removed leaf buffers removed"

check_placement
estimate_parasitics -placement
report_stage cts
save_stage cts
