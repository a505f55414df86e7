source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/flow.tcl
load_stage pdn
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1

# global placement
# the verify lanes and the matcher sit in the band between the keypoint and
# map columns; a density screen there keeps room for the late ECO, and goes
# once the cells have places, since legalisation would treat it as hard
set screen [create_blockage -region [band_box $screen_columns] -max_density $screen_max_density]
# scan_en is left unbuffered until the chains are stitched, which finds the
# scan flops on its net; repair_design then builds its tree
set_dont_touch [get_nets $scan_enable_port]
global_placement -timing_driven -density $placement_density
odb::dbBlockage_destroy $screen
estimate_parasitics -placement
report_stage place_global
save_stage place_global

# scan chains are stitched by location once the cells have places
if {[file exists $flow_dir/scan_stitch.tcl]} {
  set scan_chain_file $build_dir/scan_chains.txt
  source $flow_dir/scan_stitch.tcl
}

unset_dont_touch [get_nets $scan_enable_port]

# every endpoint has a constraint once the chains exist
if {![check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  error "the constraints leave endpoints unconstrained or clocks undefined"
}

# a tie cell beside each load: one shared tie drove twelve constant flops over
# 0.27 pF of wire and broke the slew limit at the slow corner
foreach port {LO HI} {
  repair_tie_fanout -separation $tie_separation $tie_cell/$port
}

# repair at the slow corner
estimate_parasitics -placement
repair_design
save_stage place_repair_design
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
save_stage place
write_verilog $build_dir/place.v
