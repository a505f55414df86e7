09: whole sign-off passes
=========================

``and2_0`` was left out of synthesis and of every repair session, since it
leaves an NPC notch beside eight other cells in use (run 08). The flow was
rebuilt from the frozen RTL: synthesis gave 23,258 cells, and the floorplan
stage sized the outline from them at 46% as a 3:2 die, 2,964.24 x
1,977.44 um (core 2,944.00 x 1,955.68 um). The sign-off command ran whole on
the routed layout with ``--record`` (50 minutes on 12 cores; DRC ended last,
at 2,994 s). Verdict SIGNOFF PASS, with 29 checks passed; ``frozen``,
``rebuilt``, ``levels``, ``faults`` and ``record`` do not apply.

.. code-block:: none

   PASS  lock         2 of 2 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        45 of 45 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  crossings    13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
         note: density was not checked
   SIGNOFF PASS genoa_lre: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

Figures (``runs/signoff.csv``): setup slack +1.030 ns, hold slack
+0.080 ns, power 114.9 mW (workload, ``func``, tt), die 5,861,607 um2
(2,964.24 x 1,977.44 um), 23,258 synthesised cells, 34,180 timed
endpoints, ``post_match_cycles`` 8,762 on the workload.

Slack by mode and corner (sign-off, ns). No path fails, so TNS is 0 in every
mode and corner.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
   * - func
     - ss_100C_1v60
     - +1.030
     - +0.496
   * - func
     - tt_025C_1v80
     - +4.043
     - +0.180
   * - func
     - ff_n40C_1v95
     - +4.521
     - +0.080
   * - shift
     - ss_100C_1v60
     - +8.115
     - +0.496
   * - shift
     - tt_025C_1v80
     - +10.410
     - +0.180
   * - shift
     - ff_n40C_1v95
     - +11.302
     - +0.080

* IR drop, static, with the supplies ideal at the met5 pins: ``VDD``
  0.383% (6.89 mV), ``VSS`` 0.384% (6.91 mV), against 2%.
* DRC: 0 violations of 236 KLayout rules; the SRAMs are black boxes and
  metal density was not checked (the check's own notes). LVS: 0 opens,
  0 shorts, 0 port faults, 471,505 instances and 38,928 nets compared.
* Routing: 0 router violations, 0 opens, 0 shorts, 0 antenna violations.
* Electrical: 0 pins over; worst slew 0.345 ns at an SRAM address pin at ss
  (0.5 ns allowed). Clock slew at tt at most 141.6 ps (150 allowed).
* Coverage: lines 98.7% (1,253 of 1,269), branches 98.4% (507 of 515).
* Mutants: 26 of 30 caught (86.7%, at least 85), 17 of 20 in control logic
  (85%, at least 70). The survivors are listed in the verification plan.

The flow's own reports on the same layout: 36,721 standard cells after
routing, utilisation 46.41%; ``clk`` setup +0.723 ns at ss and hold
+0.086 ns at ff (extracted); 0 router and 0 antenna violations. The
project's clock report gives 3.917 ns of insertion delay and 0.407 ns of
skew at ss over 5,616 flops and 20 SRAM clock pins; on placement estimates
with met1 to met3 at 1.1 times their capacitance the tree reads 3.807 ns
and 0.306 ns. The floorplan and scan check passed (46.02% placed, aspect
1.4990, 8 chains of 753 flops), as did the scan shift simulation on the
routed netlist (4 lockup latches, 7,818 cycles), the four-state reset check
(36 bus-clock and 57 core-clock checks) and the hand-off views.

Open:

* The 3.7 ns aim for insertion delay. The same scripts gave 3.675 ns on
  run 08's netlist and 3.917 ns on this one, where the east rib's three
  balance buffers make it the latest tap. Balance steps of 0.3 and 0.4 ns
  gave 3.897 and 3.885 ns in trial layouts, so the step is left at 0.2.
