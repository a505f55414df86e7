# design and files
set design genoa_lre
set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
set flow_dir $flow_root/flow/genoa_lre
set build_dir $flow_root/build/layout
if {[info exists ::env(LAYOUT_DIR)]} {
  set build_dir $::env(LAYOUT_DIR)
}
set netlist_file $flow_root/build/synth/$design.v
if {[info exists ::env(NETLIST)]} {
  set netlist_file $::env(NETLIST)
}
set sdc_file $flow_root/constraints/${design}_flow.sdc
if {[info exists ::env(SDC)]} {
  set sdc_file $::env(SDC)
}
set thread_count 8

# kit
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $kit_dir/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
# the cell views that sign-off reads; they give input pins a diffusion area,
# and antennas judged with the kit's own LEF alone were missed at sign-off
set cell_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_masters {
  sky130_sram_1kbyte_1rw1r_8x1024_8
  sky130_sram_1kbyte_1rw1r_32x256_8
  sky130_sram_2kbyte_1rw1r_32x512_8
}
set sram_lefs [lmap master $sram_masters {string cat $kit_dir/sky130_sram_macros/lef/$master.lef}]
set sram_libs [lmap master $sram_masters {string cat $kit_dir/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib}]
set sram_antenna_gate_area 0.06
set site unithd
set row_height 2.72
set site_width 0.46
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1

# wire estimates
set layer_rc_file $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set signal_wire_layer met1
set clock_wire_layer met3
set signal_layers met1-met4
set clock_layers met3-met4
set top_signal_layer met4

# floorplan: outline, fixed at RTL freeze. The frozen netlist's cells at
# cell_growth times their area, taps and macros fill core_utilisation of this
# core, and the die keeps core_aspect
set die_width 2964.24
set die_height 1977.44
set core_x0 10.12
set core_y0 10.88
set core_width 2944.00
set core_height 1955.68
set core_utilisation 0.46
set cell_growth 1.40
set core_aspect 1.5
set tap_spacing 28.0

# floorplan: macros
# rows run west to east; the south row stands at R0 and the north row
# mirrored, so that port 1 (dout1) of every macro faces the central band
set macro_row_south {
  *line_buffers*pixel_line?2?*
  *line_buffers*pixel_line?3?*
  *line_buffers*vessel_line?1?*
  *keypoint_table*word0*
  *reference_map*word0*
}
set macro_row_north {
  *line_buffers*pixel_line?0?*
  *line_buffers*pixel_line?1?*
  *line_buffers*vessel_line?0?*
  *keypoint_table*word1*
  *reference_map*word1*
}
set edge_channel 80.0
set macro_gap 60.0
set side_channel_min 40.0
set macro_top_grid 6.9
set macro_top_offset 0.8
set macro_top_tolerance 0.35
set macro_halo 4.0

# floorplan: keep-outs
# the band around the keypoint and map columns holds the verify lanes and the
# matcher, kept loose for the late ECO
set screen_max_density 70
set screen_columns {3 4}
set screen_bin 50.0

# floorplan: pins
set pins_corner {clk rst_n}
set pins_west {pix_clk pix_rst_n pix_valid pix_sof pix_eol pix_eof pix_data}
set pins_north {
  hclk hresetn hsel haddr htrans hwrite hsize hburst hprot hmastlock hready
  hwdata hreadyout hresp hrdata irq
}
set pins_east {xf_valid xf_ready xf_a xf_b xf_c xf_d xf_e xf_f xf_inliers}
set pins_scan_control {scan_en test_mode}
set pin_layer_side met3
set pin_layers_top {met2 met4}
set pin_pitch_side 2.72
set pin_pitch_top 1.84
set corner_pin_offset 20.0

# power grid
set power_net VDD
set ground_net VSS
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 27.14
set met4_strap_offset 13.57
set met5_strap_width 1.6
set met5_strap_pitch 27.2
set met5_strap_offset 13.6
set feed_pin_length 3.4
set tap_distance 14

# placement
set placement_density 0.60
# conb_1 keeps a free site on each side, since it leaves a notch in the NPC
# layer under 0.27 um (rule npc.2) beside a21boi_0, a21boi_2, and3_1 and
# o21ai_0; and2_0 does so beside eight other cells in use and is not used
set padded_masters {sky130_fd_sc_hd__conb_1}
set dont_use_cells {sky130_fd_sc_hd__and2_0}
set tie_cell sky130_fd_sc_hd__conb_1
set tie_separation 5
set scan_enable_port scan_en

# clock tree
set tree_clock clk
set trunk_cells {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set rib_cells {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_16}
# gate heads start with clkinv_4 too: clkinv_8 loaded the spine more and made
# the tree 0.1 ns longer
set gate_head_cells {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_16}
# clkbuf_4 is left out: as a leaf under a loaded branch it took 0.41 ns
set tree_buffers {
  sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_16
}
set trunk_step 1000.0
set spine_spacing 1.2
# leaf clusters of up to 32 sinks within 100 um: at 24 and 60 um the tree
# builder put three buffer levels below some clock gates, and the gated
# branches of the verify lanes came to 3.99 ns of insertion delay; at 32 and
# 100 um they came to 3.68 ns, with every clock slew under 0.3 ns
set cluster_size 32
set cluster_diameter 100.0
# gate copies of at most 64 sinks keep the gated branches two tree levels
# deep below the gate; 120 gave three levels and 4.06 ns of insertion delay
set gate_group_size 64
# a gate head drives at most 15 gates: every head on the spine loads it, and
# heads of 8 put eleven loads (0.37 pF) on the east spine net
set gates_per_head 15
set balance_cell sky130_fd_sc_hd__clkbuf_4
set balance_window 0.3
set balance_step 0.2
set balance_rounds 10
set latency_limit 4.0
set skew_limit 0.7
set late_cap_scale 1.1
set late_cap_layers {met1 met2 met3}

# clock tree repair, routing and finish: corners and margins
set fast_lib $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set slow_rc_rules $rc_rules_dir/rules.openrcx.sky130A.max.calibre
set fast_rc_rules $rc_rules_dir/rules.openrcx.sky130A.min.calibre
set setup_margin 0.05
set slew_margin 10
set hold_margin 0.1

# global routing: capacity taken off each layer. The vertical layers keep more
# than the usual 0.35 and 0.1, because the north channel between the keypoint
# and map columns carries port 0 of both macros and a share of the bus pins
set route_adjustments {met1 0.45 met2 0.1 met3 0.1 met4 0.0}
set port_buffer_cell sky130_fd_sc_hd__buf_4
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_iterations 5
set antenna_margin 30

# decap capacitance in pF is the gate area of the cell's two devices at 8.3 fF/um2
set decap_cells {
  sky130_fd_sc_hd__decap_12 0.0558
  sky130_fd_sc_hd__decap_8 0.0341
  sky130_fd_sc_hd__decap_6 0.0232
  sky130_fd_sc_hd__decap_4 0.0124
  sky130_fd_sc_hd__decap_3 0.0070
}
set decap_target 20.0

# detailed routing starts only within these slacks on global routes, and
# stops after route_iterations passes
set route_setup_floor -0.1
set route_hold_floor -0.05
set route_iterations 40

# finish
set filler_cells {
  sky130_fd_sc_hd__fill_8
  sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_2
  sky130_fd_sc_hd__fill_1
}
set metal_fill_rules $::env(FLOW_HOME)/platforms/sky130hd/fill.json
set metal_fill 1
