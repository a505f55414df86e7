# corners, modes, macros, scan, allowances, the hresetn budget and crossings of
# releases 2.2 and 2.3: the released common settings with both modes on
# release 2.2's constraints. Each release lists the clear of its FIFO
# pointers in a file of its own

[[corner]]
name = "ss_100C_1v60"
lib = "build/kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
rcx = "build/kit/rcx/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
lib = "build/kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
rcx = "build/kit/rcx/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
lib = "build/kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib"
rcx = "build/kit/rcx/rules.openrcx.sky130A.min.calibre"


[[mode]]
name = "func"
sdc = ["fix/constraints/genoa_lre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["fix/constraints/genoa_lre_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]
# the layout's run-time copy of the kit's view, with a gate area on every input so that antennas into the macro are judged
lef = "$build/layout/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
# the layout's run-time copy of the kit's view, with a gate area on every input so that antennas into the macro are judged
lef = "$build/layout/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
# the layout's run-time copy of the kit's view, with a gate area on every input so that antennas into the macro are judged
lef = "$build/layout/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after the floorplan; the RTL ties the scan outputs low"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "AHB-Lite signals that a slave answering single word transfers has no use for; IDLE and BUSY get the same zero-wait OKAY"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no cell of the kit can drive; these pins are held to the constraints' 0.5 ns instead"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to another"

# crossings, test mode first: the reset bypass takes each reset straight from its pin
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "pix_rst_n"]
reason = "in shift the reset pins are held inactive by the tester and test_mode routes them past the synchronisers"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "pix_rst_n"]
reason = "asserted asynchronously and released through a two-flop reset synchroniser in its own domain; pix_rst_n also reaches the hclk side through reset synchronisers there, which hold PIXEL_DROPS"

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "the AHB system asserts hresetn asynchronously and releases it within the AHB inputs' window after an hclk edge, where recovery and removal are timed; it resets only hclk registers"

[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_fifo.write_gray", "u_pixel_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, which a reset of one side alone leaves unchanged and both together clear while nothing samples them"

[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_fifo.pixel_request", "u_pixel_fifo.pixel_acknowledge", "u_pixel_fifo.core_request", "u_pixel_fifo.core_acknowledge"]
reason = "levels of the FIFO's link handshake, which each side's reset sets and which stay set until the other side acknowledges them"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.access_request", "u_core_registers.access_acknowledge", "u_core_registers.core_up"]
reason = "four-phase request and acknowledge of a core access, and the core's up level; the core's reset clears the request and the first stages on hclk through its synchroniser there, and hresetn leaves them alone"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_registers.event_result_toggle", "u_core_registers.event_skip_toggle", "u_core_registers.event_drop_toggle"]
reason = "event toggles, each changes at most once every several hclk cycles; the core's reset returns them to 0, which the bus side takes one stage after core_up so that it is never counted as an event, and hresetn leaves their synchroniser alone"

[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_fifo.pixel_drops_gray"]
reason = "Gray-coded saturating counter of dropped pixels. pix_rst_n clears it at once from any value, and PIXEL_DROPS is held at 0 on hclk from before a value mixed by that clear can reach it until after the cleared count has passed the synchroniser and its two further stages"

[[crossing]]
scheme = "qualified"
from = ["u_pixel_fifo.entries"]
to = ["u_pixel_fifo.pixel_data", "u_pixel_fifo.pixel_eof", "u_pixel_fifo.pixel_eol", "u_pixel_fifo.pixel_sof"]
reason = "FIFO words are read only once the synchronised Gray write pointer shows them written, and stay unchanged until the read pointer passes them; the words have no reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.access_write", "u_ahb_slave.request_address", "u_ahb_slave.access_write_data"]
to = ["u_core_registers.held_write", "u_core_registers.held_address", "u_core_registers.held_write_data"]
reason = "held stable by the bus side while its request is high, and taken by the core on the synchronised request; they have no reset, and load only while the request is low"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.access_read_data", "u_core_registers.access_error"]
to = ["u_ahb_slave.core_read_data", "u_ahb_slave.core_error"]
reason = "held stable by the core while its acknowledge is high, and taken by the bus side on the synchronised acknowledge; neither side resets them"

# the bus system releases hresetn after an hclk edge, within the window of the
# other AHB inputs, so its release is timed as theirs is
[[timing.port]]
name = ["hresetn"]
modes = ["func", "shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0
