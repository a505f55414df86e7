11: late kit update by ECO
==========================

The late kit update was applied by script from the installed kit
(``scripts/kit_update.py``): 33 cells banned by rule and marked dont_use in
the ss, tt and ff Liberty, and met1 to met3 capacitance (ground, fringe and
coupling) at 1.1 times in the extraction rules and the flow's layer values.
The ECO ran as make stages on the frozen routed database of run 10, each
saving a database: before (timing on the updated kit), replace, repair,
route and final, then the GDS. It took 2 minutes 40 seconds on 8 threads and
needed no RTL change. Its own checks, scan shift simulation and hand-off
followed, and the sign-off configuration ``signoff/genoa_lre_eco.toml``
(updated corners, the frozen synthesis netlist as ``files.synth``, a
``[frozen]`` table keeping ports, pins, pin order and outline) ran whole.

Replacement
-----------

The frozen layout held 5,812 banned instances of 11 cells:

.. list-table::
   :header-rows: 1

   * - cell
     - before
     - after
     - replaced by
   * - buf_1
     - 2,941
     - 0
     - buf_2
   * - inv_1
     - 2,291
     - 0
     - inv_2
   * - clkbuf_1
     - 368
     - 0
     - clkbuf_2 (363), clkbuf_4 (5, sized up by repair)
   * - o2bb2ai_1, o2bb2ai_2
     - 70, 1
     - 0
     - nand2 into o21ai
   * - bufinv_8
     - 49
     - 0
     - bufinv_16
   * - clkinv_1
     - 32
     - 0
     - clkinv_2
   * - a2bb2oi_1, a2bb2oi_2
     - 28, 4
     - 0
     - nor2 into a21oi
   * - bufbuf_8
     - 14
     - 0
     - bufbuf_16
   * - dlygate4sd1_1
     - 14
     - 0
     - clkdlybuf4s18_2 (9), clkdlybuf4s25_2 (4) or clkdlybuf4s50_2 (1),
       sized at ff and ss

Each delay cell's own delay was measured in place at ff and a chain of
allowed cells at least as slow was chosen, with setup checked at ss; all
fourteen were hold pads of 0.12 to 0.22 ns, so one cell each sufficed here.
The two-cell replacements were checked against the Liberty functions for
all 16 input cases. The clock tree held no banned cell and, at 3.829 ns
under the 3.85 ns aim, was not resized, so its figures are those of the
frozen tree at the updated capacitance.

The changed-instance list (``changed_instances.csv``, delivered with the
hand-off) counts 286 cells added (220 replacement cells, 57 hold buffers,
7 antenna diodes, 2 repair buffers), 117 removed (the split and delay
cells) and 5,696 changed (5,695 to the next drive, 1 resized by repair).
The router rerouted 9,712 nets incrementally (the sign-off's count) and
ended with no violation. Setup at ss fell by 0.14 ns, from the next drives'
larger input pins and the extra gate level of the two-cell replacements;
hold at ff rose to +0.100 ns after the hold repair at a 0.05 ns margin (at
0.1 ns it added about 280 buffers on ends that already met hold).

Before and after
----------------

"Before" is the frozen layout timed by the sign-off command on the updated
kit (``-D layout=build/genoa_lre/layout``, slack, clocks and electrical
checks); "after" is the ECO's whole sign-off. Slack in ns; TNS is 0 in
every mode and corner of both.

.. list-table::
   :header-rows: 1

   * - figure
     - before (frozen, updated kit)
     - after (ECO)
   * - setup / hold, func ss_100C_1v60
     - +0.677 / +0.379
     - +0.539 / +0.503
   * - setup / hold, func tt_025C_1v80
     - +3.941 / +0.147
     - +3.939 / +0.217
   * - setup / hold, func ff_n40C_1v95
     - +4.437 / +0.049
     - +4.435 / +0.100
   * - setup / hold, shift ss_100C_1v60
     - +7.111 / +0.379
     - +7.160 / +0.503
   * - setup / hold, shift tt_025C_1v80
     - +9.456 / +0.147
     - +9.481 / +0.217
   * - setup / hold, shift ff_n40C_1v95
     - +10.449 / +0.049
     - +10.463 / +0.100
   * - insertion delay, skew (project's clock report, ss, updated rules)
     - 3.829 ns, 0.453 ns
     - 3.829 ns, 0.453 ns
   * - banned instances
     - 5,812 of 11 cells
     - 0
   * - cells added, removed, changed (changed-instance list)
     - 
     - 286, 117, 5,696 (sign-off: 279 added without the 7 diodes, 117 removed, 5,696 resized, 1,119 moved)
   * - placed cells, utilisation
     - 36,255, 46.3%
     - 36,424, 46.4%
   * - router violations, DRC, LVS opens and shorts
     - 0, 0, 0 and 0 (run 10)
     - 0, 0, 0 and 0 (472,052 instances, 39,147 nets)
   * - IR drop, VDD and VSS
     - 0.381%, 0.383% (run 10)
     - 0.382%, 0.384%
   * - power, workload at tt
     - 114.8 mW (run 10)
     - 115.2 mW

Sign-off
--------

The whole sign-off of the ECO with ``--release`` (50 minutes; DRC last, at
2,958 s) passed 29 checks and failed one: ``record``, because the run that
wrote the ECO's figures had left out the routing check, so
``wire_length_um`` was missing from ``runs/signoff.csv``. Every physical,
timing and function check passed:

.. code-block:: none

   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        45 of 45 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  corners      17 of 17 items passed
   PASS  frozen       4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   FAIL  record       14 of 15 items passed
         fail listed: 1 figures are not in runs/signoff.csv (--record writes
         them): wire_length_um
   SIGNOFF FAIL genoa_lre_eco (not signed off): 29 passed; failed: record;
   not applicable: lock, rebuilt, levels, faults

Equivalence proved the ECO's netlist against the frozen synthesis netlist,
the two-cell replacements included. The ``[frozen]`` table found 0 changes
of ports, pins, pin order and outline. The goals held: die 5,861,607 um2,
utilisation 46.4% (at most 47.5%), ``post_match_cycles`` 8,762.

The routing check was then run alone with ``--record``, and the ECO's whole
sign-off with ``--release`` again: SIGNOFF PASS, with 30 checks passed
(``lock``, ``rebuilt``, ``levels`` and ``faults`` not applicable) and the
figures above.

.. code-block:: none

   PASS  frozen       4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS genoa_lre_eco: 30 passed; not applicable: lock, rebuilt,
   levels, faults

The project's own checks on the ECO passed in the same ``make signoff``: no
banned instance, the ten macros and 292 pins unchanged, the changed-instance
list written, scan shift through the ECO netlist (8 chains of 753 flops, 4
lockup latches, 7,818 cycles), and the clock report at the updated
capacitance (3.829 ns, 0.453 ns).
