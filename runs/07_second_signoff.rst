07: second whole sign-off
=========================

The flow was rebuilt from the RTL on the merged cell views, with clock gates
copied for every 64 sinks, and the sign-off command ran whole on the routed
layout with ``--record`` (21 minutes on 8 cores). Verdict SIGNOFF FAIL, with
27 checks passed and two failed: mutants and electrical. Both stand in
``signoff/pending``.

.. code-block:: none

   PASS  slack        45 of 45 items passed
   PASS  crossings    13 of 13 items passed
   PASS  antenna      1 of 1 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 30 pins over; worst
         u_matcher.u_lane_clock_gate.u_cell_copy_11/CLK 0.6029 ns (at most 0.5)
   FAIL  mutants      1 of 2 items passed
         fail all: 66.667 % (at least 85), 20 of 30 caught

Figures (``runs/signoff.csv``): setup slack +0.971 ns, hold slack
+0.089 ns, power 115.7 mW, die 5,863,430 um2 (2,965.16 x 1,977.44 um),
23,293 synthesised cells, 34,182 timed endpoints, ``post_match_cycles``
8,762 on the workload.

The flow's own reports on the same layout: 37,096 standard cells after
routing, utilisation 46.42%, ``clk`` setup +0.736 ns at ss and hold
+0.076 ns at ff, 0 router and 0 antenna violations. The project's clock
report gives 3.924 ns of insertion delay and 0.425 ns of skew at ss over
5,616 flops and 20 SRAM clock pins (4.060 ns with copies of 120 sinks).
The scan shift simulation passed on the routed netlist (8 chains of 753
flops, 4 lockup latches) and the four-state reset check passed.

Open:

* Electrical. Copies of 64 sinks put more gates on each gate head, and the
  head inverter leaves 0.60 ns of slew at 30 gate clock pins. Splitting the
  gate heads by position is the next change.
* Mutants. Survivors: the transported frame x of verify lane 1, bit 6 of
  the tolerance, the keypoint table's port 1 read, the transform port's
  result load, the detector clock gate's test enable, port 0 enable of the
  keypoint table, the core reset synchroniser's first stage, the keypoint
  table read during registration, the solver's division end and the access
  acknowledge of the core registers.
* The 3.7 ns aim for insertion delay is not reached; the trunk and spine
  take 1.87 ns to the east third of the band and a gated branch about
  2.0 ns below the spine.

After this run the testbench gained the ``bounds`` run and sharper checks
in the ``output``, ``bus`` and ``reset_core`` runs. The mutant check alone
(``--only mutants``) then caught 26 of 30 overall and 17 of 20 in control
logic, and its pending row was removed. The four survivors (the keypoint
table's port 1 read and port 0 enable, the detector clock gate's test
enable, and the table read during registration) change only captures and
SRAM reads that no output uses.
