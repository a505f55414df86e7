# release 2.0 runs the frozen design's stage scripts, linked from this folder,
# so that each one reads these settings in place of the frozen ones
source [file join [file dirname [info script]] .. genoa_lre setup.tcl]
set flow_dir $flow_root/flow/genoa_lre_compact

# the updated kit from the first step: banned cells dont_use, met1 to met3
# capacitance at 1.1 times in the layer values and the extraction rules
source $flow_root/eco/kit.tcl

# outline: a 2:1 die of 549 rows by 6,543 sites, fixed at the first full pass
set die_width 3030.02
set die_height 1515.04
set core_width 3009.78
set core_height 1493.28
set core_utilisation 0.60
set core_aspect 2.0

# the released gaps, with the core's 66 um over the released width in the two
# side channels (120 um each): the east one carries the map's port 0 and the
# east pins. Trials that gave the width to the gap between the keypoint and
# map columns moved the overflow into the band at that gap's mouth (run 15)

# the band is half as tall, so the density screen over the keypoint and map
# columns holds 60% and sends the matcher west along the band, and the east
# pins stand two met3 tracks apart to keep within the band, clear of its
# corners where the map's port 0 turns into the east channel
set screen_max_density 60
set pin_pitch_side 1.36

# met5 pitch: at least the 71 straps a net of release 1.2 across the shorter
# core, so that no strap carries more current than there
set met5_strap_pitch 20.4
set met5_strap_offset 10.2

# the layer values already carry the kit's 10% on met1 to met3
set late_cap_scale 1.0
set latency_limit 3.9

# a balance buffer adds about 0.37 ns at the slow corner, so a tap is
# delayed only where it ends that much before the latest sink. With the
# released 0.2 ns step the buffered taps overtook the latest one, round after
# round, and the tree rose from 3.81 to 3.94 ns in ten rounds (run 15)
set balance_step 0.37

# gate copies of at most 32 sinks: in the lower band a copy of 64 spreads its
# sinks far enough that the tree builder put four buffer levels below the
# detector's gate, the latest branch of the tree at 3.92 ns (run 15)
set gate_group_size 32

# spare groups join the placement after global placement, before legalisation
set spare_mix_file $flow_root/eco/spares/mix.txt
set spare_plan_file $build_dir/spare_plan.txt
