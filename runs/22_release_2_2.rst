Run 22: release 2.2, the mended compact part
============================================

Release 2.2 is release 2.1's copy with the patches in ``fix/patches`` and
the constraints in ``fix/constraints``, built anew at 12.5 ns by release
3.0's layout rules (``make fix``). The trials ran in the workspace on 8
threads, each layout in about 2.5 minutes. The record ran with ``signoff run
signoff/genoa_lre_fix.toml --record`` on the final layout, and the release
run with ``make signoff-fix SIGNOFF_FLAGS=--release`` on a clean clone at
commit ``57c9ed0`` with build/ empty. The commits after it change documents
only.

Faults and mends
----------------

Each fault was first shown on release 2.1's copy by the check that release
2.2 adds, and each check passes on release 2.2.

.. list-table::
   :header-rows: 1

   * - fault
     - check
     - release 2.1
     - release 2.2
   * - map written during a frame's detection
     - bench, end of ``bus``
     - ``map_locked`` read 0 while the frame was detected, 538 map writes
       served before its matching could end, and the frame registered the
       identity with 0 inliers against the model's 44
     - 722 of 1,024 writes refused, the last at core cycle 203,272, after
       the frame's matching (203,230 at the earliest); the result is the
       model's for map A
   * - ``PIXEL_DROPS`` after ``hresetn``
     - bench, end of ``reset_bus``
     - 0 in the first two reads after ``hresetn``, then the old count
     - 50 before ``hresetn`` and in all 60 reads after it, 60 after 10 more
       drops, 0 after ``pix_rst_n``, 10 after 10 more
   * - verify lanes' assertion after a core reset
     - bench, end of ``draws``
     - ``read_reaches_counter`` failed in lane 0 and the run stopped
     - the frame sent again registered as the model gives it
   * - drop count and FIFO pointers cleared while sampled
     - ``make fix-pixel-proof``
     - ``drops`` FAIL (a mixed sample loaded, step 25), ``fifo`` FAIL (a
       word passed unwritten, step 64)
     - both PASS; each weakening variant FAILs
   * - cut write made twice
     - ``make fix-bus-proof``
     - ``stale`` FAIL with ``hresetn`` per flop (``made_once``), ``loads``
       FAIL (96 of 106 bits)
     - all 10 checks PASS, resolved and ideal; ``loads`` PASS (1 of 192
       bits, the request register)
   * - release of ``hresetn`` not timed
     - the sign-off's timing reports
     - see below
     - see below

The bench lines on release 2.1 (``make fix-bench``)::

  BENCH FAIL [bus] ... map reload during detection: map_ready cleared while the frame is detected: read of 0044 gave 00000001, expected 00000011 (mask 0000001f)
  BENCH FAIL [bus] ... case short frame 0 (sent as 2): result a..f 400000 000000 000000 000000 400000 000000 inliers 0, expected ... inliers 44
  %Error: verify_lane.v:241: Assertion failed in genoa_lre_tb.dut.u_ransac.u_lane0.read_reaches_counter: 'assert' failed.

and on release 2.2::

  [bus] map reload during detection: 722 of 1024 map writes refused, the last at core cycle 203272; the frame's last pixel at core cycle 201694, its matching over at 203230 at the earliest
  [reset_bus] PIXEL_DROPS across hresetn: 50 before hresetn, the same in 60 reads from the first hclk cycle after it, 60 after 10 more drops, 0 after pix_rst_n, 10 after 10 more
  [draws] core reset in the verify windows: rst_n low for 3 core cycles from core cycle 453907, 1660 cycles after the matching time from the last pixel; the frame sent again registered as the model gives it

Release of ``hresetn``
----------------------

The sign-off's timing of release 2.1 (``--only timing`` on its layout) has
80 recovery paths from ``hresetn``, each against the 12.5 ns bound from the
pin with clock latency ignored, and no removal path; the paths took at most
3.8 ns at ss. Release 2.2's constraints put ``hresetn`` on ``hclk``, and its
reports have recovery and removal against the propagated ``hclk`` at every
flop that it clears (32 of each in the reports' lists):

.. list-table::
   :header-rows: 1

   * - corner
     - recovery, worst
     - removal, worst
   * - ss
     - +7.077 ns, ``u_register_file.core_up_delayed``
     - +0.441 ns, ``u_ahb_slave.register_index[1]``
   * - tt
     - +8.070 ns
     - +0.272 ns
   * - ff
     - +8.510 ns
     - +0.175 ns, ``u_ahb_slave.register_index[0]``

::

  Startpoint: hresetn (input port clocked by hclk)
  Endpoint: u_ahb_slave.register_index[0]$_DFFE_PN0P_
            (removal check against rising-edge clock hclk)
                                          0.1750   slack (MET)

The first trial of the constraints failed the sign-off's ``sdc`` item, since
no port budget named ``hresetn``; ``signoff/genoa_lre_fix.toml`` gives it
the AHB inputs' ``input_ns = [0.0, 10.0]``.

Layout
------

The first full build failed two sign-off items and one own check.

- ``crossings``: 40 crossings from the two synchronised resets to the FIFO
  pointers, which the pointer clear makes. Both are listed, with reasons,
  in ``signoff/genoa_lre_fix.common.toml``.
- ``electrical``: ``u_keypoint_table.u_word1.u_macro/din0[21]`` at 0.530 ns.
  The last repair's hold pass had sized its driver down from ``buf_6`` to
  ``buf_2`` on a 234 um net. Slew is now repaired again after hold
  (``slew_after_hold``), and the flow's limits report is empty.
- The clock report read 4.005 ns at ``u_ransac.u_lane1.x_sum_q[22]``, over
  4.0 ns. The path showed two buffer levels (0.42 and 0.32 ns) below a RANSAC
  gate copy of 25 sinks spread over 550 um, which release 2.0 drove with one.

Trials on the tree, each a full build to the project's clock report:

.. list-table::
   :header-rows: 1

   * - setting
     - latest sink
     - skew
     - setup at ss (flow)
   * - release 2.0's settings
     - 4.005 ns
     - 0.588 ns
     - +0.528 ns
   * - gate heads of ``clkinv_8``
     - 4.165 ns
     - 0.720 ns
     - +0.838 ns
   * - gate copies of at most 16 sinks
     - 4.087 ns
     - 0.682 ns
     - +0.639 ns
   * - leaf clusters within 150 um
     - 4.008 ns
     - 0.568 ns
     - +0.427 ns
   * - leaf clusters within 200 um (kept)
     - 3.964 ns
     - 0.533 ns
     - +0.255 ns

The 150 um trial also stopped once in the last repair, whose change list
refused the antenna diodes of its reroute without a reason; the stage now
notes them.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (run 18)
     - release 2.2 (this run)
   * - setup / hold at ss, ``func`` (sign-off)
     - +0.399 / +0.370 ns
     - +0.437 / +0.441 ns
   * - setup / hold at tt
     - +3.768 / +0.096 ns
     - +4.049 / +0.219 ns
   * - setup / hold at ff
     - +4.403 / +0.025 ns
     - +4.522 / +0.084 ns
   * - shift setup and recovery at ss
     - +7.498 ns
     - +6.299 ns
   * - clock latest sink and skew at ss (project's report)
     - 3.839 and 0.451 ns
     - 3.964 and 0.533 ns
   * - cells synthesised, placed (sign-off's count)
     - 37,263 placed, spares aside
     - 23,043; 38,834 (59.40%)
   * - power at tt, static drop VDD / VSS
     - 118.37 mW, 0.358% / 0.366%
     - 117.46 mW, 0.358% / 0.366%
   * - wire, DRC, LVS, router, antennas
     - 2.095 m, 0, 0, 0, 0
     - 2.062 m, 0, 0 (301,801 instances), 0, 0
   * - bench, coverage, mutants
     - 21.6 s, 99.22%, 98.85%, 26 of 30 (17 of 20)
     - 30.6 s, 99.22%, 98.66%, 26 of 30 (18 of 20)
   * - scan
     - 8 chains of 753 to 756 flops
     - 8 chains of 758 to 759 flops, 4 lockup latches, shift passes
   * - frozen ports, pins, pin order, outline
     - 0 changes against 2.0
     - 0 changes against 2.0's layout (release 2.1's pins)

Global route of the placement before the tree (``make fix-congestion``,
map in ``doc/congestion_2_2.png``) has 3 tracks over on met1 and none on
met2 to met4, with 17.7% of the tracks used::

  met1            376984         70390           18.67%             2 /  0 /  3
  met2            545369        105048           19.26%             0 /  0 /  0
  Total          1608567        284441           17.68%             2 /  0 /  3

The record run gave SIGNOFF PASS with 30 items, and wrote release 2.2's
14 rows of ``runs/signoff.csv``. The project's checks passed: floorplan and
scan, spares, banned cells at every stage, macros, clock aim, scan shift,
four-state check, the early sign-off on the placement, the hand-off, the
bench checks and both proofs.

Release run
-----------

``make signoff-fix SIGNOFF_FLAGS=--release`` on the clean clone at
``57c9ed0`` built the layout, the checks, the scan shift, the four-state
check, the hand-off, the bench checks and both proofs' runs, and exited 2.
Every outcome was as required except one. ``tests/fix/pixel_reset.py
--check fifo`` on release 2.2 was undecided after its 3,600 s limit, so
``make fix-pixel-proof`` failed and make did not start the sign-off. The same
proof on the same model (the generated files are equal byte for byte)
passed in 1,176 s in the workspace, with other runs sharing the machine in
both. The prover's anytime passes give each output a time budget, so its
progress depends on the load, and the FIFO proof has no fixed run time.

The sign-off was then run in the same clone on that build, ``signoff run
signoff/genoa_lre_fix.toml --release``::

  PASS  record       16 of 16 items passed, 0 s
  figures: ... cell_area_um2=4.6224e+05 wire_length_um=2.0618e+06 power_mw=117.46 period_ns=12.5 setup_slack_ns=0.43726 hold_slack_ns=0.084024 ...
  SIGNOFF PASS genoa_lre_fix: 30 passed; not applicable: lock, rebuilt, levels, faults

Its figures equal the record's, and the clone's layout reports equal the
workspace's. The lock check is not applicable outside the workspace, as in
runs 14 to 21; it passed in the record run. CI (``.ci/run`` on a clean clone
at ``57c9ed0`` with an empty ``HOME``) exited 0 in 1,881 s, with the release
run and release 3.0's sign-off sharing the machine.

Not done
--------

- The frozen design's sign-off was not run in this session; its files are
  unchanged. Release 3.0's ran in the workspace without ``--release``
  (``make -k signoff-fast``), after its ``[frozen]`` start and macro check
  moved to release 2.0's layout and the last repair gained its two steps:
  SIGNOFF OPEN with 27 items passed and open only in bench, coverage,
  mutants and gatesim, the rows of ``signoff/pending``, and every figure
  equal to run 21's (setup +0.250 ns, hold +0.135 ns, 146.83 mW, wire
  2.204 m, drop 0.370% and 0.369%).
- The clock skew of 0.533 ns misses the 0.45 ns aim.
