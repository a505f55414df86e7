# the clear of release 2.2's FIFO pointers, from each side

[[crossing]]
scheme = "other"
from = ["u_core_reset.stage2"]
to = ["u_pixel_fifo.u_read_pointer_sync.stage1", "u_pixel_fifo.u_read_pointer_sync.stage2", "u_pixel_fifo.write_binary", "u_pixel_fifo.write_gray"]
reason = "the FIFO pointers and their synchronisers are cleared only while both sides' synchronised resets are low, so the side whose reset is released first sees the clear as already done; while either side is down no pointer moves, so every cleared flop holds 0 at its input when the clear is released"

[[crossing]]
scheme = "other"
from = ["u_pixel_reset.stage2"]
to = ["u_pixel_fifo.read_binary", "u_pixel_fifo.read_gray", "u_pixel_fifo.u_write_pointer_sync.stage1", "u_pixel_fifo.u_write_pointer_sync.stage2"]
reason = "the same clear of the FIFO pointers seen from the core side: it needs the pixel side's reset and the core's together, and no pointer moves while either side is down"
