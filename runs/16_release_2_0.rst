Run 16: release 2.0 signed off beside the earlier layouts
=========================================================

``make -k signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout at commit
``d73e9b4`` with build/ empty, on 15 cores, in 142 minutes. It rebuilt the
frozen design, releases 1.0, 1.1 and 1.2 and release 2.0, ran the project's
checks on each and then the whole sign-off, each on its own kit:

.. code-block:: text

   SIGNOFF PASS genoa_lre: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS genoa_lre_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS genoa_lre_spares: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS genoa_lre_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS genoa_lre_compact: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check does not apply in a clone outside the project's workspace.
The rebuilt release 1.1 matched its fingerprint, and the first four layouts
gave run 14's timing, IR drop and power figures. Release 1.2's errata proofs
now include the power-up proofs, which ran as required.

Release 2.0
-----------

The project's checks of release 2.0 passed:

.. code-block:: text

   die          pass  3030.02 x 1515.04 um, aspect 2.0000 (outline fixed at 3030.02 x 1515.04, aspect 2.00 within 1%)
   utilisation  pass  59.70% (cells 512843 um2 with taps, macros 2170141 um2, core 4494444 um2; target 60% within 1 point)
   clock aim: insertion delay 3.839 ns at u_ransac.u_lane1.x_carry_q[10]$_DFF_P_/CLK (aim 3.90), skew 0.451 ns (aim 0.70)
   count: 99 groups (g000 to g098) in build/genoa_lre_compact/layout/final.def, 1683 spares and 198 tie cells
   distance: PASS (largest 142.4 um)
   flops: PASS; ties: PASS; banned: PASS at floorplan, pdn, place, cts, route and final
   scan shift: PASS: 8 chains of 753 to 753 flops, 4 lockup latches, 7818 cycles
   xprop: 36 bus-clock and 57 core-clock checks, 0 failures

The sign-off's ``frozen`` item found 0 changes of ports and of pin order
against release 1.2, and its goal on the die area read 4,590,602 um2 against
4,600,000. The weakest hold path at ff (+0.025 ns) runs into the scan data
input of a verify lane's sum register from its carry register; the flow's
final report had +0.064 ns there.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 14)
     - release 2.0 (run 16)
   * - die
     - 2,964.24 x 1,977.44 um, 5.86 mm2, 3:2
     - 3,030.02 x 1,515.04 um, 4.59 mm2, 2:1
   * - band between the macro rows
     - 878 um, about 19% full
     - 416 um; 38% mean and 57% in the fullest 50 um bin over the keypoint
       and map columns after routing
   * - global route overflow
     - 0
     - 6 tracks on 6 met2 edges at the first route, 0 after repair
   * - setup at ss, func
     - +0.539 ns
     - +0.399 ns
   * - hold at ff
     - +0.097 ns
     - +0.025 ns
   * - shift, recovery at ss and hold at ff
     - +7.162 ns, +0.097 ns
     - +7.505 ns, +0.025 ns
   * - insertion delay and skew at ss (project's report)
     - 3.846 ns, 0.469 ns
     - 3.839 ns, 0.451 ns
   * - worst clock slew at tt
     - 146.9 ps
     - 113.2 ps
   * - IR drop, VDD and VSS
     - 0.384%, 0.386%
     - 0.358%, 0.366%
   * - power, workload at tt
     - 116.3 mW
     - 118.4 mW (clock 11.9 mW)
   * - wire length
     - 2.17 m
     - 2.09 m
   * - placed cells without spares
     - 36,424
     - 37,234
   * - spare groups, largest distance
     - 120, 135.4 um
     - 99, 142.4 um
   * - DRC, LVS, router, antennas
     - 0, 0 (472,876 instances), 0, 0
     - 0, 0 (299,912 instances), 0, 0
   * - bench time, coverage, mutants
     - 16.6 s, 99.2% and 98.8%, 26 of 30
     - 21.7 s, 99.2% and 98.8%, 26 of 30 (release 1.2's bench)

Power is 2 mW higher, and the clock network takes it (11.9 against 9.6 mW);
the tree's parts were not costed one by one, so how much the gate copies of
32 sinks add is not known. Hold at ff is the figure with the least
margin; no path missed, so no ECO stage was needed after routing.

Not checked
-----------

DRC does not check metal density and takes the SRAMs as black boxes. Slack
through the SRAMs rests on their typical-only views. Release 2.0 is judged by
release 1.2's bench, which runs on the RTL.
