source [file join [file dirname [info script]] .. flow genoa_lre setup.tcl]
source $flow_root/eco/kit.tcl
source $flow_root/flow/lib/flow.tcl
source $flow_root/eco/common.tcl

load_eco_stage $build_dir/route.odb

# filler cells, then metal fill
filler_placement $filler_cells
global_connect
check_placement
if {$metal_fill} {
  density_fill -rules $metal_fill_rules
}
require_no_banned
require_macros_kept

save_stage final
write_verilog $build_dir/final.v

# changed instances against the start layout
set reasons [dict create]
set change_stages {replace repair route}
if {[info exists ::env(ECO_CHANGE_STAGES)]} {
  set change_stages $::env(ECO_CHANGE_STAGES)
}
foreach stage $change_stages {
  set in [open $report_dir/${stage}_changes.txt]
  gets $in
  while {[gets $in line] >= 0} {
    lassign [split $line \t] name - - reason
    if {![dict exists $reasons $name]} {
      dict set reasons $name {}
    }
    if {$reason ni [dict get $reasons $name]} {
      dict lappend reasons $name $reason
    }
  }
  close $in
}
set before [read_cell_list before]
set after [cell_snapshot]
set out [open $report_dir/final_changes.txt w]
puts $out [join {instance "cell before" "cell after" reason} \t]
foreach name [lsort [dict keys [dict merge $before $after]]] {
  set old [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 0] : "-"}]
  set new [expr {[dict exists $after $name] ? [dict get $after $name] : "-"}]
  if {$old ne $new} {
    puts $out [join [list $name $old $new [join [dict get $reasons $name] "; "]] \t]
  }
}
close $out

# extracted timing of the final layout
extract_corners final
report_eco final "extracted, updated rules"
