Runs
====

Each row is one run of the flow on the full design. Slack is at the slow
corner (ss, 1.60 V, 100 C) for setup and at the fast corner (ff, 1.95 V,
-40 C) for hold, on ``clk``, from the flow's own reports unless the row says
sign-off. Area is the placed standard-cell count without taps, fill and
decap. Slack on paths through the SRAMs rests on their typical-only timing
views and is an estimate. A record of each run that decided something is
linked in the first column.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - router violations
     - placed cells
   * - :doc:`01_first_synthesis`
     - 12 lanes
     - synthesis
     - estimate only
     - 
     - 
     - 
     - 
     - 21,635 synthesised
   * - :doc:`02_first_placement`
     - 12 lanes
     - placement, tree-only clock trial, global route
     - +0.780
     - 0
     - not run
     - 0
     - 
     - 34,172
   * - :doc:`03_lane_count`
     - 8, 12, 16 lanes
     - synthesis, trial placement
     - +0.03 (16 lanes, trial)
     - 
     - 
     - 
     - 
     - 26,307 and 28,101 (no tree or taps)
   * - :doc:`04_first_route`
     - 12 lanes
     - GDS; sign-off slack, electrical and clocks
     - +1.137 (sign-off)
     - 0
     - +0.085 (sign-off)
     - 0
     - 0
     - 36,242
   * - :doc:`05_sixteen_lanes`
     - 16 lanes
     - GDS
     - +0.866
     - 0
     - +0.095
     - 0
     - 0
     - 37,689
   * - :doc:`06_first_signoff`
     - 16 lanes
     - whole sign-off
     - +1.138 (sign-off)
     - 0
     - +0.069 (sign-off)
     - 0
     - 0
     - 37,246 (sign-off)
   * - :doc:`07_second_signoff`
     - 16 lanes
     - GDS; whole sign-off
     - +0.736 (flow), +0.971 (sign-off)
     - 0
     - +0.076 (flow), +0.089 (sign-off)
     - 0
     - 0
     - 37,096
   * - :doc:`08_third_signoff`
     - 16 lanes
     - GDS; whole sign-off
     - +0.595 (flow), +0.763 (sign-off)
     - 0
     - +0.088 (flow), +0.065 (sign-off)
     - 0
     - 0
     - 36,801
   * - :doc:`09_signoff_pass`
     - 16 lanes
     - GDS; whole sign-off, SIGNOFF PASS
     - +0.723 (flow), +1.030 (sign-off)
     - 0
     - +0.086 (flow), +0.080 (sign-off)
     - 0
     - 0
     - 36,721
   * - :doc:`10_frozen_closure`
     - 16 lanes
     - GDS; whole sign-off with ``--release``, SIGNOFF PASS
     - +0.571 (flow), +0.810 (sign-off)
     - 0
     - +0.057 (flow), +0.050 (sign-off)
     - 0
     - 0
     - 36,255 (sign-off)
   * - :doc:`11_kit_update_eco`
     - 16 lanes, updated kit
     - ECO on run 10's database to GDS; whole sign-off with ``--release``,
       SIGNOFF PASS on the rerun
     - +0.283 (flow), +0.539 (sign-off)
     - 0
     - +0.127 (flow), +0.100 (sign-off)
     - 0
     - 0
     - 36,424 (sign-off)
   * - :doc:`12_spare_cells`
     - 16 lanes, updated kit, spares
     - spare stage on run 11's database to GDS; clean-checkout ``make
       signoff`` of all three layouts with ``--release``, SIGNOFF PASS on each
     - +0.284 (flow), +0.539 (sign-off)
     - 0
     - +0.117 (flow), +0.097 (sign-off)
     - 0
     - 0
     - 36,424 without the 2,280 spares and tie cells (sign-off 38,704)
   * - :doc:`13_metal_trial`
     - 16 lanes, updated kit, release 1.2 patch
     - metal-only stages on run 12's database to GDS; whole sign-off without
       ``--release``, SIGNOFF FAIL (bench ``reset_bus``, ``frozen`` li1,
       record), mended
     - +0.284 (flow), +0.539 (sign-off)
     - 0
     - +0.117 (flow), +0.097 (sign-off)
     - 0
     - 0
     - as run 12; no cell added, removed, moved or resized
   * - :doc:`14_release_1_2`
     - 16 lanes, updated kit, release 1.2 patch
     - clean-checkout ``make signoff`` of all four layouts with
       ``--release``, SIGNOFF PASS on each
     - +0.284 (flow), +0.539 (sign-off)
     - 0
     - +0.117 (flow), +0.097 (sign-off)
     - 0
     - 0
     - as run 12; no cell added, removed, moved or resized
   * - :doc:`15_compact_floorplan`
     - 16 lanes, updated kit, release 1.2 copy
     - release 2.0 floorplan and tree trials to detailed routing; a
       sign-off before the spare-leaves stage failed only ``record``
     - +0.07 to +0.76 (flow), +1.192 (sign-off)
     - 0
     - +0.058 to +0.106 (flow), +0.013 (sign-off)
     - 1 to 16 tracks at the first global route
     - 0
     - 37,100 to 37,300 without the spares
   * - :doc:`16_release_2_0`
     - 16 lanes, updated kit, release 1.2 copy
     - clean-checkout ``make signoff`` of all five layouts with
       ``--release``, SIGNOFF PASS on each
     - +0.073 (flow), +0.399 (sign-off)
     - 0
     - +0.064 (flow), +0.025 (sign-off)
     - 6 tracks at the first global route, none after repair
     - 0
     - 37,234 without the spares; 1,881 spares and ties
   * - :doc:`17_release_2_1`
     - 16 lanes, updated kit, release 2.1 copy
     - clean-checkout ``make signoff`` of all six layouts with
       ``--release``: SIGNOFF PASS on the first five; release 2.1 failed
       four items on its missing synthesis netlist, all else passed
     - +0.068 (flow), +0.399 (sign-off)
     - 0
     - +0.064 (flow), +0.025 (sign-off)
     - no global route of its own (ECO)
     - 0
     - 37,263 without the spares; 35 cells added, 6 removed
   * - :doc:`18_release_2_1_clean`
     - 16 lanes, updated kit, release 2.1 copy
     - clean-checkout ``make signoff`` of all six layouts with
       ``--release``, SIGNOFF PASS on each
     - +0.068 (flow), +0.399 (sign-off)
     - 0
     - +0.064 (flow), +0.025 (sign-off)
     - no global route of its own (ECO)
     - 0
     - 37,263 without the spares; 35 cells added, 6 removed
   * - :doc:`19_release_3_0_trial`
     - 16 lanes, updated kit, release 2.1 copy at 10.0 ns
     - locked testbench at 10.0 ns; placed trial taken to the final layout;
       sign-off slack, clocks, electrical, power and ir
     - +0.069 (flow), +0.259 (sign-off)
     - 0 on ``clk``
     - +0.090 (flow), +0.074 (sign-off)
     - 4 after the tree
     - 0
     - 39,443
   * - :doc:`20_release_3_0`
     - 16 lanes, updated kit, release 3.0 copy at 10.0 ns
     - GDS, own checks, hand-off; sign-off slack and electrical
     - -0.007 (flow), +0.250 (sign-off)
     - -0.007 (flow), 0 (sign-off)
     - +0.143 (flow), +0.135 (sign-off)
     - 2 before the tree, 1 after it
     - 0
     - 39,726
   * - :doc:`21_release_3_0_clean`
     - all seven layouts
     - clean-checkout ``make signoff-fast signoff`` with ``--release``: SIGNOFF
       PASS for the frozen design and releases 1.0 to 2.1, SIGNOFF FAIL for
       release 3.0 on the locked testbench's ``overrun`` run and the record
     - release 3.0 -0.007 (flow), +0.250 (sign-off)
     - 0 (sign-off)
     - release 3.0 +0.143 (flow), +0.135 (sign-off)
     - release 3.0 2 before the tree
     - 0
     - release 3.0 43,351 (sign-off's count)
   * - :doc:`22_release_2_2`
     - 16 lanes, updated kit, release 2.2 copy at 12.5 ns
     - trials to the final layout and the clock report; record sign-off
       (SIGNOFF PASS) and clean-checkout ``make signoff-fix`` with
       ``--release``
     - +0.437 (sign-off)
     - 0 (sign-off)
     - +0.084 (sign-off)
     - 3 on met1 before the tree
     - 0
     - 38,834 (sign-off's count)
   * - :doc:`23_release_2_3`
     - 16 lanes, updated kit, release 2.3 copy at 12.5 ns
     - one layout; record sign-off and clean-checkout ``make signoff-fix23``
       with ``--release``, both SIGNOFF PASS
     - +0.393 (sign-off)
     - 0 (sign-off)
     - +0.120 (sign-off)
     - 6 before the tree, each with free tracks
     - 0
     - 38,731 (sign-off's count)
