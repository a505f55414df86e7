# release 3.0: the released set with the core clock at 10.0 ns (100 MHz), and the
# crossing and reset bounds at one core period of 10.0 ns
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name pix_clk -period 25.0 [get_ports pix_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

# scan shift and the reset bypass are off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source fast/constraints/genoa_lre_common.sdc
source fast/constraints/genoa_lre_crossings.sdc
