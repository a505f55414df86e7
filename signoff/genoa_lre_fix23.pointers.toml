# the clear of release 2.3's FIFO pointers, from each side

[[crossing]]
scheme = "other"
from = ["u_core_reset.stage2"]
to = ["u_pixel_fifo.u_read_pointer_sync.stage1", "u_pixel_fifo.u_read_pointer_sync.stage2", "u_pixel_fifo.write_gray"]
reason = "the FIFO pointers and their synchronisers are cleared while both sides' synchronised resets are low, which gives them a known start where the two resets overlap; each pointer is a Gray count alone, so any value that a reset of one side leaves is a whole pointer, and the core drains to the write pointer when the link restarts. When the first reset is released no pointer can move until the link is up, so every cleared flop holds 0 at its input"

[[crossing]]
scheme = "other"
from = ["u_pixel_reset.stage2"]
to = ["u_pixel_fifo.read_gray", "u_pixel_fifo.u_write_pointer_sync.stage1", "u_pixel_fifo.u_write_pointer_sync.stage2"]
reason = "the same clear of the FIFO pointers seen from the core side: it takes the pixel side's reset and the core's together, and nothing rests on it but a known start"
