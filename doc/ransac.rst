RANSAC unit
===========

The RANSAC unit fits the affine transform of a registered frame from its
matched keypoints. It draws three matches for each of 64 hypotheses, solves
each triple exactly in fixed point, counts the inliers of each solution with
two verify lanes and keeps the best. The unit is ``ransac``, with the sampler
``match_sampler``, the solver ``affine_solver``, two ``verify_lane`` instances
and the multiplier ``booth_multiplier``, of which the solver has one instance
and each lane four. The arithmetic it implements is given in the
specification, section RANSAC. This page describes how the unit schedules it.

Ports
-----

All ports are in the ``clk`` domain. The keypoint-table signals are those of
the microarchitecture, section Keypoint table and reference map.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock, asynchronous reset
   * - ``scan_en``
     - in
     - 1
     - test enable of the datapath clock gate
   * - ``ransac_start``
     - in
     - 1
     - pulse: start with the levels below
   * - ``ransac_keypoints``, ``ransac_matches``
     - in
     - 9 each
     - ``K`` and ``M``
   * - ``ransac_tolerance``, ``ransac_seed``
     - in
     - 8, 16
     - ``TOL`` and the LFSR seed
   * - ``matched_map``
     - in
     - 256
     - bit ``n`` set when entry ``n`` is matched, held through the run
   * - ``rv_read0``, ``rv_index0``, ``rv_read1``, ``rv_index1``
     - out
     - 1, 8, 1, 8
     - table reads on port 0 and port 1, straight from registers
   * - ``kt_port0_word0``, ``kt_port0_word1``, ``kt_port1_word0``,
       ``kt_port1_word1``
     - in
     - 32 each
     - capture registers of the two ports
   * - ``ransac_done``
     - out
     - 1
     - pulse: the result is final
   * - ``result_a`` to ``result_f``, ``result_inliers``
     - out
     - 24 each, 9
     - best transform and its count, held until the next start

``ransac_keypoints``, ``ransac_matches``, ``ransac_tolerance`` and
``ransac_seed`` are taken at ``ransac_start``. ``matched_map`` is read while
the unit runs and must not change until ``ransac_done``. The unit uses only
bits 31 and 18:0 of word 0 and bits 18:0 of word 1.

Schedule
--------

A run is 67 windows of ``W = max(ceil(K/2) + 4, 124)`` cycles, numbered
``n = 0`` to 66, with the last cut short. In window ``n`` the sampler draws
hypothesis ``n``, the solver solves hypothesis ``n - 1`` and the lanes verify
hypothesis ``n - 2``, each only where that hypothesis lies in 0 to 63. Every
unit therefore works one hypothesis apart from the next, and all of them
follow one window count. Cycles are counted from 0 at the start of each
window, and the first window starts in the cycle after ``ransac_start``.

.. list-table::
   :header-rows: 1

   * - window cycle
     - event
   * - 0
     - the sampler starts on hypothesis ``n``
   * - 1 to ``ceil(K/2)``
     - verify reads of hypothesis ``n - 2``: ``rv_index0 = 2i`` on port 0 and
       ``rv_index1 = 2i + 1`` on port 1 in cycle ``i + 1``, port 1 idle where
       ``2i + 1 >= K``
   * - 0, 1
     - the samples read at the end of window ``n - 1`` are in the capture
       registers and are held for the solver
   * - 2
     - the counts of hypothesis ``n - 3`` go to best select and the lane
       counters clear; hypothesis ``n - 2`` moves from the solver into the
       verify registers; the solver starts on hypothesis ``n - 1``
   * - ``W - 2``
     - samples 0 and 1 of hypothesis ``n`` are read on ports 0 and 1
   * - ``W - 1``
     - sample 2 of hypothesis ``n`` is read on port 0

The window floor of 124 cycles holds the solver, which is done 112 cycles
after its start in cycle 2, and the sampler, which takes at most 94 cycles and
must be done by cycle ``W - 3``, where the first sample read is issued. The ``+ 4`` holds the verify pipeline. The last entry of
hypothesis ``n - 2`` is counted at the end of cycle ``ceil(K/2) + 5``, which
is never later than cycle 1 of the next window, and it uses ``c`` and ``f``
in the final add up to cycle ``ceil(K/2) + 4``, before the verify registers
are loaded again.

The run ends in window 66 with the select of hypothesis 63. If
``ransac_start`` is high in cycle 0, ``ransac_done`` is high in cycle
``66 W + 4``. With ``M < 3`` the unit loads the identity with a count of 0 and
``ransac_done`` is high in cycle 1.

.. list-table::
   :header-rows: 1

   * - ``K``
     - cycles per hypothesis ``W``
     - ``ransac_start`` to ``ransac_done``
     - budget ``64 W + 400``
   * - 12
     - 124
     - 8,188
     - 8,336
   * - 256
     - 132
     - 8,716
     - 8,848

Best select starts from the identity (``a = e = 0x400000``) with a count of
0 at every ``ransac_start``. It takes a hypothesis only when the sum of the
two lane counts is strictly larger than the best count and the solver did not
flag the hypothesis as degenerate.

A clock gate (``clock_gate``) feeds every register of the unit but
``ransac_done`` and the run flag, enabled from ``ransac_start`` until
``ransac_done``. Its test enable is ``scan_en``. Registers on the gated clock
hold their values while it is stopped, so the result stays valid after the
run.

Sampler
-------

The sampler holds the 16-bit Galois LFSR, loaded at ``ransac_start`` with the
seed, or with 0xACE1 when the seed is 0. Each draw ``j`` of a hypothesis
takes these steps, one cycle each unless noted:

#. One LFSR step.
#. ``r_j = floor(s (M - j) / 2^16)`` by shift and add, one bit of ``M - j``
   a cycle from its MSB (9 cycles).
#. The rank ``s_j`` from ``r_j`` and the earlier ranks of the hypothesis, by
   the rule of the specification.
#. A scan of ``matched_map`` in 16-bit chunks, from chunk 0, subtracting
   each chunk's count of set bits from the rank until the rank falls inside
   a chunk (at most 16 cycles).
#. A scan of that chunk in nibbles, in the same way (at most 4 cycles), with
   the set bit of the remaining rank picked inside the nibble in the same
   cycle. The entry index is ``{chunk, nibble, bit}``.

A draw takes at most 31 cycles and a hypothesis at most 94 with its start
cycle. The ranks are at most ``M - 1``, so the scan always ends inside the
map when ``M`` equals the number of set bits of ``matched_map``.

Solver
------

The solver latches the eight 11-bit differences and the base point at its
start. It then runs a fixed program of 111 steps with its own multiplier
(24 by 11 bits, signed, with the final adder), a 35-bit accumulator and one
restoring divider. Each product is issued in one step, registered in the
next and accumulated in the one after.

.. list-table::
   :header-rows: 1

   * - steps
     - work
   * - 1 to 6
     - ``det = dx1 dy2 - dx2 dy1`` and ``na = du1 dy2 - du2 dy1``; ``det``
       is kept as sign and magnitude (below ``2^20``)
   * - 7 to 32
     - ``a = div(na, det)``
   * - 28 to 57
     - ``nb = dx1 du2 - dx2 du1``, then ``b = div(nb, det)``
   * - 53 to 82
     - ``nd = dv1 dy2 - dv2 dy1``, then ``d = div(nd, det)``
   * - 58 to 62
     - ``c = rnd(u0 2^22 - a x0 - b y0)``
   * - 78 to 107
     - ``ne = dx1 dv2 - dx2 dv1``, then ``e = div(ne, det)``
   * - 83 to 111
     - ``f = rnd(v0 2^22 - d x0 - e y0)``

A division starts from the numerator in the accumulator. Its load step
compares ``|n|`` with ``4 |det|``: a numerator at least that large would give
a quotient of ``2^24`` or more and is flagged. The remainder then starts at
``floor(|n| / 4)``, which is below ``|det|``, and 24 restoring steps shift in
the two low bits of ``|n|`` and 22 zeros, one quotient bit a step. The
quotient is truncated toward zero. The sign is applied in the step after the
last, which is also the load step of the next division, and a magnitude of
``2^23`` is allowed there only for a negative result. The rounding of ``c`` and ``f`` is built into the accumulator, which starts from
``u0 2^22 + 2^10`` (and ``v0 2^22 + 2^10``), so that bits 34:11 of its result
are the coefficient.

The hypothesis is degenerate when any of the four divisions is flagged. A zero
determinant is flagged by the first range check, so it needs no test of its
own. ``c`` and ``f`` are computed from the 24-bit ``a``, ``b``, ``d`` and
``e``, which keeps them within 4,091 pixels, inside Q13.11, so they have no
range check. A hypothesis whose exact ``c`` or ``f`` would leave the format
has an out-of-range linear coefficient and is degenerate already.

Booth multiplier
----------------

``booth_multiplier`` multiplies a signed multiplicand by a signed or unsigned
multiplier (``MULTIPLIER_SIGNED``) and gives the product modulo
``2^OUTPUT_WIDTH`` as a carry-save pair ``sum + carry``. With ``FINAL_ADDER``
set, a carry-propagate adder inside gives the product on ``sum`` and
``carry`` is zero. The multiplicand must be at least as wide as the
multiplier. The method follows the radix-4 recoding and partial-product rows
of "FPGA Realization of Single-Cycle, 32-Bit Booth Recoding Signed Multiplier
Enhanced by High-Speed Compressors", section II, and the carry-save trees of
"Advanced VLSI Design, Lecture 13: Arithmetic Implementation Strategies for
VLSI, Part IV", part Wallace tree. Their compressor circuits are not used.

Recoding
~~~~~~~~

The multiplier is extended to an even number of bits, by its sign or by a
zero (an unsigned multiplier gets one extra zero so that it stays positive),
with an implied zero below its LSB. Each digit ``i`` is taken from bits
``b(2i+1), b(2i), b(2i-1)``:

.. list-table::
   :header-rows: 1

   * - ``b(2i+1) b(2i) b(2i-1)``
     - digit
     - ``single``
     - ``double``
     - ``negative``
   * - 000, 111
     - 0
     - 0
     - 0
     - 0, 1
   * - 001, 010
     - +1
     - 1
     - 0
     - 0
   * - 011
     - +2
     - 0
     - 1
     - 0
   * - 100
     - -2
     - 0
     - 1
     - 1
   * - 101, 110
     - -1
     - 1
     - 0
     - 1

Partial products
~~~~~~~~~~~~~~~~

Row ``i`` is ``single A + double 2A``, one bit wider than the multiplicand
``A``, XORed with ``negative``. A negative row is thus the ones' complement,
and its missing one is placed in the two free bits that the next row leaves
below itself at bit ``2i``. The last row's one goes into the constant row.
Each row's sign bit is inverted, which makes the row positive at the cost of
``2^(m + 2i)`` for a multiplicand of ``m`` bits. All those costs are paid back
by one constant row, ``-sum 2^(m + 2i)`` modulo ``2^OUTPUT_WIDTH``, so no row
carries sign extension.

Compressor tree
~~~~~~~~~~~~~~~

The digit rows and the constant row are reduced in levels. Each level takes
groups of four rows through 4:2 compressors (two 3:2 adders per column, the
carry of the first passed to the next column), a 3:2 adder where three rows
are left, and passes one or two rows on. The levels end at two rows.

.. list-table::
   :header-rows: 1

   * - use
     - multiplicand by multiplier
     - digits
     - rows
     - levels
     - output
   * - lanes, ``a x`` and ``d x``
     - 24 by 10, unsigned
     - 6
     - 7
     - 2
     - 36-bit pair
   * - lanes, ``b y`` and ``e y``
     - 24 by 9, unsigned
     - 5
     - 6
     - 2
     - 36-bit pair
   * - solver
     - 24 by 11, signed
     - 6
     - 7
     - 2
     - 35 bits, final adder

Verify pipeline
---------------

Each lane counts one entry a cycle. Lane 0 takes the even entries from port 0
and lane 1 the odd ones from port 1. The path from the address register to
the inlier counter has seven registers, so a count is taken six clocks after
its read, one inside the limit of seven cycles.

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - work
   * - address
     - ``rv_index0``, ``rv_index1`` and the lane's issue flag
     - entry index
   * - SRAM
     - the macro's input register
     - read; data after the falling edge
   * - capture
     - ``kt_port0_word0`` to ``kt_port1_word1``
     - capture at the macro pins
   * - transport
     - frame and map positions, matched bit
     - carries the entry from the edge channel to the lane
   * - Booth
     - one 36-bit carry-save pair for each axis
     - recoding, partial products and compression of ``a x``, ``b y``,
       ``d x`` and ``e y``, then a 4:2 compressor joining the two pairs of
       each axis
   * - final add
     - ``predicted_x``, ``predicted_y`` (25 bits)
     - a 3:2 adder with the row ``{c, 1, 10'b0}``, then a 36-bit adder; bits
       35:11 are ``floor((a x + b y + 2^10) / 2^11) + c`` and its ``y``
       counterpart
   * - compare and count
     - ``inliers`` (8 bits)
     - ``(u - TOL) 2^11 <= px <= (u + TOL) 2^11``, the same for ``y``, and
       the matched bit, then the count

The row ``{c, 1, 10'b0}`` carries the translation and the rounding half in
one row, because ``c`` (in units of ``2^-11``) has no bits below bit 11 of the
sum. The lane carries an issue flag through every stage, and only a flagged
entry is counted. An assertion in ``verify_lane`` holds the latency: the
counter takes an entry exactly when a flag stood in the address register six
clocks before. Two more in ``ransac`` check that the solver is done when its
result is taken and the sampler when its first sample is read. The coefficients of the hypothesis in flight sit
in the verify registers of ``ransac``, which are loaded in window cycle 2.

Verification
------------

Each module has a testbench in ``tb/unit`` that prints ``BENCH PASS`` when it
passes. The benches check against the specification's formulas written in
the bench. The ``ransac`` bench runs the unit with the keypoint table and its
SRAM models, and with ``+cases``, run from the project's root, it also runs
the frames of the generated test cases ``draws``, ``degenerate``, ``short``
and ``workload`` and compares them with the results that the cases give.

.. list-table::
   :header-rows: 1

   * - bench
     - checks
     - result
   * - ``booth_multiplier_tb``
     - every input pair of five small configurations (6 by 6 signed and
       unsigned, 7 by 5, 8 by 3, 4 by 1), extremes and 200,000 random pairs
       at the three widths of the design
     - 818,608 products exact
   * - ``affine_solver_tb``
     - collinear triples, the triple that gives ``b = -8.0``, the triple
       (100,100), (101,100), (300,101) to (110,105), (112,105), (320,300),
       which gives ``a = 2.0`` exactly and is degenerate, ``a = -2.0``, which
       fits, and 3,500 random and fitted triples
     - about 3,500 triples, 1,400 of them in range, all six coefficients
       and the flag exact, 112 cycles each
   * - ``match_sampler_tb``
     - 46 maps (``M`` = 3 with entry 0, 3 at the far end, 4, 12 of 12, 24,
       256, and random), 64 hypotheses each
     - 2,944 draws exact, at most 94 cycles
   * - ``verify_lane_tb``
     - every prediction against the formula, counts at the tolerance edge,
       extreme coefficients, reads with gaps
     - 306 hypotheses, about 20,000 predictions exact
   * - ``ransac_tb``
     - ``K`` = 12 all matched, full tables, ``M`` = 3 of 256 with entry 0,
       ``M`` = 4, odd ``K``, collinear and overflowing triples, ``M`` of 2
       and 0, ``scan_en`` high, a reset in mid-run; cycle counts against the
       budget, no table read and no datapath clock edge outside a run
     - 11 runs exact, and the 11 case frames with ``+cases``
