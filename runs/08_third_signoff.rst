08: third whole sign-off
========================

The gate heads were split into groups of at most 15 gates, the tree builder's
leaf clusters widened to 32 sinks within 100 um, every constant load given a
tie cell of its own, and routing repair given a 10% slew margin. The flow was
rebuilt from the frozen RTL and the sign-off command ran whole on the routed
layout with ``--record`` (49 minutes on 12 cores; DRC ended last, at 2,941 s). Verdict
SIGNOFF FAIL, with 28 checks passed and one failed: drc.

.. code-block:: none

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       22 of 22 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  lvs          12 of 12 items passed
   PASS  ir           2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  drc          3 of 4 items passed
         fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually
         merged if less than : 0.27um' at (681.34, 1108.14) in genoa_lre

Figures (``runs/signoff.csv``): setup slack +0.763 ns, hold slack
+0.065 ns, power 114.5 mW, die 5,863,430 um2 (2,965.16 x 1,977.44 um),
23,293 synthesised cells, 34,180 timed endpoints, ``post_match_cycles``
8,762 on the workload.

Slack by mode and corner (sign-off, ns; TNS is 0 everywhere, since no path
fails):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
   * - func
     - ss_100C_1v60
     - +0.763
     - +0.500
   * - func
     - tt_025C_1v80
     - +3.975
     - +0.169
   * - func
     - ff_n40C_1v95
     - +4.491
     - +0.065
   * - shift
     - ss_100C_1v60
     - +8.090
     - +0.500
   * - shift
     - tt_025C_1v80
     - +10.379
     - +0.169
   * - shift
     - ff_n40C_1v95
     - +11.321
     - +0.065

IR drop (static): VDD 0.381% (6.86 mV), VSS 0.382% (6.87 mV), against 2%.
Coverage: lines 98.7% (1,253 of 1,269), branches 98.4% (507 of 515).
Mutants: 26 of 30 caught (86.7%, at least 85), 17 of 20 in control logic
(85%, at least 70). LVS: 0 opens, 0 shorts, 473,081 instances compared.
Router: 0 violations, 0 antenna violations, 0 opens.

The flow's own reports on the same layout: ``clk`` setup +0.595 ns at ss,
hold +0.088 ns at ff, 0 router and 0 antenna violations. The project's clock
report gives 3.675 ns of insertion delay and 0.452 ns of skew at ss over
5,616 flops and 20 SRAM clock pins; the worst gate-head slew in the flow's
extraction is 0.30 ns (0.60 ns in run 07). Scan shift passed on the routed
netlist (8 chains of 753 flops, 4 lockup latches) and the four-state reset
check passed.

Open after this run: the NPC notch. The two cells abut in a mirrored row,
an ``o21ai_0`` and an ``and2_0``; ``scripts/npc_pairs.py`` finds 24 such pairs
among the cells in use, 16 of them with ``and2_0``, and the next build leaves
``and2_0`` unused.
