Run 23: release 2.3, FIFO pointers as Gray counts
=================================================

Release 2.3 is release 2.2's copy with ``fix23/patches``, built anew at
12.5 ns by release 2.2's layout rules and settings (``make fix23``). The
layout ran in the workspace on 8 threads in about three minutes, once. The
record ran with ``signoff run signoff/genoa_lre_fix23.toml --record`` on that
layout, and the release run with ``make signoff-fix23
SIGNOFF_FLAGS=--release`` on a clean clone at commit ``3c4e61f`` with
build/ empty.

Fault and mend
--------------

Release 2.2 keeps each FIFO pointer twice, as a binary count that names the
entry and as the Gray count that the far side samples, and clears both only
while ``rst_n`` and ``pix_rst_n`` are low together. The power-up check of
release 2.3's bench patch (``make fix23-bench``) starts every register from
values drawn from a seed, pulses ``rst_n`` and then ``pix_rst_n``, never low
together, and sends three frames. On release 2.2's copy 14 of 64 runs failed,
seeds 2, 6, 15, 18, 27, 28 and 31 at 16 and at 8 lanes, each in this check
alone. Seed 2 at 16 lanes::

  BENCH FAIL [power_up] ... power-up with resets apart: case short frame 0 (sent as 0): no result 11537 cycles after its last pixel, past the matching time and the latency limit
  BENCH FAIL [power_up] ... power-up with resets apart: SKIP_COUNT at the end (0060) reads 00070000, expected 00000000
  BENCH FAIL [power_up] ... power-up with resets apart: PIXEL_DROPS at the end (000c) reads 00000001, expected 00000000
  BENCH FAIL [power_up] ... power-up with resets apart: IRQ_STATUS.frame_skipped at the end (0004) reads 00000002, expected 00000000

Release 2.3 holds each pointer as its Gray count alone and decodes the entry
from it (``fix23/patches/pixel_pointers.patch``), and all 64 runs passed::

  fix23 bench: release 2.2: 14 of 64 power-ups fail in the power-up check and 0 otherwise; release 2.3: 0 of 64 fail

Release 2.2's bench checks (``make fix23-bench-2-2``) and bus proofs
(``make fix23-bus-proof``) held on release 2.3's copy.

The FIFO proofs from free pointers (``tests/fix/pixel_reset.py
--free-start``) let both reset pins and every flop of the FIFO and the
synchronisers start from any value. On release 2.2 the check failed in
15 steps, at power-up a write pointer of 22 and a read pointer of 1 with
the same Gray count 01010::

  11  clk rises, the core takes entry 1, read pointer 2

On release 2.3 the runs, each proving one assertion on 4 threads or fewer
beside other work, gave:

.. list-table::
   :header-rows: 1

   * - run
     - outcome
   * - ``written_within``
     - PASS, 1,377 s
   * - ``passed_written``
     - PASS, 3,383 s with ``abc dc2; scorr; pdr``; undecided after about an
       hour with ``abc pdr``
   * - ``entry_decoded``
     - PASS, at once
   * - ``taken_pending``
     - PASS, 3,942 s on the smaller model of ``--reduced`` with ``abc dc2;
       scorr; pdr -l``; undecided after more than an hour on the full model
   * - ``not_overwritten``
     - undecided, runs of more than an hour with several engines still
       going when this record was written
   * - ``never-full``, ``undrained`` variants
     - FAIL
   * - ``--check fifo`` (both pins low at power-up), ``--check drops``
     - PASS, 2,152 s and 94 s
   * - the drop count's variants
     - FAIL

The four-state check passed, with both resets asserted together as it
does.

Layout
------

One run, with no change to release 2.2's settings. Synthesis gave 23,074
cells against release 2.2's 23,043, with 6,056 registers, 10 fewer, since
the binary pointers are gone. The last repair on
the routed database added 228 hold buffers and resized 31 cells, with 0
router and 0 antenna violations after its reroute. Global route of the
placement before the tree (``make fix23-congestion``, map in
``doc/congestion_2_3.png``) ends with 6 tracks over on 6 gcell edges, each
with free tracks::

  met1            377242         67617           17.92%             1 /  0 /  3
  met2            545369        108267           19.85%             0 /  1 /  2
  met3            380151         82828           21.79%             1 /  0 /  1
  Total          1608825        284107           17.66%             2 /  1 /  6

The project's clock report reads a latest sink of 3.799 ns at
``u_ransac.u_lane1.x_carry_q[24]`` and a skew of 0.551 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (run 22)
     - release 2.3 (this run)
   * - setup / hold at ss, ``func`` (sign-off)
     - +0.437 / +0.441 ns
     - +0.393 / +0.463 ns
   * - setup / hold at tt
     - +4.049 / +0.219 ns
     - +3.891 / +0.216 ns
   * - setup / hold at ff
     - +4.522 / +0.084 ns
     - +4.409 / +0.120 ns
   * - shift setup and recovery at ss
     - +6.299 ns
     - +6.658 ns
   * - removal from ``hresetn`` at ff
     - +0.175 ns
     - +0.193 ns
   * - clock latest sink and skew at ss (project's report)
     - 3.964 and 0.533 ns
     - 3.799 and 0.551 ns
   * - cells synthesised, placed (sign-off's count)
     - 23,043; 38,834 (59.40%)
     - 23,074; 38,731 (59.35%)
   * - power at tt, static drop VDD / VSS
     - 117.46 mW, 0.358% / 0.366%
     - 116.35 mW, 0.355% / 0.363%
   * - wire, DRC, LVS, router, antennas
     - 2.062 m, 0, 0 (301,801 instances), 0, 0
     - 2.054 m, 0, 0 (301,645 instances), 0, 0
   * - bench, coverage, mutants
     - 30.6 s, 99.22%, 98.66%, 26 of 30 (18 of 20)
     - 24.3 s, 99.23%, 98.66%, 26 of 30 (18 of 20)
   * - crossings
     - 372
     - 362
   * - scan
     - 8 chains of 758 to 759 flops, 4 lockup latches
     - 8 chains of 757 flops, 4 lockup latches, shift passes
   * - frozen ports, pins, pin order, outline
     - 0 changes against release 2.0's layout
     - 0 changes against release 2.0's layout

The sign-off's five worst recovery paths at ss start at ``u_core_reset``
(+7.297 to +7.380 ns), so no path from ``hresetn`` is listed there. At tt and
ff the five worst start at ``hresetn`` (+8.285 and +8.650 ns).

The record run gave SIGNOFF PASS with 30 items and wrote release 2.3's 14
rows of ``runs/signoff.csv``. The project's checks passed: floorplan and
scan, spares, banned cells at every stage, macros, clock aim, scan shift,
four-state check, the hand-off and the bench checks.

Release run
-----------

``make signoff-fix23 SIGNOFF_FLAGS=--release`` on the clean clone at
``3c4e61f`` built the layout and ran the project's checks, the scan shift,
the four-state check, the hand-off, both bench checks and the bus proofs,
then the sign-off, in 40 minutes, and exited 0::

  scan shift: PASS: 8 chains of 757 to 757 flops, 4 lockup latches, 7858 cycles, 64 s
  fix23 bench: release 2.2: 14 of 64 power-ups fail in the power-up check and 0 otherwise; release 2.3: 0 of 64 fail
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS genoa_lre_fix23: 30 passed; not applicable: lock, rebuilt, levels, faults

Its figures equal the record's, and the power-up check failed on the same
seeds. The lock check is not applicable outside the workspace, as in runs
14 to 22; it passed in the record run. CI (``.ci/run`` on a clean clone at
``3c4e61f`` with an empty ``HOME``) exited 0 in 1,911 s, with the release
run sharing the machine. The make rules of releases 2.2 and 2.3 then moved
into one template, with the same commands under ``make -n``, and CI at
``76f7353`` exited 0 in 2,376 s, with the proofs sharing the machine.
