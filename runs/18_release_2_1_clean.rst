Run 18: all six layouts signed off from a clean checkout
========================================================

``make -k signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout at commit
``6335bee`` with build/ empty, on 15 cores, in 186 minutes (14:13 to 17:19
UTC). It rebuilt the frozen design and releases 1.0 to 2.0 from synthesis,
took release 2.0's routed database through release 2.1's ECO, ran the
project's checks on each (floorplan, scan, spares, change check, clock aim,
shift simulation, four-state check, proofs, bench checks, hand-off) and then
the whole sign-off, each on its own kit. make ended with exit code 0:

.. code-block:: text

   SIGNOFF PASS genoa_lre: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS genoa_lre_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS genoa_lre_spares: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS genoa_lre_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS genoa_lre_compact: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS genoa_lre_func: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check does not apply in a clone outside the project's workspace.
This is the clean run of all six that run 17 lacked: release 2.1's synthesis
netlist is now built by ``make func`` (commit ``1040032``). The commits
between run 17's record run and ``6335bee`` add the proofs
``seen-unread`` and ``toggles-flushed`` and documents; none changes an
input of a layout.

Every figure that ``runs/signoff.csv`` records was compared with this run's
``report.json`` files: all 84 rows agree within 0.1% but one, the frozen
design's wire length, 2,150,063 um in this run (as in run 10) against the
record row's 2,162,950 um (0.6% lower; the sign-off's record item passed).

Release 2.1
-----------

The figures below are from this run's sign-off of release 2.1
(``build/signoff/genoa_lre_func/report.json``), its logs, and
``make func-paths-signoff`` run afterwards in the same clone on the
sign-off's extraction. They equal those of run 17's ``--record`` run apart
from the bench time and 5 um of wire.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1, run 17 (``--record`` run)
     - release 2.1, run 18
   * - cells added, removed, moved, resized against release 2.0
     - 35, 6, 0, 0
     - 35, 6, 0, 0
   * - nets rerouted (sign-off's count)
     - 81
     - 81
   * - setup and hold, func, ss
     - +0.399 ns, +0.370 ns
     - +0.399 ns, +0.370 ns
   * - setup and hold, func, tt
     - +3.768 ns, +0.096 ns
     - +3.768 ns, +0.096 ns
   * - setup and hold, func, ff
     - +4.403 ns, +0.025 ns
     - +4.403 ns, +0.025 ns (release 2.0's verify-lane scan-input path)
   * - setup (with recovery) and hold, shift, ss / tt / ff
     - +7.498 ns at ss; hold as func
     - +7.498 / +9.719 / +10.647 ns; hold as func
   * - changed paths, setup at ss and hold at ff
     - +6.819 ns, +0.156 ns (sign-off's extraction); +0.597 ns, +0.164 ns
       (flow's)
     - +6.819 ns, +0.156 ns (sign-off's extraction); +0.597 ns, +0.164 ns
       (flow's)
   * - ``clk`` insertion delay and skew at ss (project's report)
     - 3.839 ns, 0.451 ns
     - 3.839 ns, 0.451 ns; ``clk`` tree unchanged (own check)
   * - worst clock slew at tt
     - 113.2 ps
     - 113.2 ps
   * - IR drop (worst of VDD and VSS)
     - 0.366%
     - 0.366% (6.594 mV)
   * - power, workload at tt
     - 118.37 mW
     - 118.37 mW
   * - wire length
     - 2,094,690 um
     - 2,094,695 um
   * - DRC, LVS, router, antennas
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - bench time (simulation), lines, branches, mutants
     - 20.7 s, 99.22%, 98.85%, 26 of 30 (17 of 20 in control)
     - 21.6 s, 99.22%, 98.85%, 26 of 30 (17 of 20 in control)

Proofs and bench checks in this run
-----------------------------------

``make func-proof``, part of ``make signoff-func``:

- release 2.1: ``stale``, ``core-error``, ``access``, ``start-up``,
  ``events``, ``core-reset``, ``ready``, ``response``, ``seen-unread`` and
  ``toggles-flushed`` PASS.
- release 1.2: ``stale`` (``own_response``, step 88), ``core-error``
  (``same_error``, step 97), ``access`` (``made_by_master``, step 88),
  ``start-up`` (``core_up_on_time``, step 35), ``events``
  (``frame_skipped_made``, step 44) and ``core-reset``
  (``core_reset_recorded``, step 46) FAIL, each with its counterexample.
- variants of release 2.1, each required to fail: cleared-handshake fails
  ``stale``, ``core-error``, ``core-reset``, ``ready`` and ``response``;
  cleared-toggles fails ``events``; direct-request and ack-kept fail
  ``stale``; settle-early fails ``seen-unread`` (step 0); events-early fails
  ``toggles-flushed`` (step 39).

``make func-bench``: on release 1.2's copy the bench fails in the
``reset_core`` run alone and there only in the new checks (the power-up with
``hclk`` started after ``rst_n`` rose, twice, and the core reset with
``hclk`` stopped followed by a 125 ns core clock, 9 of 16 restarts wrong);
on release 2.1's copy the bench passes.

Not checked
-----------

DRC does not check metal density and takes the SRAMs as black boxes. Slack
through the SRAMs rests on their typical-only views. The changed paths'
slack is the project's report, not the sign-off's, and it has no bad input.
