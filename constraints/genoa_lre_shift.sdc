# the tester drives all three clock ports at 20 MHz in phase
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name pix_clk -period 50.0 [get_ports pix_clk]
create_clock -name hclk -period 50.0 [get_ports hclk]

# the chains shift with every synchronised reset taken from its pin
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/genoa_lre_common.sdc
