# release 2.2 runs release 2.0's settings and the frozen design's stage
# scripts, linked from this folder, with its own constraints
source [file join [file dirname [info script]] .. genoa_lre_compact setup.tcl]
set flow_dir $flow_root/flow/genoa_lre_fix

set constraints_dir $flow_root/fix/constraints
set sdc_file $constraints_dir/${design}_flow.sdc
if {[info exists ::env(SDC)]} {
  set sdc_file $::env(SDC)
}

# hold on the routed database's extraction, which reads about 0.04 ns above
# sign-off, for the 0.05 ns aim at sign-off
set routed_hold_margin 0.09

# the last repair's hold pass sized a driver of an SRAM data pin down from
# buf_6 to buf_2, 0.52 ns of slew on its 234 um net, so slew is repaired
# again after it
set slew_after_hold 1

# leaf clusters within 200 um: at 100 um the tree builder put two buffer
# levels below a RANSAC gate copy of 25 sinks spread over 550 um, the latest
# branch at 4.005 ns of insertion on the extracted routes, and at 150 um it
# came to 4.008 ns; at 200 um the latest sink came to 3.964 ns
set cluster_diameter 200.0
