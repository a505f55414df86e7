# release 2.2: the released set with the release of hresetn timed as an hclk input
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name pix_clk -period 25.0 [get_ports pix_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

# scan shift and the reset bypass are off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source fix/constraints/genoa_lre_common.sdc
source fix/constraints/genoa_lre_crossings.sdc
