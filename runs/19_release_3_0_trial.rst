Run 19: release 3.0 first runs at 10.0 ns
=========================================

Before any change to the RTL, release 2.1's copy was run at a 10.0 ns core
period in two ways: the locked testbench unchanged, and a layout built from
synthesis on the updated kit with release 3.0's own constraints, in release
2.1's floorplan, with scan flops, clock gates, OCV and uncertainty in. Both
ran in the workspace (``make fast-trial-bench``, ``make fast-trial`` and
then ``make fast-final fast-paths FAST=build/genoa_lre_fast_trial
FAST_CUTS=``), with met5 at a 16.0 um pitch.

Testbench at 10.0 ns
--------------------

Sixteen of the seventeen runs pass, and the workload's post-match time is
8,762 cycles as at 12.5 ns. The overrun run fails on its coverage of the
``STATUS`` samples::

  BENCH FAIL [overrun] 5104130.649 ns, core cycle 506317: the STATUS reads of
  20 frames without keypoints did not sample core cycle 11 of the 21 from a
  frame's end to RANSAC

The testbench's bus clock of 19.998 ns drifts 2 ps a period against the core
clock, so within one frame every reachable sample falls the same parity of
core cycles from the last, and 20 frames did not reach cycle 11. The frames
sampled 7 and 9 cycles after their ends, among others, and the rest found
their reachable cycles already sampled. The bus handshake's latency is
fixed (sample and acknowledge on the 4th ``clk`` edge), so this is a matter
of the testbench's frame cap, and it stands in the pending list
(``signoff/pending``) for release 3.0.

Placed trial
------------

Synthesis at the slow corner gave 25,469 cells, 6,027 of them registers, and
estimated the clock as missed by 1.51 ns; placement and its repair closed
that.

.. list-table::
   :header-rows: 1

   * - stage
     - ``clk`` setup at ss (ns)
     - hold at ff (ns)
     - worst ``clk`` path
   * - placement (estimate)
     - +0.188
     - not timed
     - verify lane 1, ``transport_frame_y`` to ``y_sum_q``
   * - after the tree
     - +0.091
     - not timed
     - Hessian, ``half_trace`` to ``trace_high``
   * - final, flow's extraction
     - +0.069
     - +0.090
     - Hessian, ``square_high`` to ``response`` (the response adder)
   * - sign-off (slack, clocks, electrical, power, ir)
     - +0.259
     - +0.074
     - 

The paths below the aims on the final layout (``reports/paths_final.rpt``),
by path group and unit; ``clk`` had no failing path, and its units within
1.0 ns of the period were the Hessian (+0.069 ns), the two verify lanes
(+0.464 and +0.613 ns), the sampler (+0.708), the solver (+0.723), the
transform port (+0.761) and the matcher lanes (+0.62 to +0.99)::

  setup  asynchronous   u_pixel_fifo          31 under the aim,    31 failing, worst   -0.770
  setup  asynchronous   u_ahb_slave            1 under the aim,     1 failing, worst   -0.756
  setup  path_delay     u_pixel_fifo          75 under the aim,     3 failing, worst   -0.199
      -0.770  test_mode -> u_pixel_fifo.pixel_drops_gray[10]$_DFFE_PN0P_/RESET_B
      -0.199  scan_en -> u_pixel_fifo.pixel_request$_DFF_PN1_/SCE

Every failing path starts at ``scan_en`` or ``test_mode``. The flow's
constraints time both from the scan budget, 0.4 of the core period (4.0 ns
here against 5.0 ns at 12.5 ns), so that layout repairs the shift paths and
the reset bypass. Sign-off holds both at 0 in ``func`` and shifts at 50 ns,
where these paths pass (shift setup +4.566 ns at ss with recovery).

Sign-off read three further misses:

- 7 pins over the 0.5 ns slew limit at ss, up to 0.597 ns. They are gates
  that the route stage's timing repair remapped or sized after its slew
  repair (an ``and3_1`` driving an ``xnor2_4`` in verify lane 1).
- A static drop of 0.383% on VDD and 0.390% on VSS, at 146.4 mW, over the
  0.39% share that the chip's grid was planned for.
- Clock skew 0.604 ns (limit 0.7, aim 0.45), insertion 3.430 ns.

Outcome
-------

No ``clk`` path of release 2.1's RTL misses 10.0 ns, so no pipeline cut has
a path report behind it and none was made: the verify lanes keep 6 cycles,
the matcher, solver and bus handshake are unchanged, and release 3.0's cut
folder is empty. The fixes went into the layout: a last repair stage on the
routed database for slew, capacitance and hold, and met5 at 15.2 um.

A trial with the flow's setup margin raised from 0.05 to 0.2 ns added
repair buffers and came out worse, -0.156 ns on the flow's extraction, and
was dropped.
