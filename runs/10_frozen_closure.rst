10: closure of the frozen design
================================

Four changes were made to the run 09 layout before the ECO's start was
fixed: shift-mode clock relations, the clock tree's structure, a fixed
outline and the hand-off views. The flow was rebuilt from the frozen RTL (synthesis gave the same 23,258
cells; the constraint files are among its inputs) in 3 minutes 15 seconds on
8 threads. The sign-off then ran from a clean checkout at commit
``7203466``, with build/ empty: ``make signoff`` built both layouts and the
project's own checks, a run of the figures' checks with ``--record`` wrote
``runs/signoff.csv`` (the command refuses ``--record`` together with
``--release``), and ``make signoff SIGNOFF_FLAGS=--release`` ran the whole
sign-off of the frozen layout and then of the ECO's (run 11).

Shift-mode clock relations
--------------------------

In shift the tester drives the three clocks at 50 ns in phase, yet both
modes had cut hold between every pair of clocks. The asynchronous bounds now
stand in ``genoa_lre_crossings.sdc``, read by the functional, flow and view
constraints. In shift the clocks form one synchronous group, and only the
hold check of functional paths into another clock's flop D pins is cut
(every scan flop takes ``SCD`` while ``scan_en`` is 1); their setup stays
timed at 50 ns, and no hold cell is added for shift. To show that the four
lockup latches are now judged, ``scan_lockup_0_1`` (from ``pix_clk`` into the
``clk`` chain) was clocked by the capturing clock in a copy of the run 09
database: shift hold at its D pin failed by 0.359 ns at ff and 0.727 ns at
ss, where the old constraints passed it.

Slack through each lockup latch in shift (the launching clock's data into the latch's D, and the latch's Q into the next domain's scan input), from the sign-off timing facts
(``timing/shift/CORNER/sta.tsv``) of run 10, ns:

.. list-table::
   :header-rows: 1

   * - latch
     - chain crosses
     - into D: setup ss, hold ss
     - into D: setup ff, hold ff
     - out of Q: setup ss, hold ss
     - out of Q: setup ff, hold ff
   * - ``scan_lockup_0_0``
     - clk to pix_clk
     - +23.514, +1.229
     - +24.324, +0.330
     - +21.631, +26.746
     - +23.303, +25.582
   * - ``scan_lockup_0_1``
     - pix_clk to clk
     - +23.271, +0.922
     - +23.911, +0.255
     - +23.547, +25.106
     - +24.278, +24.966
   * - ``scan_lockup_2_2``
     - clk to hclk
     - +23.569, +1.151
     - +24.331, +0.311
     - +21.481, +26.890
     - +23.371, +25.692
   * - ``scan_lockup_2_3``
     - hclk to clk
     - +22.485, +1.400
     - +23.861, +0.397
     - +23.438, +25.261
     - +24.300, +24.959

Clock tree
----------

Run 09's tree measured 3.917 ns at ss on the installed kit and 4.018 ns with
met1 to met3 capacitance at 1.1 times (the project's clock report on the
routed layout, extracted with the kit's and the updated max rules): over the
limit before the ECO began. The latest sink, ``u_core_registers.last_f[12]``,
was an east-rib flop behind three balance buffers, so the balance target was
set elsewhere. The latest branch without balance buffers was the fourth
channel's rib: one head for both halves of the band drove 705 sinks through
clkbuf_16, clkbuf_8 and a clkbuf_4 leaf (0.45, 0.52 and 0.41 ns, slew up to
0.32 ns), 3.846 ns in all. The spine's three stretches lie on met3
(957, 931 and 975 um) and the vertical trunk and ribs already on met4.

Three changes were made together: a rib head for each half of the band in
every channel (twelve ribs, up to 375 sinks each), clkbuf_8 and clkbuf_16
only below the ribs, and a spine rule of 0.6 um width and 1.2 um spacing on
met3 (from 0.6 um), which lowers the coupling that the update raises.

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - run 10
   * - insertion delay, installed kit
     - 3.917 ns
     - 3.731 ns
   * - skew, installed kit
     - 0.407 ns
     - 0.415 ns
   * - insertion delay, met1 to met3 at 1.1 times
     - 4.018 ns
     - 3.829 ns
   * - skew, met1 to met3 at 1.1 times
     - 0.471 ns
     - 0.453 ns
   * - lockup latch hold in shift at ff
     - not timed
     - +0.255 ns (worst of the four latches)
   * - setup WNS, func ss (sign-off)
     - +1.030 ns
     - +0.810 ns
   * - hold WNS, func ff (sign-off)
     - +0.080 ns
     - +0.050 ns

The aims (3.75 ns installed, 3.85 ns updated) were met by this first
structure, so no other was tried. The latest sink is now
``u_reference_map.bus_word1[27]`` on the east rib's north half, behind three
balance buffers; the latest branch without them is a verify-lane clock gate
on the fourth channel (3.683 ns). The balance loop still delayed taps in its
tenth and last round, and routed arrivals came 0.18 ns later than the global
route estimate that it balances on.

Outline
-------

Die and core are floorplan settings, 2,964.24 x 1,977.44 um and 2,944.00 x
1,955.68 um, no longer sized from the netlist. The resynthesised netlist
left the outline where it was, and the
floorplan check passed at 46.02% placed.

Sign-off
--------

The whole sign-off of the frozen layout (``--release``, 55 minutes; DRC
ended last at 3,324 s) ended SIGNOFF PASS with 29 checks passed; ``lock``
does not apply in a checkout outside the project's workspace (it passes in
the project's own, as in CI), and ``frozen``, ``rebuilt``, ``levels`` and
``faults`` do not apply.

.. code-block:: none

   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  crossings    13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
         note: density was not checked
   PASS  goals        3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS genoa_lre: 29 passed; not applicable: lock, frozen,
   rebuilt, levels, faults

Slack by mode and corner (sign-off, ns). No path fails, so TNS is 0
everywhere.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
   * - func
     - ss_100C_1v60
     - +0.810
     - +0.380
   * - func
     - tt_025C_1v80
     - +3.977
     - +0.149
   * - func
     - ff_n40C_1v95
     - +4.464
     - +0.050
   * - shift
     - ss_100C_1v60
     - +7.254
     - +0.380
   * - shift
     - tt_025C_1v80
     - +9.533
     - +0.149
   * - shift
     - ff_n40C_1v95
     - +10.496
     - +0.050

* Hold at ff fell from +0.080 to +0.050 ns. The closest end is a scan
  input, ``u_reference_map.bus_word0[19]`` fed from
  ``u_ransac.u_solver.quotient_negative``, then ``xf_ready`` into the
  transform port (+0.069 ns); the flow repairs hold to 0.1 ns on its own
  extraction, which read +0.057 ns here.
* IR drop, static, supplies ideal at the met5 pins: ``VDD`` 0.381%
  (6.86 mV), ``VSS`` 0.383% (6.89 mV), against 2%. Power 114.8 mW
  (workload, ``func``, tt; SRAM power is an estimate).
* DRC: 0 violations of 236 KLayout rules; LVS: 0 opens, 0 shorts, 0 port
  faults, 471,884 instances, 38,985 nets and 292 ports compared. Router
  violations 0, antenna violations 0, 2,150,063 um of wire.
* Coverage: lines 99.2%, branches 98.8%; mutants 26 of 30 (86.7%), 17 of
  20 in control logic (85.0%). Placed cells 36,255, 46.3% of the core.
* The project's own checks in the same ``make signoff``: clock report
  (3.731 ns, skew 0.415 ns), floorplan check, scan shift through 8 chains
  of 753 flops and 4 lockup latches, four-state reset check and hand-off
  views all passed.
