Run 20: release 3.0 layout at 10.0 ns
=====================================

Release 3.0 is release 2.1's copy with no RTL change (run 19 found no core
clock path to cut), synthesised against release 3.0's 10.0 ns constraints
and laid out in release 2.1's floorplan. It ran in the workspace with
``make fast-gds fast-checks fast-scan-shift fast-xprop fast-proof
fast-handover fast-handoff fast-congestion fast-picture`` and ``signoff run
signoff/genoa_lre_fast.toml --only slack,electrical`` (and ``slack, clocks,
electrical, power, ir`` before the hold repair). Each layout build took
about 2.5 minutes on 8 threads.

Changes after run 19
--------------------

Two misses of run 19 were mended in the layout.

- The static drop on VSS was 0.390% with met5 at 16.0 um. At 15.2 um (98
  straps a net across the core, 196 feed points a net) it reads 0.370% on
  VDD and 0.369% on VSS at 146.8 mW. The worst point sits at the north
  vessel-line macro, whose 7.5 mW dominates the block's share.
- The 7 pins over the 0.5 ns slew limit came from the route stage's timing
  repair, which remaps and sizes gates after its slew repair. A last stage
  on the routed database (``flow/genoa_lre_fast/repair.tcl``) repairs slew,
  capacitance and hold on the extracted routes, moves only its new and
  resized cells, and routes again only their nets. Its hold margin is
  0.09 ns, the 0.05 ns aim plus the 0.04 ns by which the flow's estimate
  reads above sign-off.

In the final build the stage added 436 hold buffers (most on scan paths,
which the flow's constraints time with ``scan_en`` free) and resized one
gate for slew, and routed 830 nets again with 0 router violations and 0
antenna violations::

  repair: 437 cells added or resized
  legalised 437 changed cells, 43449 held; farthest move 0.00 um ()
  repair: 830 nets routed again
  router violations 0, antenna violations 0

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (run 18, 12.5 ns)
     - release 3.0 (this run, 10.0 ns)
   * - setup at ss, ``func`` (sign-off)
     - +0.399 ns
     - +0.250 ns (Hessian response adder)
   * - hold at ff, ``func`` (sign-off)
     - +0.025 ns
     - +0.135 ns
   * - shift setup at ss (sign-off, before the hold repair)
     - +7.498 ns
     - +3.520 ns
   * - electrical items
     - pass
     - 19 of 19 pass
   * - clock insertion and skew at ss (project's report)
     - 3.839 ns, 0.451 ns
     - 3.946 ns, 0.544 ns
   * - power (sign-off, before the hold repair)
     - 118.37 mW
     - 146.8 mW
   * - static drop VDD, VSS (sign-off, before the hold repair)
     - 0.358%, 0.366%
     - 0.370%, 0.369%
   * - utilisation placed, after the tree
     - 59.7% with the spares
     - 59.25%, 59.79%
   * - densest 50 um bin of the band, placed and after the tree
     - 55.5%, 56.8% routed
     - 55.7%, 58.6%
   * - global route overflow
     - 6 tracks after the tree
     - 2 before the tree, 1 after it
   * - scan
     - 8 chains of 753 to 756, 4 lockup latches
     - 8 chains of 753 to 754, 4 lockup latches, shift PASS
   * - verify path, post-match
     - 6 cycles, 8,762 cycles
     - 6 cycles, 8,762 cycles (no cycle moved)

The limiting ``clk`` path at ss is the Hessian's response sum, three full
adders and a carry chain from ``square_high`` to ``response`` (9.5 ns of
arrival against a required time of about 9.8 ns). It reads -0.007 ns on the
flow's extraction and +0.250 ns at sign-off.

Global route before the tree (``make fast-congestion``, map in
``doc/congestion_3_0.png``) has 2 tracks over on met2, in one place at the
west edge of the north keypoint-table macro (1,670 to 1,697 um, 1,201 to
1,228 um), and the flow's route after the tree has 1. Detailed routing ends
with 0 violations.

Own checks: floorplan and scan, spare count, distance, ties and flops, no
banned cell at any stage, release 2.1's macros and signal pins (the supply
pins follow the tighter met5 straps and are left out), clock aim, scan
shift, four-state check, release 2.1's ten bus proofs on the copy, and the
handover check (passes on the copy, fails on the seventh-stage and
eighth-stage variants) all passed.

Not met or not run here
-----------------------

- The locked testbench's overrun run at 10.0 ns (run 19), listed as
  pending.
- The clock skew of 0.544 ns misses the 0.45 ns aim, within the 0.7 ns
  limit.
- The global route before the tree has 2 tracks over.
- The whole sign-off ran only in run 21, from a clean checkout.
