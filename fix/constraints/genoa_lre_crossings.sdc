# release 2.2: the released set with the release of hresetn timed as an hclk input
# in functional operation the three clocks are asynchronous to each other, and
# every crossing goes through a synchroniser, a Gray pointer or a handshake.
# Each pair of clocks with paths between them is bounded by one core period
# (nothing runs from hclk to pix_clk)
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pix_clk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks clk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks hclk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
