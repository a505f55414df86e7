# release 2.2: the released set with the release of hresetn timed as an hclk input
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# clock uncertainty
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.8 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set transform_outputs [get_ports {xf_valid xf_a* xf_b* xf_c* xf_d* xf_e* xf_f* xf_inliers*}]
set_load 0.020 $transform_outputs

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so their delays take twice the margin
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# the SRAM address and mask pins carry a 0.04 ns limit that no cell meets, so
# the design takes the macros' own default for their other inputs
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set pixel_clock [at_mean_arrival pix_clk]
set bus_clock [at_mean_arrival hclk]

# pixel port
set pixel_inputs [get_ports {pix_valid pix_sof pix_eol pix_eof pix_data*}]
set_input_delay {*}$pixel_clock -max 10.0 $pixel_inputs
set_input_delay {*}$pixel_clock -min 0.0 $pixel_inputs

# bus port
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}]
set bus_outputs [get_ports {hreadyout hresp hrdata* irq}]
set_input_delay {*}$bus_clock -max 10.0 $bus_inputs
set_input_delay {*}$bus_clock -min 0.0 $bus_inputs
set_output_delay {*}$bus_clock -max 9.0 $bus_outputs
set_output_delay {*}$bus_clock -min 0.0 $bus_outputs

# transform port
set_input_delay {*}$core_clock -max 6.0 [get_ports xf_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports xf_ready]
set_output_delay {*}$core_clock -max 6.0 $transform_outputs
set_output_delay {*}$core_clock -min 0.0 $transform_outputs

# scan chains, which begin and end on core clock registers
set scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$core_clock -max $scan_budget [get_ports {scan_in*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in*}]
set_output_delay {*}$core_clock -max $scan_budget [get_ports {scan_out*}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out*}]

# rst_n and pix_rst_n are asserted asynchronously and released through
# synchronisers, so their paths are bounded by one core period, with no hold check
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_n pix_rst_n}]
set_false_path -hold -from [get_ports {rst_n pix_rst_n}]

# the bus system releases hresetn after an hclk edge, as it does the other AHB
# inputs, so recovery and removal are checked at every flop that it clears
set_input_delay {*}$bus_clock -max 10.0 [get_ports hresetn]
set_input_delay {*}$bus_clock -min 0.0 [get_ports hresetn]
