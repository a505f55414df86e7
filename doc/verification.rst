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
