source [file join [file dirname [info script]] .. .. flow genoa_lre setup.tcl]
source $flow_root/eco/kit.tcl
source $flow_root/flow/lib/flow.tcl
source $flow_root/eco/common.tcl
source $flow_root/eco/metal/common.tcl

# met1 to met4 fill again; cells and fillers as released
load_eco_stage $build_dir/repair.odb
set block [ord::get_db_block]
set start_cells [cell_snapshot]
set met5_fill [llength [$block getFills]]
density_fill -rules $::env(METAL_FILL_RULES)
global_connect
check_placement
require_no_banned
require_macros_kept
if {[cell_snapshot] ne $start_cells} {
  error "the final stage changed cells"
}
lassign [cell_changes] added removed resized
if {$added || $removed || $resized} {
  error "against release 1.1: $added cells added, $removed removed, $resized resized"
}
puts "fill shapes: [expr {[llength [$block getFills]] - $met5_fill}] on met1 to met4, $met5_fill on met5 as released"
save_stage final
write_verilog $build_dir/final.v

# nets whose pins changed against release 1.1
set out [open $report_dir/final_changed_nets.txt w]
dict for {name net} [changed_nets] {
  puts $out [list $name [net_pins $net]]
}
close $out

extract_corners final
report_eco final "extracted, updated rules"
