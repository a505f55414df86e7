12: spare cells, release 1.1
============================

Release 1.1 adds spare cells to the routed release 1.0 layout (run 11) and
changes nothing else. The spare stage ran as make stages on the release 1.0
database, each saving a database: before (the start's cell and net lists,
timing on the updated kit), spares, route and final, then the GDS
(``eco/spares/spares.mk``). The plan, the mix and the rules are in the
specification, section *Spare cells*. Run 12 is ``make -k signoff
SIGNOFF_FLAGS=--release`` on a clean checkout at commit ``6ffd9a3`` with
build/ empty, which built the frozen design, release 1.0 and release 1.1
from the committed files and ran the whole sign-off and the project's own
checks on each. It took 166 minutes on 15 cores.

Spare stage
-----------

``scripts/spare_plan.py`` placed 120 groups on the release 1.0 layout: 58 in
the band on four staggered rows 219.5 um apart, 12 along each edge channel,
6 in the channels of each macro row, one at the densest 100 um window of the
matcher, of each verify lane and of the solver, and 22 in pockets that these
left beyond the plan's 135 um reach (beside the keypoint and reference-map
macros, and at channel ends). Each group received 17 spares and two
``conb_1`` tie cells, 2,280 cells in all, which the legaliser placed in free
sites with every release 1.0 cell locked (largest move 39.6 um). The stage
took under two minutes on 8 threads.

The first trial hung each spare flop on the nearest free-running leaf net of
the core clock with the flop inside its group. Most core flops sit behind
clock gates, so only 170 leaf nets are free-running, and their nearest pin
lay a median 470 um from a flop (1,484 um at most). The flow's timing after
routing showed hold at ff at -0.153 ns, on a scan input into
``u_core_reset.stage1``, whose leaf had taken six stubs of about 800 um:

.. code-block:: none

   Startpoint: scan_in[0] (input port clocked by clk)
   Endpoint: u_core_reset.stage1$_DFF_PN0_
                          1.72    1.72   clock network delay (propagated)
                                 -0.15   slack (VIOLATED)

Two flops to a leaf left -0.040 ns, and hanging flops on the tree's upper
nets lost 1.7 ns of setup. The fix places each group's flop pair, with a tie
cell of its own, beside a sink of the free-running leaf nearest to the
group's planned point, one pair to a leaf. The flops then lie a median
7.0 um and at most 31.0 um from the nearest sink of their leaf, and the
flow's timing returned to that of release 1.0.

.. code-block:: none

   240 spare flops on 120 free-running leaf nets of clk (of 170); flop to the
   leaf's nearest other pin: median 7.0 um, largest 31.0 um

The incremental route rerouted 302 touched nets (new tie nets and the 120
leaves) and ended with 0 router violations; the global router jumped 10
nets to a higher layer for antennas, and no diode was added.

Before and after
----------------

"Before" is release 1.0 (run 11, and the same figures again in run 12);
"after" is release 1.1 in run 12. Slack in ns from the sign-off; TNS is 0 in
every mode and corner.

.. list-table::
   :header-rows: 1

   * - figure
     - before (release 1.0)
     - after (release 1.1)
   * - setup / hold, func ss_100C_1v60
     - +0.539 / +0.503
     - +0.539 / +0.508
   * - setup / hold, func tt_025C_1v80
     - +3.939 / +0.217
     - +3.949 / +0.217
   * - setup / hold, func ff_n40C_1v95
     - +4.435 / +0.100
     - +4.442 / +0.097
   * - setup / hold, shift ss_100C_1v60
     - +7.160 / +0.503
     - +7.162 / +0.508
   * - setup / hold, shift tt_025C_1v80
     - +9.481 / +0.217
     - +9.485 / +0.217
   * - setup / hold, shift ff_n40C_1v95
     - +10.463 / +0.100
     - +10.464 / +0.097
   * - insertion delay, skew (project's clock report, ss, updated rules)
     - 3.829 ns, 0.453 ns (5,616 flops, 20 SRAM clock pins)
     - 3.846 ns at ``spare_g081_sdfrtp_1_0``, 0.469 ns (5,856 flops)
   * - worst clock slew at tt (sign-off)
     - within 150 ps
     - 146.9 ps at ``spare_g058_sdfrtp_1_0/CLK`` (limit 150 ps)
   * - placed cells (sign-off), utilisation
     - 36,424, 46.4%
     - 38,704 with spares (36,424 without), 46.8%
   * - cells added, removed, moved (sign-off ``[frozen]``)
     -
     - 2,040 (the tie cells not counted), 0, 0
   * - router violations, DRC, LVS opens and shorts
     - 0, 0, 0 and 0 (472,052 instances)
     - 0, 0, 0 and 0 (472,876 instances)
   * - IR drop, VDD and VSS
     - 0.382%, 0.384%
     - 0.384%, 0.386%
   * - power, workload at tt
     - 115.2 mW
     - 116.3 mW
   * - wire length
     - 2,152,222 um
     - 2,167,392 um

Spares by cell
--------------

.. list-table::
   :header-rows: 1

   * - cell
     - count
   * - inv_2, inv_4, buf_4, nand2_2, nor2_2, and2_2, or2_2, xor2_2, mux2_2,
       a21oi_2, o21ai_2, a22oi_2, clkdlybuf4s50_2
     - 120 each (1,560)
   * - diode_2
     - 240
   * - sdfrtp_1
     - 240
   * - conb_1 (group tie and flop tie)
     - 240
   * - all
     - 2,040 spares and 240 tie cells in 120 groups

Own checks
----------

``make spares-checks`` in run 12 (each check also fails on its bad inputs in
``make spare-check-test``, 34 cases, in CI):

.. code-block:: none

   count: 120 groups (g000 to g119), 2040 spares and 240 tie cells
   distance: largest distance 135.4 um, from rebuffer3426 to group g028; cells beyond 150 um: 0
   ties: logic inputs tied: 3480 low; flop inputs tied: 720 low, 240 high; outputs open: 1800 of 1800
   flops: spare flops in a chain: 0; 2 to a clock net on 120 nets; median 7.0 um, largest 31.0 um
   changes: spare cell added: 2040; spare tie cell added: 240 (fill redone, not listed)
   macros: 10 macros and 292 pins compared: PASS
   scan: 6264 flops of any master, 240 unused spares left out, 0 not scan flops
   fingerprint: components 472876, base-layer shapes 126025, as eco/spares/release_1_1.json: PASS

Scan shift through the release 1.1 netlist passed (8 chains of 753 flops,
4 lockup latches), with the unused spare flops left out of the check that
every scan flop is on a chain.

Sign-off
--------

The three whole sign-offs with ``--release``, in the order that ``make
signoff`` runs them (DRC last in each, 2,640 s for release 1.1):

.. code-block:: none

   SIGNOFF PASS genoa_lre: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS genoa_lre_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed, 2640 s
   PASS  goals        6 of 6 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS genoa_lre_spares: 30 passed; not applicable: lock, rebuilt, levels, faults

The frozen design and release 1.0 gave the figures of runs 10 and 11 again.
The bench check took 35.4 s (frozen), 35.7 s (release 1.0) and 35.8 s
(release 1.1) for the twelve runs, under the 40 s it asks for; lines 99.2%,
branches 98.8%, mutants 26 of 30 and 17 of 20 in control, in each. The
``[frozen]`` table of release 1.1 found 0 changes of ports, pins, pin order,
outline and placement, with no ``except`` entry, since added cells are no
placement change. Equivalence proved the release 1.1 netlist against the
frozen synthesis netlist (189 outputs, 6,024 registers). The lock check is
not applicable in a clone outside the project's workspace.

What was not checked
--------------------

* The spare flops stand beside free-running leaves, a median 468 um and at
  most 1,494 um from their group's logic cells; near the edge channels a
  fix that needs a register routes to a pair in the band.
* The worst clock slew at tt, 146.9 ps, is 3 ps under its limit, at a spare
  flop that the legaliser moved 39.6 um.
* The spare checks read the DEF; placement legality is left to the
  sign-off's placement check.
* Release 1.2's antenna repair by spare diodes and its base-layer
  comparison are not built yet.
