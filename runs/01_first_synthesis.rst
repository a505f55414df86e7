01: first synthesis of the full design
======================================

The first synthesis of the whole RTL, with 12 matcher lanes, at 12.5 ns and
the slow corner, gave 21,635 cells and 5,690 registers. By unit: RANSAC
10,135, matcher 5,066, Hessian 2,064, core registers 1,279, pixel FIFO 607,
detector 507, line buffers 457, the rest under 450 each.

The synthesis estimate of -6.07 ns was one unbuffered net in the core
registers (a request-capture enable with a fan-out of 48, 15.4 ns of slew),
which synthesis leaves for layout to buffer. It was not a logic depth fault,
and the first placement closed (run 02).

The plan's unit estimates (matcher 12,000 at 12 lanes, Hessian 6,000,
detector 3,000) were about twice what the RTL needs, so the lane count was
revisited in run 03.
