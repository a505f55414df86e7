05: sixteen lanes to GDS
========================

With ``LANES`` at 16, ``make gds`` took the RTL through synthesis, floorplan,
grid, placement, clock tree, routing, fill and GDS in 4 minutes of wall time
on 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilisation (%)
     - ``clk`` WNS (ns)
     - ``pix_clk`` WNS (ns)
     - ``hclk`` WNS (ns)
   * - placement
     - 35,518
     - 46.05
     - +0.217
     - +9.511
     - +4.490
   * - clock tree
     - 36,876
     - 46.29
     - +0.780
     - +9.164
     - +3.090
   * - routed, extracted
     - 37,689
     - 46.44
     - +0.887
     - +9.301
     - +3.188

Hold at the fast corner after routing: +0.095 ns on ``clk``, +0.114 ns on
``pix_clk``, +0.118 ns on ``hclk``. Global routing had no overflow; the router
and the antenna check found 0 violations.

The equivalence check proved the placed, scan-stitched netlist equal to the
RTL, and the early sign-off check passed lock, exceptions, constrained, sdc
and placement. The floorplan check passed every item, with 8 chains of 753
flops and a lockup latch at each of the 4 domain changes.

The project's clock report failed:

.. code-block:: none

   insertion delay 4.048 ns at u_ransac.u_lane0.predicted_x[6]$_DFF_P_/CLK (limit 4.0)
   earliest sink   3.670 ns at u_hessian.second_window[2][4]$_DFFE_PP_/CLK
   skew            0.378 ns (limit 0.7)

The tree balances every sink to within 0.38 ns of the latest, so the common
trunk and spine set the insertion. The next run shortens them and spends more
of the 0.7 ns skew allowance rather than delaying early ribs.
