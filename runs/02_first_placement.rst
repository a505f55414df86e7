02: first floorplan, placement and clock trial
==============================================

The 12-lane netlist of run 01 was placed on the designed floorplan: core
2,936.18 x 1,947.52 um, die 2,956.42 x 1,969.28 um (3:2 within 0.1%), ten
macros in two rows, 46,010 tap cells.

The first try sized the core from the synthesised area alone and placed at
47.8% utilisation, outside the 46% +- 1 point that the floorplan check holds.
The scan swap added 13% of cell area and placement repair 23%, so the core is
now sized from the netlist area times 1.40, and placement lands at 45.93%.

After repair and detailed placement: 34,172 cells, WNS +0.780 ns on ``clk``,
+9.916 ns on ``pix_clk`` and +4.828 ns on ``hclk``, TNS 0.

The tree-only clock trial (design-review fault R7) over 5,613 sinks,
including the 20 SRAM clock pins:

.. list-table::
   :header-rows: 1

   * - parasitics
     - insertion (ns)
     - skew (ns)
   * - placement estimates
     - 3.495
     - 0.445
   * - placement estimates, met1 to met3 capacitance x 1.1
     - 3.592
     - 0.458
   * - global routes
     - 3.620
     - 0.472
   * - global routes, met1 to met3 capacitance x 1.1
     - 3.740
     - 0.499

The tree builder alone, from the pin, had given 3.96 to 5.62 ns on a
stand-in netlist. Gated branches pushed insertion past 4 ns until each clock
gate was copied for every group of up to 120 sinks. Global routing after the
tree ended with no overflow.
