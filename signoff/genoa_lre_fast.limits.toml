# genoa_lre_fast: release 3.0, the compact part with the core clock at 100 MHz, sky130hd
# corners are the kit's defaults: ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
kind = "block"
kit = "sky130hd"

# planned size is about 39,000 placed cells; this is a ceiling at twice that
cells = 78000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# each SRAM is taken at 6 mW at 80 MHz, so 7.5 mW at 100 MHz, on top of its Liberty clock-pin power
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 7.5
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 7.5
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 7.5

# crossings between the three asynchronous clocks are bounded by one core period
[timing]
max_delay_ns = 10.0

# functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.8]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 20 MHz on the same clock ports
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "pix_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.8]
optional = true

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]
optional = true

# pixel input, west edge
[[timing.port]]
name = ["pix_valid", "pix_sof", "pix_eol", "pix_eof", "pix_data"]
modes = ["func", "shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# AHB-Lite slave, north edge
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hmastlock", "hready", "hwdata"]
modes = ["func", "shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[timing.port]]
name = ["hreadyout", "hresp", "hrdata", "irq"]
modes = ["func", "shift"]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# transform to the scan controller, east edge
[[timing.port]]
name = ["xf_ready"]
modes = ["func", "shift"]
input_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[timing.port]]
name = ["xf_valid", "xf_a", "xf_b", "xf_c", "xf_d", "xf_e", "xf_f", "xf_inliers"]
modes = ["func", "shift"]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# scan chains, south edge, as shares of the chain's clock
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# clocks, resets and test controls
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# frame end to transform out, less the matching time, in core cycles
[[goal]]
figure = "bench_max_post_match_cycles"
max = 10000

# outline of the compact part, unchanged: a 2:1 die of at most 4.60 mm2
[[goal]]
figure = "die_area_um2"
max = 4600000
