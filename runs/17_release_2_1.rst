Run 17: release 2.1 signed off beside the earlier layouts
=========================================================

``make -k signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout at commit
``9a9918d`` with build/ empty, on 15 cores, in 194 minutes. It rebuilt
the frozen design and releases 1.0 to 2.0, then took release 2.0's routed
database through release 2.1's ECO, ran the project's checks on each and
then the whole sign-off, each on its own kit:

.. code-block:: text

   SIGNOFF PASS genoa_lre: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS genoa_lre_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS genoa_lre_spares: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS genoa_lre_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS genoa_lre_compact: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF FAIL genoa_lre_func (not signed off): 26 passed; failed: gatesim, size, equiv, record; not applicable: lock, rebuilt, levels, faults

The lock check does not apply in a clone outside the project's workspace.
The first five layouts gave run 16's figures. Release 2.1 failed four items
on one cause: ``make func`` did not build the copy's synthesis netlist, the
sign-off's ``files.synth``, which the workspace had from an earlier step
(``error run: files.synth: there is no file
build/genoa_lre_func/synth/genoa_lre.v``; ``record`` then missed the
``synth_cells`` figure). Every other item of release 2.1 passed, its layout
items among them. ``make func`` now builds the netlist (commit
``1040032``). ``make signoff-func SIGNOFF_FLAGS=--release`` then ran again
in the same clone at that commit, on run 17's build (not an empty one), in
21 minutes: it built the netlist, reran release 2.1's own checks, proofs,
bench checks and hand-off, and gave

.. code-block:: text

   SIGNOFF PASS genoa_lre_func: 30 passed; not applicable: lock, rebuilt, levels, faults

with 81 nets rerouted, 35 cells added, setup +0.399 ns at ss, hold +0.025 ns
at ff, 118.37 mW, bench 16.9 s of simulation, lines 99.22%, branches 98.85%,
mutants 26 of 30 (17 of 20 in control). A clean-checkout ``make signoff`` of
all six layouts at or after ``1040032`` was made in run 18
(:doc:`18_release_2_1_clean`), with SIGNOFF PASS for each.

Trials before the run
---------------------

The fix was first written as the plan gave it, with two flops reset by
``hresetn`` between the cleared synchronisers and the rest of the bus side,
and each form was tried before the ECO was scripted around it:

- Flops behind the cleared second stages add one ``hclk`` cycle to every
  core access. The locked bench's ``overrun`` run failed on that copy:
  ``a STATUS read aimed at core edge 219970 has its response at
  2790722.013 ns, out of step``.
- Flops beside the second stages, fed by the first, keep the timing, and the
  locked bench passed. The ECO and sign-off then ran, and the crossings item
  failed: ``stage 1 of 2 (u_ahb_slave.u_acknowledge_sync.stage1) must feed
  one flip-flop of its own clock and nothing else, and feeds
  u_ahb_slave.acknowledge_hclk, u_ahb_slave.u_acknowledge_sync.stage2``.
- Clearing the first stages alone passed both. The per-flop proof of the
  clear then failed the stale-response check: the transfer state read the
  cleared request directly, and with the clear just before an ``hclk`` edge
  a waiting access took a cut access's response. A flop of its own for the
  state (``request_seen``) fixed it, and every proof holds.

The first ECO pass also showed two layout causes, each fixed in the change
stage: the new ``rst_n`` and ``test_mode`` branches hung on release 2.0's
nets slowed the pixel side's ``test_mode`` path in the flow's constraints
(-0.154 ns), so they now start from buffers of their own; and a bypass
beside the bus slave drove ``bus_rst_n`` 450 um south to the event toggles
through four buffers, so it now stands between the two groups of cleared
flops. A cell and a net of the same name stopped the sign-off's netlist
reader once; the cell was renamed.

Release 2.1
-----------

The project's checks of release 2.1 passed in run 17 (``make func-checks``,
the proofs, the bench checks, the scan shift, the four-state check and the
hand-off). The figures below are from its ``--record`` run on the same
layout, which run 17 rebuilt from the committed files.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 16)
     - release 2.1 (run 17)
   * - cells added, removed, moved, resized against release 2.0
     - (new build)
     - 35, 6, 0, 0
   * - nets rerouted (sign-off's count)
     - (new build)
     - 81
   * - setup at ss, func
     - +0.399 ns
     - +0.399 ns
   * - hold at ff
     - +0.025 ns
     - +0.025 ns, the same verify-lane path
   * - changed paths, setup at ss and hold at ff
     - -
     - +6.819 ns, +0.156 ns on the sign-off's extraction with the functional
       constraints; +0.597 ns, +0.164 ns on the flow's
   * - shift, recovery at ss and hold at ff
     - +7.505 ns, +0.025 ns
     - +7.498 ns, +0.025 ns
   * - insertion delay and skew at ss (project's report)
     - 3.839 ns, 0.451 ns
     - 3.839 ns, 0.451 ns; ``clk`` tree unchanged (own check)
   * - worst clock slew at tt
     - 113.2 ps
     - 113.2 ps
   * - IR drop, VDD and VSS
     - 0.358%, 0.366%
     - 0.358%, 0.366%
   * - power, workload at tt
     - 118.4 mW
     - 118.4 mW
   * - wire length
     - 2.09 m
     - 2.09 m (2,094,690 um)
   * - DRC, LVS, router, antennas
     - 0, 0 (299,912 instances), 0, 0
     - 0, 0 (299,895 instances), 0, 0
   * - bench time, coverage, mutants
     - 21.7 s, 99.2% and 98.8%, 26 of 30 (release 1.2's bench)
     - 20.7 s, 99.2% and 98.9%, 26 of 30 (release 1.2's bench with release 2.1's checks)

Not checked
-----------

DRC does not check metal density and takes the SRAMs as black boxes. Slack
through the SRAMs rests on their typical-only views. The changed paths'
slack is the project's report, not the sign-off's, and it has no bad input.
