source [file join [file dirname [info script]] common.tcl]

# the changed paths' slack on the extracted final layout: setup at ss and
# hold at ff through every net whose pins differ from release 2.0's
set changed_hold_aim 0.05

# after a sign-off, FUNC_PATHS_SIGNOFF names its folder, and its extraction
# and the functional constraints are read in place of the flow's
load_eco_stage $build_dir/final.odb
set report $report_dir/final_changed_paths.rpt
if {[info exists ::env(FUNC_PATHS_SIGNOFF)]} {
  foreach {scene corner} {slow ss_100C_1v60 fast ff_n40C_1v95} {
    read_spef -corner $scene $::env(FUNC_PATHS_SIGNOFF)/parasitics/$corner.spef
  }
  read_sdc $flow_root/constraints/genoa_lre_func.sdc
  set report $report_dir/final_changed_paths_signoff.rpt
} else {
  read_spefs final
}
set out [open $report w]
puts $out [join {net "setup ss" endpoint "hold ff" endpoint} \t]
set worst_setup ""
set worst_hold ""
foreach row [lsort -index 0 [changed_path_slacks]] {
  puts $out [join $row \t]
  lassign $row name setup - hold
  if {$setup ne "-" && ($worst_setup eq "" || $setup < $worst_setup)} {
    set worst_setup $setup
  }
  if {$hold ne "-" && ($worst_hold eq "" || $hold < $worst_hold)} {
    set worst_hold $hold
  }
}
close $out
if {$worst_setup eq "" || $worst_hold eq ""} {
  error "no timed path through the changed nets"
}
puts [format "changed paths: setup at ss %.3f ns, hold at ff %.3f ns (aim %.2f)" $worst_setup $worst_hold $changed_hold_aim]
if {$worst_setup < 0 || $worst_hold < $changed_hold_aim} {
  error "a changed path misses its aim"
}
