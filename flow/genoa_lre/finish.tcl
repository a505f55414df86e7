source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/flow.tcl
set ::clock_tree_built 1
load_corner_stage route

# filler cells, then metal fill
filler_placement $filler_cells
global_connect
check_placement
if {$metal_fill} {
  density_fill -rules $metal_fill_rules
}

save_stage final
write_verilog $build_dir/final.v

# extracted timing of the final layout, one rule set for each corner
foreach {scene rules} [list slow $slow_rc_rules fast $fast_rc_rules] {
  define_process_corner -ext_model_index 0 $scene
  extract_parasitics -ext_model_file $rules
  write_spef $build_dir/final_$scene.spef
}
foreach scene {slow fast} {
  read_spef -corner $scene $build_dir/final_$scene.spef
}
report_stage final
report_corner_timing final
