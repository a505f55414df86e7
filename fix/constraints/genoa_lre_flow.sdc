# release 2.2: the released set with the release of hresetn timed as an hclk input
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name pix_clk -period 25.0 [get_ports pix_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

# scan_en and test_mode are left free here, so that layout repairs the shift
# paths and the reset bypass as well as the functional ones; the sign-off modes
# hold them by case analysis
source fix/constraints/genoa_lre_common.sdc
source fix/constraints/genoa_lre_crossings.sdc

# layout times the scan controls as the tester drives them, beside the scan
# inputs, so that no scan enable pin is left unconstrained
set_input_delay {*}$core_clock -max $scan_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en test_mode}]
