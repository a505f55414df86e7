# release 3.0 runs release 2.0's settings and the frozen design's stage
# scripts, linked from this folder, with the core clock at 10.0 ns
source [file join [file dirname [info script]] .. genoa_lre_compact setup.tcl]
set flow_dir $flow_root/flow/genoa_lre_fast

# release 3.0's own constraints at 10.0 ns; the released ones stay at 12.5 ns
set constraints_dir $flow_root/fast/constraints
set sdc_file $constraints_dir/${design}_flow.sdc
if {[info exists ::env(SDC)]} {
  set sdc_file $::env(SDC)
}

# met5 pitch: power rises with the clock from 118.4 mW to about 150 mW, so
# the straps stand closer than in the ratio of the two (20.4 um x 118.4 /
# 150 = 16.1 um), 98 a net across the core against 73 in release 2.0, and no
# strap carries more current than there. At 16.0 um the first trial read a
# static drop of 0.3904% at 146.4 mW, over the 0.39% share that the chip's
# grid was planned for
set met5_strap_pitch 15.2
set met5_strap_offset 7.6


# hold on the routed database's extraction, which reads about 0.04 ns above
# sign-off, for the 0.05 ns aim at sign-off
set routed_hold_margin 0.09
