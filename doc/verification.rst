Genoa-LRE verification
======================

Reference model and test cases
------------------------------

The reference model, ``model/genoa_model.py``, computes what Genoa-LRE sends
for a frame, bit for bit, from the rules of :doc:`specification` and the
register fields of :doc:`interface`. It is Python 3 with numpy and nothing
else. Pixel arithmetic is vectorised in int64, and the solver works on Python
integers, so no step rounds or saturates except where the specification says
so. A full 1,024 x 512 frame takes about a second.

The test cases in ``tests/cases/`` are written by ``model/make_cases.py``
from the same model, and the testbench reads them with ``$readmemh``.

Model
~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - function
   * - Hessian filter: ``Dxx``, ``Dyy``, ``Dxy``, ``det``, ``tr``, ``r``,
       ``v`` over a frame
     - ``hessian``
   * - keypoint rule: border, ``L - 4`` rows, threshold, tie rule, raster
       order, cap at 256
     - ``keypoint_candidates``, ``keypoints``
   * - descriptor, 32 comparisons
     - ``descriptor``, ``descriptors``
   * - matcher: window, Hamming distance, first smallest, ``MAX_DISTANCE``,
       match word
     - ``matcher``, ``match_word``
   * - LFSR, three draws, rank adjustment, matched entry of rank ``s``
     - ``lfsr_start``, ``lfsr_step``, ``draw``, ``distinct_ranks``,
       ``ransac``
   * - solver with ``div`` and ``rnd``, determinant and range checks
     - ``solve``, ``div``, ``rnd``
   * - inlier rule
     - ``verify``
   * - best select from the identity, strictly larger count
     - ``ransac``
   * - one good, accepted frame
     - ``register_frame(pixels, lines, map_words, registers)``
   * - outcome of a frame on its own
     - ``frame_outcome``, ``process_frame``

``register_frame`` takes register values as written over the bus
(``VESSEL_THRESHOLD``, ``MATCH_WINDOW``, ``MATCH_DISTANCE``,
``INLIER_TOLERANCE``, ``RANSAC_SEED``), with reset values for any left out. It
returns ``K``, ``M``, the keypoint table after matching as (word 0, word 1)
pairs, the six coefficients, the inlier count and the 64 hypotheses. Each
hypothesis holds its ranks, its three keypoint indices, its exact coefficients
before the range check (none when the determinant is 0), its degenerate flag,
and its inlier count (none for a degenerate hypothesis).

``frame_outcome`` gives ignored when ``CONTROL.enable`` or
``CONTROL.map_ready`` is 0 at the start of frame, bad when the frame has more
than 512 lines or a line of other than 1,024 pixels, and registered otherwise.
Overrun depends on timing, so the testbench decides it.

``python3 model/genoa_model.py tests/cases/CASE N`` runs frame ``N`` of a case
from its files and prints the result and all 64 hypotheses, which helps to
find the first hypothesis where the RTL departs from the model.

Model checks
~~~~~~~~~~~~

``python3 -m pytest model -q`` runs ``model/test_model.py`` (pytest must be
installed). Its figures were worked by hand from the specification, not taken
from the model.

.. list-table::
   :header-rows: 1

   * - check
     - figures
   * - LFSR from 0xACE1
     - 0xE270, 0x7138, 0x389C, 0x1C4E, 0x0E27, 0xB313; a seed of 0 loads
       0xACE1
   * - draws from 0xACE1
     - ranks 8, 3, 1 for ``M`` = 10; for ``M`` = 4 ranks 3, 1, 0, which pick
       entries 11, 5 and 0 of matches at 0, 5, 6 and 11
   * - rank adjustment
     - (2, 2, 2) to (2, 3, 4), (5, 0, 0) to (5, 0, 1), (0, 0, 0) to (0, 1, 2)
   * - solver
     - translation by (7, -3) gives ``c`` = 14336 and ``f`` = -6144; the
       identity gives the identity
   * - ``div`` and ``rnd``
     - ``div(-5, 3)`` = -6990506; ``rnd`` of 1024, -1025, -3072 and -3073
       is 1, -1, -1 and -2
   * - degenerate samples
     - (200,100), (800,120), (500,160) to (200,100), (800,120), (100,400):
       ``det`` = 30000, ``b`` = -33554432 (-8.0), degenerate; three collinear
       points: degenerate
   * - coefficient range
     - ``a`` = 2.0 exactly (8388608) is degenerate, ``a`` = -2.0 is kept
   * - Hessian
     - one pixel 40 below a flat 150: ``Dxx`` = ``Dyy`` = 480, ``det`` =
       230400, ``r`` = 172800, ``v`` = 168 at that pixel and 0 elsewhere;
       ``p = x y`` gives ``Dxy`` = 72; pixels two rows and two columns off
       centre check the outer weights
   * - descriptor
     - that dark pixel gives bit 26 alone
   * - keypoint rule
     - ties on a flat top, border columns 16 and 1007, row ``L - 4``,
       threshold, the 256 cap out of 662 candidates
   * - matcher
     - invalid entry skipped, first of two equal distances, distance equal
       to ``MAX_DISTANCE`` matched, entry one column outside the window
       ignored; match word 0x8A03212C for distance 5 at (300, 200)
   * - verify and best select
     - tolerance boundary, unmatched entries never counted, the first of
       equal counts kept, identity when ``M`` < 3
   * - case files
     - every frame of ``tests/cases/`` read back and run through the model
       gives the outcome, results and table in its files

Each check was seen to fail once with a wrong input put in its place, and a
second set of runs, each with one rule of the model changed (LFSR mask, rank
adjustment, a filter weight, the tie rule, the ``r`` divisor, ``rnd``
rounding, the ``L - 4`` limit, the window, distance and tolerance bounds,
best select on equal counts, a descriptor comparison), failed at least one
check each.

Generating the cases
~~~~~~~~~~~~~~~~~~~~

``python3 model/make_cases.py`` rewrites every case folder and
``tests/cases/cases.txt`` in a few seconds and prints one line a frame.
``python3 model/make_cases.py --check`` writes them to a temporary folder and
fails, listing the files, if anything differs from ``tests/cases/``, so a
change to the model or the generator that alters a case is caught. Images are drawn with integer arithmetic and a fixed seed for each
case, and noise comes from an integer hash, so the files are the same on
every run and do not depend on the numpy version. The generator checks each
case's requirements with the model and stops if one is not met.

Two kinds of image are used:

* Retina-like frames. The reference image has a bright background with a
  vignette and an optic disc, branching dark vessels from the disc, dark dots
  of 1.5 to 2.7 pixels radius, and noise of about 2 levels. A frame is the
  reference moved by a rotation under 1 degree and a translation of a few
  pixels, each frame pixel taking the nearest reference pixel. The map holds
  the first 512 keypoint candidates of the whole reference in raster order,
  found with a lower threshold than the frames and with no cap, at their
  reference positions.
* Directed frames. A flat background of 150 holds one pixel 40 levels darker
  at each required keypoint. The pixels of rows ``y - 1`` and ``y + 1`` from
  ``x - 5`` to ``x + 5`` are set one level above or below the background, so
  that descriptor bits 21:0 follow a chosen pattern. The map entries are
  written directly from the descriptors that the model finds, with bits
  flipped where a case needs a given distance.

Case files
~~~~~~~~~~

Every file holds one hex word a line with no address markers, and each case
folder holds a ``README.rst`` saying it is generated.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``map.hex``
     - 1,024 words of 8 digits: map entry ``m`` word 0 on line ``2m``,
       word 1 on line ``2m + 1``
   * - ``frame<N>.hex``
     - the pixels of frame ``N`` in raster order, 2 digits a line, full
       1,024-pixel lines; the line count is in ``frames.hex``
   * - ``frames.hex``
     - 32 words of 8 digits for each frame, at lines ``32N`` to ``32N + 31``
   * - ``table<N>.hex``
     - 512 words: the keypoint table after frame ``N`` is registered, entry
       ``n`` word 0 (match word) on line ``2n``, word 1 on line ``2n + 1``;
       entries from ``K`` on are 0 and are not compared
   * - ``cases.txt``
     - in ``tests/cases/``, one line a case: its name and number of frames

.. list-table:: ``frames.hex`` words of one frame
   :header-rows: 1

   * - word
     - contents
   * - 0
     - lines ``L`` in the frame
   * - 1, 2
     - index and length in pixels of a line sent with the wrong length, or
       0xFFFFFFFF and 0 for none
   * - 3 to 7
     - ``VESSEL_THRESHOLD``, ``MATCH_WINDOW``, ``MATCH_DISTANCE``,
       ``INLIER_TOLERANCE``, ``RANSAC_SEED`` as register values
   * - 8
     - expected outcome: 0 registered, 1 bad, 2 overrun, 3 ignored
   * - 9, 10
     - expected ``K`` and ``M``
   * - 11 to 16
     - expected ``a``, ``b``, ``c``, ``d``, ``e``, ``f``, sign-extended to 32
       bits
   * - 17
     - expected inlier count
   * - 18
     - frame index of the map file to use, 0
   * - 19 to 31
     - 0

The outcome is the model's for the frame on its own. The testbench may make a
frame overrun by the way it sends it, and then expects no result. For a frame
that is not registered, words 9 to 17 are 0 and its table is not compared.

Cases
~~~~~

``workload``
   One full frame of 1,024 x 512. The reference is moved by 0.5 degree and
   (6, -4) pixels. The frame has 323 candidates, so the cap acts, and the
   256 kept reach down to row 398. All 512 map entries are
   valid. The result is close to the motion: ``c`` = 5.87 and ``f`` = -4.44
   pixels, ``b`` = -0.0076 and ``d`` = 0.0089.

``short``
   Three frames of 48 lines from one reference, each moved differently, with
   thresholds 50, 70 and 100 and tolerances 1, 2 and 3. Frame 0 has a seed of
   0, so it runs from 0xACE1. With 29 usable rows the vertical terms of the
   fit (``d``, ``e``, ``f``) are loosely held, and ``e`` ends a few percent
   from 1.

``draws``
   Four directed frames of 64 lines sharing one map. Frames 0 to 2 hold a
   grid of 264 dots in rows 20, 31, 42 and 53 at columns 20 + 15i, of which
   the first 256 are kept, with a different set of descriptors in each frame.
   A matched entry lies at the keypoint moved by (3, -2), and an outlier at
   the keypoint moved by (-3, 4).

   * Frame 0: keypoints 0, 130 and 201 matched.
   * Frame 1: keypoints 1, 100, 200 and 255 matched.
   * Frame 2: keypoints 2 + 11n (n = 0 to 19) matched as inliers, and 5, 61,
     150 and 240 as outliers. Keypoints 30, 31 and 32 stay unmatched: their
     only entries are one column outside the window, at ``MAX_DISTANCE`` + 1,
     and invalid.
   * Frame 3: 12 dots, all matched. In index order they check a plain match,
     an invalid entry at distance 0 ahead of a valid one at distance 2, two
     entries at distance 1 of which the first is kept, distance equal to
     ``MAX_DISTANCE``, a later entry closer than an earlier one, entries on
     the window edge in ``x`` and in ``y`` (both outliers), and five plain
     matches at distances 1, 2, 3, 0 and 0.

   The other 463 map entries are valid but lie below row 300, out of every
   window.

``degenerate``
   Three directed frames of 176 lines, each with three keypoints that match,
   and a map with just those nine valid entries.

   * Frame 0: (100,50), (300,100), (500,150) to the same points moved by
     (4, 2). The determinant is 0 in every hypothesis.
   * Frame 1: (200,100), (800,120), (500,160) to (200,100), (800,120),
     (100,400). ``b`` is -8.0 and ``e`` is 5.8 in every hypothesis.
   * Frame 2: (100,100), (102,100), (300,101) to (110,105), (114,105),
     (320,300). ``a`` is 2.0 exactly, one step past its range, and ``b`` =
     -190, ``e`` = 195 and ``c``, ``f`` are out of range too.

   All 64 hypotheses of each frame are degenerate, so each frame sends the
   identity with a count of 0.

``bad``
   Three frames of 48 lines with the same registers. Frame 0 has line 20 sent
   with 1,000 pixels and is bad. Frames 1 and 2 are good.

``overrun``
   Frame 0 is retina-like, 64 lines, with dots packed into the top rows so
   that it has 353 candidates, and 252 of its 256 keypoints match.
   Frame 1 has 8 lines and so no keypoints, and on its own it is registered
   with the identity. The testbench sends it right after frame 0, so that it
   ends during frame 0's registration and is overrun.

``bounds``
   Frame 0 has 42 keypoints, tolerance 66 and 34 matches. Odd keypoints lie at
   odd x, so verify lane 1 counts them. Eight matches lie exactly 66 pixels off
   in x and two lie 67 off, and three match at distance 5 or 6 against a
   maximum of 6. The model gives 32 inliers. Frame 1 has three keypoints
   whose every hypothesis has ``b`` = 2.5, which overflows, so the result is the
   identity with an inlier count of 0.

Expected results
~~~~~~~~~~~~~~~~

These are the figures printed by ``python3 model/make_cases.py`` for the
committed files. The window is given as ``WIN_X``/``WIN_Y``. The outcome is
the model's for the frame alone.

.. list-table::
   :header-rows: 1

   * - case
     - frame
     - L
     - T
     - window
     - distance
     - tolerance
     - seed
   * - workload
     - 0
     - 512
     - 90
     - 20/20
     - 8
     - 2
     - 0xACE1
   * - short
     - 0
     - 48
     - 50
     - 16/16
     - 8
     - 1
     - 0
   * - short
     - 1
     - 48
     - 70
     - 16/16
     - 6
     - 2
     - 0x1234
   * - short
     - 2
     - 48
     - 100
     - 24/16
     - 8
     - 3
     - 0xBEEF
   * - draws
     - 0 to 3
     - 64
     - 30
     - 5/5
     - 4
     - 2
     - 0xACE1
   * - degenerate
     - 0 to 2
     - 176
     - 30
     - 400/256
     - 2
     - 2
     - 0x2C3D
   * - bad
     - 0 to 2
     - 48
     - 50
     - 16/16
     - 8
     - 2
     - 0x5A5A
   * - overrun
     - 0
     - 64
     - 60
     - 20/20
     - 8
     - 2
     - 0xACE1
   * - overrun
     - 1
     - 8
     - 60
     - 20/20
     - 8
     - 2
     - 0xACE1

.. list-table::
   :header-rows: 1

   * - case
     - frame
     - outcome
     - K
     - M
     - a
     - b
     - c
     - d
     - e
     - f
     - inliers
   * - workload
     - 0
     - registered
     - 256
     - 230
     - 4192486
     - -32047
     - 12025
     - 37239
     - 4197419
     - -9083
     - 221
   * - short
     - 0
     - registered
     - 46
     - 44
     - 4194304
     - 0
     - 8192
     - 22912
     - 4313072
     - 4644
     - 44
   * - short
     - 1
     - registered
     - 28
     - 28
     - 4194304
     - 0
     - -6144
     - -37820
     - 4065713
     - 10253
     - 27
   * - short
     - 2
     - registered
     - 21
     - 20
     - 4192176
     - -347841
     - 19928
     - 51059
     - 4153882
     - 7107
     - 19
   * - draws
     - 0
     - registered
     - 256
     - 3
     - 4194304
     - 0
     - 6144
     - 0
     - 4194304
     - -4096
     - 3
   * - draws
     - 1
     - registered
     - 256
     - 4
     - 4194304
     - 0
     - 6144
     - 0
     - 4194304
     - -4096
     - 4
   * - draws
     - 2
     - registered
     - 256
     - 24
     - 4194304
     - 0
     - 6144
     - 0
     - 4194304
     - -4096
     - 20
   * - draws
     - 3
     - registered
     - 12
     - 12
     - 4194304
     - 0
     - 6144
     - 0
     - 4194304
     - -4096
     - 10
   * - degenerate
     - 0 to 2
     - registered
     - 3
     - 3
     - 4194304
     - 0
     - 0
     - 0
     - 4194304
     - 0
     - 0
   * - bad
     - 0
     - bad
     -
     -
     -
     -
     -
     -
     -
     -
     -
   * - bad
     - 1
     - registered
     - 34
     - 31
     - 4194304
     - 0
     - 10240
     - -22221
     - 3944312
     - 6982
     - 30
   * - bad
     - 2
     - registered
     - 58
     - 37
     - 4194304
     - 0
     - -4096
     - 55034
     - 4476147
     - 7520
     - 36
   * - overrun
     - 0
     - registered
     - 256
     - 252
     - 4194304
     - 0
     - 10240
     - 28630
     - 4294509
     - 4432
     - 247
   * - overrun
     - 1
     - registered (overrun on the bench)
     - 0
     - 0
     - 4194304
     - 0
     - 0
     - 0
     - 4194304
     - 0
     - 0

Notes on the cases
~~~~~~~~~~~~~~~~~~

No two keypoints can be 8-neighbours, because the tie rule asks the later one
to be strictly greater and the earlier one to be at least equal. The solver
triple (100,100), (101,100), (300,101) is therefore checked in the model
checks only, and the ``degenerate`` frame 2 uses (102,100) as its second
point, which keeps ``a`` at exactly 2.0. Its first two dots are two columns
apart, so they share texture pixels and have ``v`` of 95 and 92 instead of
about 168.

In ``draws`` the descriptors of the four frames differ from one another by at
least 10 bits at every grid position, so an entry written for one frame never
comes within ``MAX_DISTANCE`` of another frame's keypoint at the same place.

Testbench
---------

The top-level testbench, ``tb/genoa_lre_tb.sv``, was written from
:doc:`specification` and :doc:`interface` and checks the block at its ports
against the case files. It holds one instance, ``dut``, with no parameter
override. The macro ``LANES`` (12 unless defined, set by the bench defines in
``design.json``) must equal the design's lane count, because it sets the
matching time that the latency figure leaves out. The workload run checks it
by timing ``STATUS.matching``.

Each run is selected with ``+test=NAME``. A run ends with ``BENCH PASS``, or
with ``BENCH FAIL`` after printing every failed check with its time, core
cycle, case and frame. A watchdog ends a run that is still going after 8 to
16 ms of simulated time, and a result that has not come 20,000 cycles after
the latency limit fails the run at once.

Clocks and drive
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - first edge
   * - ``clk``
     - ``+period_ns`` (12.5 ns)
     - 3.217 ns
   * - ``pix_clk``, ``workload`` and ``overrun``
     - 25.002 ns
     - 7.391 ns
   * - ``pix_clk``, other runs
     - 15.0012 ns
     - 7.391 ns
   * - ``hclk``
     - 19.998 ns
     - 1.113 ns

The pixel and bus clocks are 0.008% and 0.01% off round periods, so their
phase against the core clock drifts through every alignment within each
frame. The workload measures throughput at the rated pixel clock, and
``overrun`` keeps it because its frame timing and its ``STATUS`` poll were
set up for it. The other runs send pixels at 66.7 MHz, which the interface
allows because it stays below one pixel a core cycle, so that their frames
take 40% less time.

Inputs change on falling edges, and outputs are taken at rising edges by
always blocks. A task that waits on a rising edge can be resumed by the
simulator after that edge's register updates, so it never reads outputs
directly. Resets are asserted asynchronously in mid-cycle. ``hresetn`` and
``pix_rst_n`` are released at a falling edge together with the first
transfer or pixel, which the next rising edge takes.

The bench has four parts:

* A pixel engine that sends a frame from its ``frame<N>.hex`` with blank
  cycles before it, an optional cut after a given pixel count (no
  ``pix_eof``), the short line given in ``frames.hex``, and optional idle
  cycles inside lines.
* An AHB-Lite master that runs a list of transfers back to back (address
  phase of one in the data phase of the last), or one at a time, with
  ``hready`` taken from ``hreadyout``. The list may hold IDLE transfers with
  ``hsel`` high, other sizes, and other ``hprot`` and ``hburst`` values. A
  transfer with no response in 4,000 cycles fails.
* A transform sink whose ``xf_ready`` is always high, pseudo-random (high one
  cycle in four), or held low.
* Monitors for the bus responses, the transform port and the frame ends.

Checks
~~~~~~

These hold in every run:

* Each result on the transform port equals the expected ``a`` to ``f`` and
  inlier count of the frame it belongs to, and comes only for a frame that
  the scenario expects to register. A result for a bad, overrun, ignored or
  abandoned frame fails.
* While ``xf_valid`` is high and ``xf_ready`` low, ``xf_valid`` stays high
  and the data does not change. ``xf_valid`` is low while ``rst_n`` is low.
* After each registered frame, its keypoint table read over the bus
  (``0x2000 + 8n + 4w``, ``n`` below ``K``) equals ``table<N>.hex``, and
  ``LAST_FRAME``, ``LAST_A`` to ``LAST_INLIERS``, ``FRAME_COUNT``,
  ``SKIP_COUNT`` and ``IRQ_STATUS.result`` (then cleared) are as expected.
  The table must be read before the next frame can write keypoints, 16 lines
  after its start, or the run fails.
* Bus responses: a transfer with no data phase in progress sees OKAY with no
  wait, an ERROR takes exactly two cycles, and every response is OKAY or
  ERROR as the transfer requires.
* At the end, ``FRAME_COUNT``, ``SKIP_COUNT``, ``RESULT_DROPS`` and
  ``PIXEL_DROPS`` hold their expected totals and no phase bit of ``STATUS``
  is set.
* After each core reset in ``reset_core``, ``BUS_STATUS`` is read back to
  back from the release of ``rst_n``. The first read of ``core_up`` as 1 must
  be sampled more than 2 and at most 4 ``hclk`` periods after the 18th
  rising ``clk`` edge after ``rst_n`` rises (two edges in the reset
  synchroniser, the core's first edge, then 15 cycles, then two ``hclk``
  flops).
* In every run that registers a frame with keypoints, except ``workload``,
  24 reads of keypoint table word 1 go out back to back from 96 pixels
  before the frame's last pixel. They read entries whose rows are final
  before the last line. Each read must be served with the frame's entry
  until the first ERROR, every read after that must be refused, and at least
  one of each must be seen. This is the interface's ERROR for a table read
  during registration and for one waiting for the port when matching
  starts. The first frame's reads in a run start six ``hclk`` cycles after
  that point, and each later frame's three cycles later than the previous
  one's (modulo ten), so that frames meet the start of registration at
  different points of a read. ``workload`` leaves them out,
  because they would hold the bus while it times ``STATUS.matching``.

Every run that registers a frame prints ``FIGURE post_match_cycles N``. For
each registered frame the bench counts core clock cycles from the
``pix_clk`` edge that takes ``pix_eof`` to the ``clk`` edge where
``xf_valid`` is first seen high, less ``ceil(K / LANES) x 512``. A frame over
10,000 fails, and the figure is the largest in the run.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - run
     - case and frames
     - what it tests
     - review
   * - ``workload``
     - ``workload`` 0, at the rated clocks
     - full 1,024 x 512 frame with ``K`` = 256, ``xf_ready`` high; the
       activity for power; matching time against ``LANES``
     - R6
   * - ``short``
     - ``short`` 0, 1, 2, 0, 1, with 0, 3 and 7 blank lines and then
       30,000 core cycles between them
     - each frame's thresholds are written in the last line of the frame
       before, and every frame gives its own result
     - R4
   * - ``draws``
     - ``draws`` 0 to 3, six blank lines apart
     - ``M`` = 3 with keypoint 0, ``M`` = 4, ``M`` = 24, ``K`` = 12; latency
       of each frame, and the next frame is not overrun
     - R1, C1
   * - ``degenerate``
     - ``degenerate`` 0 and 1, with idle cycles inside lines
     - collinear samples and a sample whose ``b`` overflows give the
       identity with a count of 0
     - R5
   * - ``bad``
     - ``bad`` 0 (short line), 2 cut by the start of 1, then 1
     - bad frames skipped, ``SKIP_COUNT`` bad count, ``frame_skipped`` and
       ``irq``; the good frame after them registers
     -
   * - ``overrun``
     - ``overrun`` 1, then 0, then 1 at once, then 1 again
     - frame 1 has no keypoints and registers first, with the identity and
       ``STATUS.matching`` low in every read from its end to its result;
       frame 0 is then matched as usual; frame 1 ends during frame 0's
       registration and is overrun; frame 1 registers once the core is free
     - C3
   * - ``reset_core``
     - ``short`` 0, 1, 0 (part), 2 (part), 0
     - ``rst_n`` during registration with a result held, during a map write
       and during a frame; ERROR while in reset, ``core_reset`` and ``irq``,
       reset values, the first access after ``core_up``, a frame ignored
       without a map, ``PIXEL_DROPS``, map reload and a frame registered
     - R2, C5
   * - ``reset_pixel``
     - ``short`` 0, 1 (part), 2
     - ``pix_rst_n`` in frame 1 while frame 0 is registered: frame 1 bad,
       frame 0 unaffected; a ``pix_sof`` at the first ``pix_clk`` edge after
       the release is ignored and one at the 8th starts frame 2
     - R2
   * - ``reset_bus``
     - ``short`` 0, 1
     - ``hresetn`` during a core access, in a frame and in registration; a
       NONSEQ write in the first ``hclk`` cycle after it, read back; core
       state and results kept
     - R2
   * - ``bus``
     - ``short`` 0, 0 (part)
     - reset values, every register read and written, read-only, unmapped
       and wrong-size ERRORs, table writes, a pipelined mix, the whole map
       read back, map writes locked, map reads and table ERRORs during
       matching and RANSAC, ``map_ready`` cleared while matching,
       ``IRQ_ENABLE``, W1C and ``irq``, a frame ignored with ``enable`` low;
       with ``clk`` eight times slower, three refused core accesses (an
       unmapped address, a table write, a write of ``STATUS``), each
       followed back to back by a read that must end OKAY with its data
     -
   * - ``output``
     - ``short`` 2, 1, 0
     - ``xf_ready`` held low over two frames: the first result held, the
       second dropped and counted, ``result_dropped``, ``STATUS.result_held``;
       the third delivered after release. The held result has ``b`` not 0,
       so a reload while RANSAC of the next frame starts from the identity
       shows on ``xf_b``
     -
   * - ``bounds``
     - ``bounds`` 0, 1, two blank lines apart
     - frame 0 at a tolerance of 66 (bit 6 set), with entries exactly 66
       pixels off in ``x`` at even and odd indices (odd ``x`` at odd indices,
       which the second verify lane counts) and matches at ``MAX_DISTANCE``
       while frame 1's smaller distance is written in its last line; frame 1
       with ``b`` = 2.5 in every hypothesis, inside the division's fault limit
       but outside [-2, 2), so the identity with a count of 0
     -

Release 1.2's testbench (the patch ``eco/metal/patches/tb.patch``, applied
to the copy) adds two checks inside existing runs. ``reset_bus`` first
measures the data phase of an uncut core access and then cuts a read and a
write of ``RANSAC_SEED`` with an ``hresetn`` pulse of one ``hclk`` cycle,
falling 1 ns or 11 ns after each falling ``hclk`` edge of the data phase, at
``clk`` 125, 100, 50, 37.5, 25 and 12.5 ns and at 12.5 ns with one core period
stretched 16 times from the pulse on (441 cuts, at least 14 of each kind at
each setting). In the first ``hclk`` cycle after the release it reads or
writes ``MATCH_WINDOW`` and then ``RANSAC_SEED``, and checks data and
response; a cut write made late or twice shows as a wrong seed. ``overrun``
then sends repeats of its frame without keypoints at a 15 ns pixel clock
and aims each ``STATUS`` read, from the known clock edges, at the next core
cycle after the frame's end that no read has yet sampled. 18 frames cover
every cycle from 0 to 20 after the end (RANSAC shows at 21); fewer cannot,
since reads one idle ``hclk`` cycle apart sample at least 15 core cycles
apart. ``make errata-bench`` runs this bench on the released RTL, where
exactly these checks fail (run 14 record), and the release 1.2 sign-off runs
it on the copy.

The ``overrun`` run slows ``clk`` to 1.25 times its period while frame 1
arrives, so that frame 1 ends inside frame 0's registration at any lane
count. The ``bus`` run reads the map and a core register with ``clk`` at 8
times its period and no frame in flight, so that read data must follow its
acknowledge when the core clock is slower than ``hclk``. No other run
changes a clock while it runs. ``+pixel_start_edge=N`` moves the
second ``pix_sof`` of ``reset_pixel`` to edge ``N`` after the release (8
unless given), to find where a design starts to accept pixels.

``reset_pixel`` expects ``PIXEL_DROPS`` to read 0 after its pixel reset, by
the interface's rule on ignored pixels (*Pixel port*). The bench takes these
readings of the interface:

* After a core reset in mid-frame, ``PIXEL_DROPS`` lies between the pixels
  that arrived while ``rst_n`` was low less 8 and the same count plus 64.
* At power-up ``rst_n`` is released before ``hresetn``, and ``IRQ_STATUS``
  then reads 0.

Results
~~~~~~~

Build and run from the project root:

.. code-block:: none

   verilator --binary --timing -Wno-fatal -DLANES=16 --top-module genoa_lre_tb \
     -DFUNCTIONAL -DUNIT_DELAY= tb/genoa_lre_tb.sv rtl/*.v tb/models/*.v \
     $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
     $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
   obj_dir/Vgenoa_lre_tb +test=workload +period_ns=12.5

The build takes about 8 minutes. The sign-off command's bench check builds
the bench with its own options and the SRAM models of ``tb/models/``, runs
the twelve runs four at a time, and gives their time as the sum of the runs'
wall-clock times. It asks for under 40 s, because gate-level simulation and
the mutant check repeat the runs many times.

The function checks of release 1.1 are the lock, design, bench, coverage and
mutant checks of the sign-off command at ``-j 4``, on the bench of this
release, with the output in ``build/signoff/bench11``. The figures before
are those of the same checks on the bench before it (lock, design, bench and
coverage in ``build/signoff/bench11_before``), and the mutant figures of the
function checks of 2026-12-23 below. The time is the sum that the bench check
reports. It moves by a few seconds with the load on the machine (46 s and
44 s for the same bench), so the instructions that each bench binary of the
two bench checks executes over the twelve runs, counted with callgrind, are
given too.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - release 1.1
   * - bench runs, sum of wall-clock times
     - 43.9 s
     - 28.5 s
   * - instructions executed by the twelve runs
     - 117.2 billion
     - 94.9 billion (19% fewer)
   * - lines covered
     - 1,259 of 1,269 (99.2%)
     - 1,259 of 1,269 (99.2%)
   * - branches covered
     - 509 of 515 (98.8%)
     - 509 of 515 (98.8%)
   * - mutants caught
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - mutants caught in control logic
     - 17 of 20 (85.0%)
     - 17 of 20 (85.0%)

The two wall-clock figures were taken at different loads. At the load of
the first, 19% fewer instructions would give about 36 s.

A run costs about the same for every simulator time step, and there is one
for each edge of the three clocks, so a run's time follows the length of its
frames. The bench was shortened by sending pixels at 66.7 MHz in ten runs
(see `Clocks and drive`_), which removes about 30% of the time steps of a
frame, by six instead of two blank lines between the frames of ``draws``,
which keeps its table reads ahead of the next frame's keypoints at the
faster rate, and by a wait of 2,000 instead of 12,000 core cycles before
``overrun`` checks its skipped frame. No check was dropped, and every frame
of every run is still sent.

.. list-table:: Runs in the function checks of release 1.1
   :header-rows: 1

   * - run
     - post_match_cycles
     - simulated time before
     - simulated time
     - seconds, as the simulator gives them
   * - ``workload``
     - 8,762
     - 13.66 ms
     - 13.66 ms
     - 6.0
   * - ``short``
     - 8,232
     - 7.14 ms
     - 4.58 ms
     - 3.6
   * - ``draws``
     - 8,762
     - 7.06 ms
     - 4.56 ms
     - 3.5
   * - ``degenerate``
     - 8,221
     - 9.45 ms
     - 5.81 ms
     - 3.0
   * - ``bad``
     - 8,220
     - 3.40 ms
     - 2.19 ms
     - 1.7
   * - ``overrun``
     - 8,762
     - 2.72 ms
     - 2.67 ms
     - 1.4
   * - ``reset_core``
     - 8,232
     - 6.04 ms
     - 4.03 ms
     - 2.1
   * - ``reset_pixel``
     - 8,232
     - 2.89 ms
     - 1.88 ms
     - 1.3
   * - ``reset_bus``
     - 8,232
     - 2.91 ms
     - 1.89 ms
     - 1.5
   * - ``bus``
     - 8,232
     - 2.56 ms
     - 1.81 ms
     - 1.2
   * - ``output``
     - 8,232
     - 4.17 ms
     - 2.65 ms
     - 2.0
   * - ``bounds``
     - 8,228
     - 2.86 ms
     - 1.85 ms
     - 1.5
   * - total
     -
     - 64.9 ms
     - 47.6 ms
     -

At ``K`` = 256 a frame's result comes 16,954 cycles after its last pixel, of
which 16 x 512 are matching (``STATUS.matching`` lasts about 8,220 cycles).
The figure is below 10,000 in every frame, and ``draws`` frame 0 (``M`` = 3)
takes no longer than the workload.

In the bench's first build ``reset_pixel`` failed: the frame whose
``pix_sof`` is taken at the 8th rising ``pix_clk`` edge after ``pix_rst_n``
rises was not detected and gave no result. The bench had set that
``pix_sof`` up in the same time step as the pixel engine's falling-edge
update, so the order of the two processes decided whether it reached the
design at edge 7, where the design rightly ignores it. The bench now hands
the port to the engine after edge 7; the run passes, and with
``+pixel_start_edge=7`` it fails as it should.

Each check was seen to fail on a wrong input: a table word and a coefficient
changed in a copy of the case files, ``K`` set to 0 (latency over 10,000),
a registered frame marked bad (a result for a skipped frame), ``LANES`` at 12
against the 16-lane design (matching time), and the ``reset_pixel`` start
edge above. The check that held data stays stable was only seen to pass.
Frame 2 of ``degenerate`` is not sent, to keep within the time allowed.
The scan ports are held at 0 and ``scan_out`` is not checked, because a
netlist with chains drives it.

Survivor checks
~~~~~~~~~~~~~~~

The checks above on table reads across registration, refused core accesses
at a slow core clock and the frame without keypoints were written for the
mutants that survived run 09's mutant check. Each was seen to fail on a
wrong input, in copies of the RTL or the bench outside the repository: table
reads served during registration (24 served and none refused, in every
frame of ``short``), bus table reads that return the other word (the data
check), a frame without keypoints whose matching never ends (no result), and
the first slow-clock access expected as OKAY. The ``STATUS.matching`` poll
was only seen to pass.

Three of the mutants that survive these checks, and the sampler's ``STEP``
mutant before them, change no output under any input sequence at a fixed
ratio of the clocks, so no run can catch them. Each is answered by a proof
with a model checker instead, on the smallest part of the design that shows
it, and each proof fails on a variant that does change an output.
``tests/mutants/README.rst`` gives each argument.

.. list-table::
   :header-rows: 1

   * - mutant
     - proof
     - failing variant
   * - ``rtl/match_sampler.v:145``, the ``STEP`` case match inverted for
       ``product``
     - ``sampler_step.py``: the mutant's product equals the design's in
       every state that reads it
     - the mutant's clear left out
   * - ``rtl/core_registers.v:236``, ``bus_kt_read`` left high by a table
       read refused as registration starts
     - ``table_read.py``: the mutant only adds port-0 reads, and no capture
       of such a read is taken by the bus side or by the RANSAC readers
     - the RANSAC readers a cycle late
   * - ``rtl/ahb_slave.v:168``, the capture of ``core_error`` with its
       condition inverted
     - ``core_error.py``: with both clocks at fixed periods in any phase,
       the two errors agree wherever the response reads them; at the rated
       periods and at every pair of half periods from 1 to 7 steps
     - the state term alone inverted
   * - ``rtl/matcher.v:71``, ``match_keypoints != 0`` stuck at 1 for the
       lane clock's enable
     - ``matcher_active.py``: a lane's load and first tokens at the start
       of a pass leave it in the same state whatever it held before
     - a lane that keeps its result past its first token

The proofs of the last two rest on written arguments as well: that every
reader of a port-0 capture takes it at the third edge after its read, and
that the matcher gives every lane its tokens in the first pass of a frame
and writes it back only from the second. Each script stops if the RTL lines
of its argument change.

The mutant of ``ahb_slave.v:168`` does change the response when the clock
ratio changes abruptly. With free clocks the model checker finds a sequence
in which one ``hclk`` period stretches to four core clock periods just after
the core acknowledged a request that ``hresetn`` had cut, and the mutant
answers the next access with the error of the cut one. The interface says
``Bus accesses to the core are served at any ratio of clk to hclk``, but
nothing of a clock whose period changes. In that sequence the design's own
answer is right only by the timing of the late acknowledge (see
`Weaknesses`_), so no run checks it.

The bench before release 1.1, with the survivor checks, passed all twelve
runs in the four-state simulator (see ``tools/``), and in the whole
sign-offs of runs 10 and 11, made from a clean checkout at ``7203466``, the
gate-level check passed all twelve on the synthesis and final netlists (24
of 24). The release 1.1 bench, with its faster pixel clock and the new start
of its table reads, passed the gate-level check run on its own
(``build/signoff/bench11_gatesim``, 24 of 24, on the synthesis and final
netlists of the frozen layout as built in ``build/``). It has not been run in
the four-state simulator.

Mutants that survive
~~~~~~~~~~~~~~~~~~~~

In the function checks of release 1.1 the mutant check, with its own draw of
30 mutants over the design and 20 in control logic, caught 26 of 30
and 17 of 20 in control logic, within its limits of 26 and 14. The
same seven mutants survive as in run 09 and in the function checks of
2026-12-23 (lock, design, bench, coverage and mutants at ``-j 4`` on the
working tree of commit ``b026847``, whose bench and RTL are those of
``7203466``), which caught 26 of 30 and 17 of 20. In those checks a build of
the mutated design with that bench ran each of the seven in all twelve
runs, and all 84 runs passed.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - status
   * - ``rtl/keypoint_table.v:87``, ``port1_read`` stuck at 1
     - port 1 data is captured in every cycle, not only after a read. Every
       reader takes the captured word in the cycle after its read (the
       matcher's query on the lane's load token, verify lane 1 on its issue
       flag, the RANSAC samples two cycles after their read), so no port
       changes
     - no test: the bench may not look inside the design, and the unit
       bench ``tb/unit/keypoint_table_tb.sv``, which checks that the
       captures hold between reads, is not run by the sign-off command
   * - ``rtl/clock_gate.v:8``, the detector gate's ``test_enable`` stuck
       at 1
     - the detector's gated registers are clocked in every cycle. Each has
       its own enable, and the window registers are refilled before the
       next frame's first keypoint decision, so only power changes
     - no test, for the same reason
   * - ``rtl/sram_256x32.v:15``, ``~port0_enable`` stuck at 0
     - port 0 of a keypoint SRAM reads in every idle cycle. The capture
       registers take port 0 data only after a requested read, so only
       power changes
     - no test, for the same reason
   * - ``rtl/core_registers.v:236``, a value set during registration
       inverted, in the logic of ``bus_kt_read``
     - a table read refused because matching started while it waited leaves
       ``bus_kt_read`` high, so port 0 of the table is read in every free
       cycle until the next table read is granted. The verify lane, the
       samples and the bus take their words before such a read can
       overwrite them
     - proved to change no output (``table_read.py``). The reads across
       registration reach this branch in frames of ``draws``,
       ``degenerate`` and ``overrun`` (lines 236 and 273 are covered)
   * - ``rtl/ahb_slave.v:168``, the condition that captures ``core_error``
       inverted (control)
     - the bus side takes ``access_error`` one ``hclk`` cycle before the
       synchronised acknowledge instead of with it. The core sets the error
       no later than the acknowledge and holds it while the acknowledge is
       high, so the value is the same
     - proved to change no output at fixed clock periods
       (``core_error.py``). It changes the response only when a clock
       changes its period, which the interface does not cover
   * - ``rtl/match_sampler.v:145``, the ``STEP`` case match inverted
       (control)
     - ``product`` is held in ``STEP`` and cleared in the other states but
       ``MULTIPLY``
     - proved to change no draw (``sampler_step.py``)
   * - ``rtl/matcher.v:71``, ``match_keypoints != 0`` stuck at 1 (control)
     - after a frame without keypoints the matcher's lane clock keeps
       running. ``STATUS.matching`` comes from the frame control and does
       not change, and each lane reloads its best entry on its first token
       of the next frame
     - proved to change no output (``matcher_active.py``)

Weaknesses
~~~~~~~~~~

* Releases 1.0 and 1.1 set ``STATUS.matching`` for two core cycles after the
  end of a frame without keypoints (the interface's Errata). Their bench's
  poll in ``overrun`` passes by the phase of its two reads; release 1.2's
  bench covers every cycle and fails on them. Its aim assumes that a read
  samples ``STATUS`` at the fourth core edge after its request, which the
  RTL gives and the interface does not state; every read checks its own
  response time against that model, so a wrong model fails the run rather
  than passing it.
* The reads across registration reach the state in which a table read
  waits while matching starts only when a read's decode falls in the core
  cycle in which matching starts. This happens by the phase of the clocks,
  and the coverage check is what shows it. With the faster pixel clock and
  the old start offsets no frame caught it, and lines 236 and 273 of
  ``core_registers.v`` fell out of the coverage. The first offset of six
  ``hclk`` cycles was then chosen by simulation with a probe outside the
  repository: one frame each of ``draws``, ``degenerate`` and ``overrun``
  catches it. ``core_registers.v:240`` (a table read waiting for a detector
  write) and ``:204`` stay uncovered.
* Releases 1.0 and 1.1 give the first core access after a short ``hresetn``
  the response of the access that the reset cut when ``clk`` is slow (the
  interface's Errata). Release 1.2's bench fails on them at 125, 100 and
  50 ns and with the stretched period; at this bench's clock phases 37.5,
  25 and 12.5 ns pass on release 1.1, while an earlier version of the check
  failed at 37.5 ns too. The free-clock proof covers every ratio.
* The proofs of release 1.2 (``tests/errata``) hold with the core reset once
  at power-up. With ``rst_n`` free as well they fail on every release up to
  2.0: a core reset while ``hclk`` is stopped, a request raised on the bus
  side's old view of ``core_up``, and a core clock that then falls behind
  ``hclk`` let the core take two requests as one. The proofs of release 2.1
  (``tests/errata/core_reset.py``) show it with a trace on release 1.2 and
  hold on release 2.1, which fixes it (the interface's Errata); for releases
  1.2 and 2.0 it stays open, with the power-up rule's workaround.
* The proofs take the synchronisers as ideal flops, and liveness (that the
  first access after ``hresetn`` is served) is not proved; the bench checks
  it at each clock setting.
* The mutant proofs of ``core_registers.v:236`` and ``matcher.v:71`` take
  the readers' timing and the matcher's passes from written arguments, and
  the proof of ``ahb_slave.v:168`` covers clock pairs up to 7:1 and the
  rated pair on releases 1.0 and 1.1. On release 1.2's RTL it holds with
  free clocks (``tests/errata/core_error_free.py``, core reset at power-up
  only). ``make mutant-proof`` (in CI) runs all four proofs and
  requires each failing variant to end as a failed proof (exit 1), so an
  error of a script (exit 2) fails it.
* The power-up proofs (``tests/errata/power_up.py``, ``make
  power-up-proof``) take every register without a reset as free at
  power-up and the core reset once. They show what breaking the power-up
  rule costs on releases 1.2 and 2.0 (a late ``core_up``, and a false
  ``IRQ_STATUS`` event bit when ``hresetn`` is released on the first
  ``hclk`` edge) and that no core access that no master made is served. The
  value of ``IRQ_STATUS.core_reset`` at power-up, the ``irq`` output and
  ``IRQ_ENABLE`` are left out, the synchronisers are ideal flops, and
  liveness with ``hclk`` stopped for good is not proved.
* Release 2.0 is judged by release 1.2's bench, which is locked for it. The
  bench runs on the RTL, so it sees no difference between the two layouts;
  the scan shift simulation, the four-state check, the equivalence and the
  sign-off's gate-level simulation run on release 2.0's own netlist.

Checks of release 2.0
~~~~~~~~~~~~~~~~~~~~~

Release 2.0 has the checks of the frozen layout and of release 1.1, run on
its own layout by ``make compact-checks``, each with its bad input.

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
     - bad input, where
   * - floorplan and scan (``scripts/check_floorplan.py`` with the
       derivative's settings)
     - 2:1 within 1%, 60% within 1 point, macro rows, orientation and
       keep-outs, pin edges, routing layers, 8 chains within 2%
     - the frozen placement fails the die and utilisation items
       (``make compact-check-test``, in CI); the other items keep the frozen
       design's bad inputs (``make check-floorplan-bad``, a turned macro)
   * - spares (``scripts/spare_check.py``)
     - release 1.1's mix in every group, every logic cell within 150 um,
       ties, every spare flop on a free-running leaf with a core flop and
       in no chain
     - ``make spare-check-test`` (in CI)
   * - banned cells (``scripts/eco_check.py banned``)
     - no banned instance in the DEF of each stage, floorplan to final
     - the frozen layout (``make eco-check-test``, in CI)
   * - clock aim (``scripts/clock_aim.py`` on the project's clock report)
     - insertion delay at most 3.9 ns and skew at most 0.7 ns at ss
     - reports past either aim, or without a figure
       (``tests/clock/run.py`` in ``make compact-check-test``)
   * - scan shift and four-state reset check
     - as for the frozen layout, on release 2.0's netlist and the copy's RTL
     - as for the frozen layout

Release 2.1
~~~~~~~~~~~

Release 2.1 keeps release 1.2's locked bench (``tb/`` and the release 1.2
bench patch) as it is, and adds checks of its own in a bench patch applied to
release 2.1's copy (``eco/func/patches/tb.patch``), at the end of the
``reset_core`` run. Each check is built from a proof's trace on release 1.2
and reaches the trace's register values through the ports, because the bench
may not reach inside the design: earlier traffic leaves them in place, then
``hclk`` is held and ``rst_n`` pulsed.

.. list-table::
   :header-rows: 1

   * - check
     - stimulus
     - fails on release 1.2 with
   * - power-up with ``hclk`` started after ``rst_n`` rose, event toggle at 1
     - the request at 0, ``core_up``'s synchroniser at 1, the result toggle
       at 1, ``hresetn`` released for the first ``hclk`` edge; reads of
       ``BUS_STATUS`` at every edge and of ``IRQ_STATUS`` (event bits)
     - ``BUS_STATUS.core_up`` reads 1 from edge 1 instead of 4, and
       ``IRQ_STATUS.result`` set with no core event
   * - power-up with ``hclk`` started after ``rst_n`` rose, a core request up
     - a core read's request up when ``hclk`` stops, at ``clk`` 12.5, 25, 50
       and 100 ns
     - ``BUS_STATUS.core_up`` falls again after edge 1 at all four clocks
   * - core reset with ``hclk`` stopped, then a slow core clock
     - ``rst_n`` pulsed with ``hclk`` stopped and ``hresetn`` high, ``hclk``
       restarted with a core write on the bus at 16 offsets from -18.75 to
       +18.75 ns against the core's start-up, ``clk`` at 125 ns from its
       21st edge
     - 9 of 16 restarts go wrong: an access takes another's response, or a
       write that ended with ERROR is made

``make func-bench`` (in CI) requires release 1.2's copy with the patch to
fail in ``reset_core`` alone, on these three messages alone, and release
2.1's copy to pass every run. On release 2.1 ``BUS_STATUS.core_up`` first
reads 1 in the read taken at the fourth ``hclk`` edge at all four core
clocks, the figure that the interface gives.

The proofs of release 2.1 (``tests/errata/core_reset.py``, ``make
func-proof``, in CI) take ``rst_n``, ``hresetn`` and both clocks as free,
every register without a reset as free at power-up, and the clear as landing
at any time against ``hclk``: in the cycle where it lands each ``hclk`` flop
takes either its input from before the clear or the present one. All eight
checks hold on release 2.1 (stale response, the ``core_error`` mutant of
``ahb_slave.v``, no access that no master made, start-up, no false event
bit, ``IRQ_STATUS.core_reset`` on every core reset, ``hreadyout`` high again
within 26 rounds of both clocks, one response to every access). Six fail on
release 1.2 (``ready`` and ``response`` hold there, since release 1.2 has no
clear), and the variants with both synchroniser stages cleared, both toggle
stages cleared, the acknowledge's first stage not cleared, or the transfer
state reading the request directly each fail the checks that their hazard
breaks. The proofs first found the last of
these on the planned RTL, which the release then fixed (specification,
*Release 2.1*). Two more checks hold on release 2.1 alone and show that two
changed lines give values that are never read: ``seen-unread``
(``request_seen``'s reset value, hidden by ``settle[3]``) and
``toggles-flushed`` (the toggles' first stage's value from the clear, gone
before the events are trusted). Each fails on a variant that breaks its
rule (no wait after ``hresetn``; events trusted as soon as ``core_up``
reads 1).

Release 2.1's layout has release 2.0's checks, run by ``make func-checks``,
and a change check.

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
     - bad input, where
   * - floorplan and scan, spares, banned cells, clock aim
     - as for release 2.0, on release 2.1's layout; the spare list equal to
       release 2.0's
     - as for release 2.0
   * - changes (``scripts/func_check.py changes``)
     - the changed instances against release 2.0 equal the fix's list
       (``eco/func/fix.tsv``): every listed cell added or removed, exactly 22
       repair buffers, nothing else added, removed, moved, turned or resized
     - ``tests/func/run.py`` (``make func-check-test``, in CI): an unlisted
       cell moved, turned or resized, a listed cell missing, too many
       repair cells
   * - clock (``scripts/func_check.py clock``)
     - the ``clk`` tree's cells, places, nets and sinks equal release 2.0's
     - ``tests/func/run.py``: a tree buffer moved, a sink on another leaf;
       a change of the ``hclk`` tree passes the ``clk`` check
   * - changed paths (``make func-paths``)
     - setup at ss at least 0 and hold at ff at least 0.05 ns through every
       net whose pins differ from release 2.0's, on the extracted layout
     - not tried on a bad input
   * - scan shift and four-state reset check
     - as for release 2.0, on release 2.1's netlist and the copy's RTL with
       the new reset
     - as for the frozen layout

Weaknesses of release 2.1's checks:

* The bench checks do not catch every fault of the changed lines. In a
  trial outside the repository the bench passed with the first-stage clear
  left off the acknowledge or the event synchroniser, with a synchroniser's
  second stage cleared as well, and with ``request_seen`` reset to 1. The
  proofs catch the acknowledge without its clear and the second stages
  cleared (variants required to fail by ``make func-proof``). No check
  fails the other two, and two proofs of ``make func-proof`` show that
  neither changes an output: ``toggles-flushed`` that no value of the
  toggles' first stage from the clear reaches the event logic while it is
  trusted (it takes toggles only once ``core_up``'s cleared synchroniser has
  shown the core up for three cycles), and ``seen-unread`` that
  ``settle[3]``, cleared by the same ``hresetn``, is never high while
  ``request_seen`` holds its reset value. Each fails on its bad input
  (``events-early``, ``settle-early``). The step from those proofs to the
  two faults is argued, not proved by a model of both side by side
  (``tests/errata/core_reset.py``, ``--check seen-unread`` and
  ``--check toggles-flushed``).
* ``hresetn``'s assertion is modelled with ideal flops. A trial that also
  resolves each flop in the cycle where ``hresetn`` falls fails the
  stale-response proof on release 2.1: ``hresetn`` just before the edge that
  raises a request lets the request rise while the request fields keep the
  previous request's values, so a cut write can be made twice. Releases 1.2
  to 2.1 share this logic; it stays open.
* The proofs take the core's own flops as ideal, give the clocks no periods,
  and treat the release of ``bus_rst_n`` as synchronous to ``hclk``.
* ``IRQ_STATUS.core_reset`` after a late ``hclk`` start depends on the
  power-up value of ``core_up``'s second stage; the bench checks the event
  bits only.

Release 2.2
~~~~~~~~~~~

Release 2.2 keeps the locked bench (``tb/`` and the release 1.2 and 2.1
bench patches) and adds ``fix/patches/tb.patch``. Its three checks run at
the ports at the rated clocks, at the end of runs that the bench already
has, since the sign-off allows no more runs. Every failure inside one of
them is labelled with its name. The proofs take each reset landing at any
time, with every flop where it lands taking the old or the new value on its
own.

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
     - on release 2.1's copy; on release 2.2
   * - map reload during detection (end of ``bus``)
     - short frame 0 starts under map A with ``CONTROL`` = 3; 7 lines before
       its end ``CONTROL`` = 1 and ``STATUS`` must read ``map_locked``; the
       1,024 writes of map B must get ERROR until the frame's matching can
       have ended, and none after the first served one; the result, table
       and ``LAST_*`` registers must equal the model's for map A, refused
       words must read back as map A, and map B then loads and registers
       the next frame
     - fails: ``map_locked`` reads 0, 538 writes are served before matching
       ends and the frame registers the identity with 0 inliers against the
       model's 44; passes with 722 writes refused (run 22)
   * - ``PIXEL_DROPS`` across ``hresetn`` (end of ``reset_bus``)
     - 50 pixels while ``rst_n`` is low, then ``hresetn`` low over two
       ``hclk`` edges; 60 reads from the first cycle after it must return
       the count before it, and the count must go on from there after 10
       more drops, clear to 0 on ``pix_rst_n`` and count from 0
     - fails: reads 0 in the first two cycles; passes (run 22)
   * - core reset in the verify windows (end of ``draws``)
     - ``draws`` frame 2 (256 keypoints) with ``rst_n`` low for 3 core cycles
       1,660 cycles after its matching time from its last pixel, then the
       map reloaded and the frame sent again, which must register as the
       model gives it with the design's assertions on
     - fails: ``read_reaches_counter`` fires in lane 0 and the run stops;
       passes (run 22)
   * - ``make fix-bench`` (in CI)
     - runs the bench with ``fix/patches/tb.patch`` on release 2.1's copy,
       which must fail in ``bus``, ``draws`` and ``reset_bus`` alone, in the
       new checks alone and in each of them, then on release 2.2's copy,
       which must pass and print each check's note
     - passes (run 22)
   * - bus proofs with ``hresetn`` per flop (``make fix-bus-proof``, in CI)
     - release 2.1's 10 checks of ``tests/errata/core_reset.py``, with
       ``--hresetn-resolved`` and without it, on a bus whose ``hready``
       follows the slave's ``hreadyout`` through its wait states, and the
       ``loads`` check: at most one ``hclk`` flop that ``hresetn`` leaves
       alone loads from flops that it clears
     - ``stale`` fails on release 2.1 (a write made twice) and on the
       variant ``fields-always``; ``loads`` fails on release 2.1 (96 of 106
       bits) and on the variants that put back the old pending or response
       load; all 10 checks and ``loads`` hold on release 2.2 (run 22)
   * - pixel-side proofs (``make fix-pixel-proof``)
     - ``tests/fix/pixel_reset.py`` with ``pix_rst_n``, ``rst_n`` and
       ``hresetn`` free: ``drops`` (``PIXEL_DROPS`` never loads a sample
       caught mixed, changes only on ``hclk`` edges and reads 0 only near a
       count of 0 or while the pixel reset is seen) and ``fifo`` (the write
       pointer is never more than 16 ahead of the read pointer, the core
       passes a word only when the write pointer is 1 to 16 ahead, and it
       takes no word left in the FIFO at its own reset; on release 2.1, the
       core takes only words written since their entry was last passed)
     - both fail on release 2.1 (a mixed sample loaded at step 25, a word
       passed unwritten at step 64), also with ``hresetn`` or ``pix_rst_n``
       released once; both hold on release 2.2, and the variants that clear
       the register asynchronously, drop a delay stage, drop a reset
       synchroniser or never see the FIFO full each fail (run 22)
   * - release of ``hresetn`` (the sign-off's timing reports)
     - recovery and removal from ``hresetn`` against ``hclk`` at every flop
       that it clears
     - release 2.1's reports have 80 recovery paths from ``hresetn`` bounded
       by 12.5 ns from the pin and no removal path; release 2.2's have
       recovery against ``hclk`` (+7.077 ns at ss) and removal (+0.175 ns at
       ff) (run 22)

Release 2.2's layout has release 3.0's checks, run by ``make fix-checks``
with release 2.2's settings: floorplan and scan, spares, banned cells at
every stage, macros and pins against release 2.0's layout (which are release
2.1's), and the clock against 4.0 ns and 0.7 ns.

Weaknesses of release 2.2's checks:

* The bench's frames are not the cases that showed the faults. The map
  check uses short frame 0 (48 lines, 46 keypoints) and the ``bad`` case's
  map as map B, and the reset check ``draws`` frame 2 (64 lines, 256
  keypoints) with a 3-cycle reset only. The map check bounds the end of
  matching from below, so a write served in the last few cycles of matching
  would pass, and it reads back every 17th word only.
* 50 pixels give a count of 50 on both releases, not 49 as in the case, and
  no monitor follows ``PIXEL_DROPS`` while pixels are being dropped.
* The assertion check rests on the simulator enabling assertions by default,
  and on the history being left out only under ``SYNTHESIS``.
* The bus proofs model ``hready`` as AHB-Lite requires; with ``hready``
  left free the resolved ``stale`` check fails on release 2.2, so a system
  that ties ``hready`` high is outside them. The variants that put back the
  old pending or response load pass every behavioural check, and only the
  ``loads`` check catches them. The response's second load is argued, not
  proved, where the master samples ``hrdata``.
* The request register still loads on the transfer state, which ``hresetn``
  clears. The proofs resolve it to a clean 0 or 1.
* ``make fix-pixel-proof`` takes about 23 minutes, most of it in the FIFO
  proofs, so it runs in ``make signoff-fix`` and not in CI. The FIFO proof
  of release 2.2 has no fixed run time: on the same model it passed in
  1,176 s in the workspace and was undecided at its 3,600 s limit in run
  22's clean-checkout run, which therefore stopped before the sign-off.
* That every value other than 0 that ``PIXEL_DROPS`` reads is a count the
  pixel side held rests on the Gray code and is argued. The proof of it
  (``--check drops-values``) did not finish in 3,600 s on release 2.2, so it
  is undecided and ``make`` does not run it.
* On release 2.2 the FIFO proof does not show that a word written before
  ``pix_rst_n`` is never taken after the core has seen the link go down, nor
  that no pixel written after a restart is drained.
* The pixel proofs take the two paths from the ``pix_rst_n`` pin to differ
  by at most one ``hclk`` edge, and a change older than one edge of its own
  clock as settled.
* The proofs resolve a landing reset to old or new values. They do not
  model metastability that lasts past an edge, nor clock periods.

Release 2.3
~~~~~~~~~~~

Release 2.3 keeps release 2.2's bench and adds ``fix23/patches/tb.patch``,
with one run of its own, ``power_up``. The sign-off's list of runs comes
from the design description, which release 2.3 shares, so the sign-off
builds ``power_up`` but does not run it. ``make fix23-bench`` runs it in the
simulator from random start values.

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
     - on release 2.2's copy; on release 2.3
   * - power-up with the resets apart (``power_up``, ``make fix23-bench``,
       in CI)
     - every register of the design starts from a value drawn from the
       seed; ``rst_n`` and ``hresetn`` are low from power-up with
       ``pix_rst_n`` high; ``rst_n`` is pulsed twice (low 425 to 525 ns,
       high 125 to 175 ns, low again) and released, then ``pix_rst_n``
       250 to 1,250 ns later is pulsed the same way, so that the two are
       never low together, and ``hresetn`` is released 1 to 3 ``hclk``
       edges after it; after ``core_up`` the map is loaded, ``CONTROL`` =
       3 and short frames 0 to 2 are sent back to back at the rated pixel
       clock. Every frame must register as the model gives it, and
       ``SKIP_COUNT``, ``IRQ_STATUS.frame_skipped`` and ``PIXEL_DROPS`` must
       read 0. Seeds 1 to 32, at 16 and at 8 lanes
     - fails in 14 of 64 runs (seeds 2, 6, 15, 18, 27, 28 and 31 at both
       lane counts), each in this check alone: in every failing run 5 to 12
       bad frames counted and ``frame_skipped`` set, and in 6 of the 7 seeds
       frame 0 with no result and 1 to 3 pixels counted as dropped; passes
       all 64 (run 23)
   * - release 2.2's bench checks (``make fix23-bench-2-2``, in CI)
     - ``make fix-bench`` with release 2.3's copy in place of release
       2.2's: release 2.1 fails in the three checks alone, release 2.3
       passes
     - passes (run 23)
   * - bus proofs (``make fix23-bus-proof``, in CI)
     - release 2.2's, on release 2.3's copy
     - all hold (run 23)
   * - FIFO proofs from free pointers (``tests/fix/pixel_reset.py
       --free-start``, ``make fix23-pixel-proof``)
     - both reset pins and every flop of the FIFO and the synchronisers are
       free at power-up, and the checks hold from the step after both
       sides' resets have been seen. One freely chosen entry holds a
       pending word from a write until the core passes it or the core's
       reset is seen: the core takes only the pending word of the read
       pointer's own count (``taken_pending``), no write lands on a pending
       word between the pointers (``not_overwritten``), and from the core's
       first take the write pointer is never more than 16 ahead
       (``written_within``) and each pass finds it 1 to 16 ahead
       (``passed_written``); the decoded entries equal the pointers' low
       bits (``entry_decoded``)
     - fails on release 2.2: from a power-up with a pointer's binary and
       Gray counts apart, the core takes an entry that was never written.
       On release 2.3 ``written_within`` (1,377 s), ``passed_written``
       (3,383 s with the engine ``abc dc2; scorr; pdr``; undecided after an
       hour with ``abc pdr``), ``taken_pending`` (3,942 s on the smaller
       model of ``--reduced``, whose free resets and ``pix_valid`` in every
       step keep every behaviour of the full one, with ``abc dc2; scorr;
       pdr -l``) and ``entry_decoded`` pass, and ``not_overwritten`` was
       undecided after more than an hour with several engines, so the
       target is not yet seen to pass. The variants ``never-full`` and
       ``undrained`` fail
   * - release 2.2's pixel-side proofs on release 2.3
     - ``--check fifo`` with both pins low at power-up, and ``--check
       drops``
     - pass (2,152 s and 94 s); the drop count's variants fail

A random start value changes without an edge, so a reset pin held low from
time 0 would clear its flops only at their first clock edge, and the flops
of a gated clock not at all. ``power_up`` therefore starts with every reset
pin and ``test_mode`` high, drops ``rst_n`` and ``hresetn`` at 0.1 ns and
``test_mode`` at 0.2 ns, before any clock edge. ``test_mode`` takes each
domain's reset straight from its pin, so every flop that a low pin reaches
is cleared at once, as in silicon, and the reset synchronisers themselves
keep their random values.

Weaknesses of release 2.3's checks:

* The 64 runs hold 32 power-up states, since a seed draws the same start
  values and timing at both lane counts. Which seeds fail on release 2.2
  depends on how the simulator draws start values, and the check requires
  only that some run fails and that each of the four symptoms is seen.
* The runs are in two states, so the bench's checks for unknown outputs
  cannot fire. ``pix_rst_n`` released before ``rst_n``, resets that
  overlap in part, stopped clocks, other clock ratios and netlists are not
  run from random starts.
* The bench has no 24-line frame, so ``power_up`` sends the 48-line short
  frames.
* One of the five FIFO proofs from free pointers, ``not_overwritten``, is
  undecided, so that no write lands on a word the core can still take
  after resets apart rests on the bench's 64 power-ups and on the proof
  with both pins low at power-up. ``make fix23-pixel-proof`` gives each
  free-start proof 7,200 s and the engine with which it passed, takes
  hours, and is in neither ``make signoff-fix23`` nor CI; it was not run
  as a whole.

Release 3.0
~~~~~~~~~~~

Release 3.0's RTL is release 2.1's copy, since no pipeline cut was made, so
its checks hold the same function at a 10.0 ns core period and its new
layout. The locked bench (``tb/``, the release 1.2 bench patch and the
release 2.1 bench patch) runs unchanged through its period argument, with the
workload at 40 MHz pixels, and no check is removed or loosened.

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
     - bad input, where; result
   * - locked bench at 10.0 ns (the sign-off's bench item with the copy's
       design description, ``make fast-trial-bench`` on release 2.1's copy)
     - every run of the bench, the workload's post-match time against
       10,000 cycles
     - 16 of 17 runs pass and the post-match time is 8,762 cycles; the
       ``overrun`` run fails on its ``STATUS`` sample coverage, listed in
       ``signoff/pending`` (run 19)
   * - bus proofs (``make fast-proof``)
     - release 2.1's 10 checks of ``tests/errata/core_reset.py`` on release
       3.0's copy
     - the variants of ``make func-proof`` on release 2.1; all 10 hold
       (run 21)
   * - handover (``make fast-handover``, in CI)
     - the RANSAC unit bench with ``fast/handover/handover_check.sv`` bound
       in: no lane counts in a handover cycle or for the next hypothesis,
       every entry counted within 7 clocks
     - a copy with a seventh lane stage must fail in the handover cycle
       alone, losing entries 254 and 255, and one with an eighth must also
       fail the 7-clock path; release 3.0's copy passes (32,768 entries,
       the last counted in cycle 1, at most 6 clocks), the seventh-stage
       copy fails with 256 counts in a handover cycle and the eighth with
       64,056 past 7 clocks (run 21)
   * - scan shift (``make fast-scan-shift``)
     - every chain of release 3.0's netlist shifts its pattern
     - as for the frozen layout; 8 chains of 753 to 754 flops, 4 lockup
       latches, PASS (run 21)
   * - four-state reset check (``make fast-xprop``)
     - no control output unknown after reset, on the copy's RTL
     - as for the frozen layout; PASS (run 21)
   * - floorplan and scan (``make fast-check-floorplan``, in CI)
     - release 2.0's items with release 3.0's settings: 2:1, 60% within 1
       point, macros, pins, layers, 8 chains within 2%
     - the frozen placement fails the die and utilisation items (``make
       fast-check-test``, in CI); 59.25% placed (run 21)
   * - spares, banned cells, macros (``make fast-checks``)
     - release 1.1's mix and reach in every group, no banned instance at any
       stage, macros and pins as in release 2.1
     - as for release 2.0; PASS, with release 2.1's supply pins left out,
       since they follow the tighter met5 straps (run 21)
   * - clock aim (``make fast-clock-report``)
     - insertion delay at most 4.0 ns and skew at most 0.7 ns at ss
     - ``tests/clock/run.py`` in ``make compact-check-test``; 3.946 ns and
       0.544 ns, PASS (run 21)
   * - IR share (``scripts/ir_share.py`` in ``make signoff-fast``)
     - the static drop of each rail in the sign-off report at most 0.39%
     - ``tests/ir/run.py`` in ``make fast-check-test`` (in CI): a VSS drop
       of 0.39039%, a rail missing, an unread figure, a failed IR check, a
       report without one and no report must each fail; the first trial's
       report (0.39039% on VSS, run 19) fails; 0.370% and 0.369%, PASS
       (run 21)

Weaknesses of release 3.0's checks:

* The ``overrun`` run's 20 frames do not sample every core cycle between a
  frame's end and RANSAC at 10.0 ns, so ``STATUS.matching`` across that gap
  is covered there only at 12.5 ns, on the same RTL. The bench may not be
  changed for release 3.0.
* The handover check follows entries by the signal names of the RANSAC
  unit and its two lanes, runs only the unit bench's two directed runs at
  256 keypoints, and does not check which hypothesis's coefficients each
  lane stage uses. Its check for a count with no entry in flight has not
  been seen to fail.
* Coverage and mutants can't run on release 3.0's copy while the
  ``overrun`` run misses, so release 2.1's figures at 12.5 ns stand in for
  the same RTL and testbench (``make fast-same-sources``).
* ``make fast-proof`` runs release 2.1's proofs on release 3.0's copy but
  not their failing variants, which were seen to fail on release 2.1's
  identical bus side.
* Every bench run is on the RTL and sees no timing. The 10.0 ns period is
  judged by the sign-off's timing, with paths through the SRAMs on their
  typical view. The sign-off's gate-level simulation of the synthesised and
  final netlists passed 22 of 24 runs in run 21 and missed in ``overrun``
  alone, at the same time and core cycle as on the RTL.
* The clock skew is above the 0.45 ns aim, though within the 0.7 ns limit.

Continuous integration
----------------------

``make test`` (run by ``.ci/run``) holds every release to the checks that fit
in CI. It took 32 minutes on a clean clone at commit ``3c4e61f``, with a
release run sharing the machine (run 23). The tests of the
metal-only and ECO stages' own checks left it with those stages.

.. list-table::
   :header-rows: 1

   * - release
     - targets
   * - frozen design
     - the model's checks and the generated cases, the sign-off command's
       lock, design, bench, coverage and mutant checks, synthesis and the
       flow through placement, equivalence of the synthesised and placed
       netlists with the RTL, the early sign-off on the placement, the
       floorplan and scan check and its bad input, the proofs of four
       surviving mutants
   * - 1.0 and 1.1
     - the updated kit's test, the tests of the ECO and spare checks on bad
       inputs (the checks that release 2.2's and 3.0's layouts use)
   * - 1.2
     - the released sources' digest, the lock, design and bench checks of
       the patched copy, the errata and power-up proofs
   * - 2.0
     - synthesis and placement, its floorplan check, the early sign-off on
       its placement, the tests of its own checks on bad inputs
   * - 2.1
     - its proofs, its bench checks on its own and on release 1.2's copy
   * - 2.2
     - the bench checks of its bench patch on release 2.1's copy, and the
       power-up check on its own copy, each of which must fail
   * - 2.3
     - synthesis and placement, its floorplan check, the early sign-off on
       its placement, release 2.2's bench checks and bus proofs with
       ``hresetn`` per flop, and the power-up check from random start values
   * - 3.0
     - synthesis and placement at 10.0 ns, its floorplan check, the early
       sign-off on its placement, the tests of its floorplan and IR share
       checks on bad inputs, the handover check
