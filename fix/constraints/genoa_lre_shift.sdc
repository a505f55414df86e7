# release 2.2: the released set with the release of hresetn timed as an hclk input
# the tester drives all three clock ports at 20 MHz in phase, so the three
# clocks are one synchronous group and the chains are timed across domains,
# lockup latches included
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name pix_clk -period 50.0 [get_ports pix_clk]
create_clock -name hclk -period 50.0 [get_ports hclk]

# the chains shift with every synchronised reset taken from its pin
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source fix/constraints/genoa_lre_common.sdc

# D pins of a clock's flip-flops
proc flop_data_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -data_pins] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend pins $pin
    }
  }
  return $pins
}

# every scan flop takes its scan input while scan_en is 1, so a functional path
# that crosses into another clock's flop D pin is never captured in shift. The
# flop's D hold check has no scan enable condition, so case analysis keeps it:
# its hold is cut here, its setup stays timed at the shift period. Scan paths
# end on SCD pins and keep both checks
set_false_path -hold -from [get_clocks clk] -to [flop_data_pins pix_clk]
set_false_path -hold -from [get_clocks clk] -to [flop_data_pins hclk]
set_false_path -hold -from [get_clocks pix_clk] -to [flop_data_pins clk]
set_false_path -hold -from [get_clocks pix_clk] -to [flop_data_pins hclk]
set_false_path -hold -from [get_clocks hclk] -to [flop_data_pins clk]
