# release 2.2: the released set with the release of hresetn timed as an hclk input
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name pix_clk -period 25.0 [get_ports pix_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

# the hand-off timing views are written with scan_en and test_mode free, as
# layout closed the block, so that the shift paths are in the views as well
# as the functional ones

# the common constraints are read without their input driving cell, because
# the timing model would count that cell into every arc of the block and the
# top has drivers of its own
set common_file [open fix/constraints/genoa_lre_common.sdc]
set common_text [read $common_file]
close $common_file
eval [regsub -all -line {^\s*set_driving_cell\s.*$} $common_text {}]
source fix/constraints/genoa_lre_crossings.sdc

# scan controls
set_input_delay {*}$core_clock -max $scan_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en test_mode}]
