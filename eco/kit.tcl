# the updated kit that scripts/kit_update.py writes: Liberty with the banned
# cells marked dont_use, extraction rules and layer values with met1 to met3
# capacitance at 1.1 times. Sourced after flow/genoa_lre/setup.tcl
set kit_update_dir $flow_root/build/kit
if {[info exists ::env(KIT_DIR)]} {
  set kit_update_dir $::env(KIT_DIR)
}
foreach file {banned.txt setRC.tcl} {
  if {![file exists $kit_update_dir/$file]} {
    error "updated kit: $kit_update_dir/$file is missing"
  }
}
set slow_lib $kit_update_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set typical_lib $kit_update_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set fast_lib $kit_update_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set rc_rules_dir $kit_update_dir/rcx
set slow_rc_rules $rc_rules_dir/rules.openrcx.sky130A.max.calibre
set typical_rc_rules $rc_rules_dir/rules.openrcx.sky130A.nom.calibre
set fast_rc_rules $rc_rules_dir/rules.openrcx.sky130A.min.calibre
set layer_rc_file $kit_update_dir/setRC.tcl
foreach file [list $slow_lib $typical_lib $fast_lib $slow_rc_rules $typical_rc_rules $fast_rc_rules] {
  if {![file exists $file]} {
    error "updated kit: $file is missing"
  }
}

# the Liberty marks them as well; repair reads the list from here
set in [open $kit_update_dir/banned.txt]
set banned_cells {}
foreach line [split [read $in] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend banned_cells $line
  }
}
close $in
if {[llength $banned_cells] < 20} {
  error "updated kit: only [llength $banned_cells] banned cells in $kit_update_dir/banned.txt"
}
set dont_use_cells [lsort -unique [concat $dont_use_cells $banned_cells]]
