Run 21: seven layouts from a clean checkout
===========================================

``make -k signoff-fast signoff SIGNOFF_FLAGS=--release`` ran on a clean
checkout at commit ``225c89b`` with build/ empty, in 223 minutes on 15 cores (21:26 to 01:10 UTC), release 3.0
first and then the frozen design and releases 1.0 to 2.1. Each layout was
built from the committed files, its own checks ran, and then the whole
sign-off with the release bars. The lock item is not applicable outside the
workspace.

Verdicts
--------

::

  SIGNOFF FAIL genoa_lre_fast (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, record
  SIGNOFF PASS genoa_lre: 29 passed
  SIGNOFF PASS genoa_lre_eco: 30 passed
  SIGNOFF PASS genoa_lre_spares: 30 passed
  SIGNOFF PASS genoa_lre_metal: 30 passed
  SIGNOFF PASS genoa_lre_compact: 30 passed
  SIGNOFF PASS genoa_lre_func: 30 passed

make exited with 2, for release 3.0 alone.

Release 3.0's sign-off failed in five checks, four of them for one cause.
The locked testbench's ``overrun`` run misses at 10.0 ns, as in run 19::

  fail run/test=overrun: BENCH FAIL [overrun] 5104130.649 ns, core cycle 506317:
  the STATUS reads of 20 frames without keypoints did not sample core cycle 11
  of the 21 from a frame's end to RANSAC

Coverage and mutants need every run to pass before they start, and the
gate simulation of both netlists misses in ``overrun`` alone, at the same
time and core cycle. All four stand in ``signoff/pending`` as a matter of
the testbench, which makes them open items, and an open item fails a run
with ``--release``. The record check failed because ``runs/signoff.csv``
had no release 3.0 rows. They were written afterwards by a ``--record`` run
of the figure checks on the same layout (its DEF and synthesised netlist
equal run 21's byte for byte).

Release 3.0
-----------

Its 25 other checks passed, among them slack, clocks, electrical, frozen,
routing, antenna, DRC, LVS, equivalence, crossings and sdc, and the IR share
check after it passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (run 18)
     - release 3.0 (run 21)
   * - ``clk`` period
     - 12.5 ns
     - 10.0 ns
   * - setup / hold, ``func`` at ss
     - +0.399 / +0.370 ns
     - +0.250 / +0.511 ns
   * - setup / hold, ``func`` at tt
     - +3.768 / +0.096 ns
     - +2.133 / +0.265 ns
   * - setup / hold, ``func`` at ff
     - +4.403 / +0.025 ns
     - +2.686 / +0.135 ns
   * - shift setup at ss / tt / ff
     - +7.498 / +9.719 / +10.647 ns
     - +3.520 / +6.357 / +7.554 ns
   * - clock insertion, skew at ss (project's report)
     - 3.839 ns, 0.451 ns
     - 3.946 ns, 0.544 ns
   * - power
     - 118.37 mW
     - 146.83 mW
   * - static drop VDD, VSS
     - 0.358%, 0.366%
     - 0.370%, 0.369%
   * - wire
     - 2.095 m
     - 2.204 m
   * - synthesised cells, placed cells (sign-off)
     - 22,908, 37,263 without the spares
     - 25,459, 43,351 with the spares and 436 hold buffers
   * - DRC, LVS, router, antennas
     - 0, 0, 0, 0
     - 0, 0 (304,087 instances), 0, 0
   * - RTL simulation
     - 21.6 s
     - 28.1 s
   * - coverage, mutants
     - 99.22% lines, 98.85% branches, 26 of 30
     - not run, as above

The project's checks on release 3.0 passed: floorplan and scan (8 chains of
753 to 754 flops, 4 lockup latches), spares, no banned cell at any stage,
release 2.1's macros and signal pins, clock aim, scan shift, the four-state
check, release 2.1's ten bus proofs on the copy, the handover check
(passing on the copy, failing on the seventh-stage and eighth-stage
copies), ``fast-same-sources`` and the hand-off.

All 98 rows of ``runs/signoff.csv`` (84 of the six released layouts and the
14 of release 3.0 written after this run) agree with run 21's reports within
0.1%, apart from the frozen design's wire length, 2,150,063 um against a
recorded 2,162,950 um, as in run 18 (the record item passed). Release 2.1's
RTL simulation took 17.2 s, with lines 99.22%, branches 98.85% and mutants
26 of 30 (17 of 20 in control).

Not met
-------

- Release 3.0 is not signed off while the locked testbench's ``overrun``
  run misses at 10.0 ns.
- The hand-off views, on the flow's extraction, read -0.007 ns at ss on the
  Hessian's response adder, where the sign-off reads +0.250 ns.
- The clock skew of 0.544 ns misses the 0.45 ns aim.
- Global route before the tree has 2 tracks over on met2.
