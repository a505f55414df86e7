Genoa-LRE specification
=======================

Genoa-LRE registers each frame of the retinal OCT scanner's ophthalmoscope
to a stored reference map of vessel landmarks, and sends the affine fit to the
scan controller, which offsets the next B-scan. It is one flat block of the
scanner SoC on sky130hd, with a core clock of 80 MHz, or 100 MHz in release
3.0.

A frame of 1,024 x 512 8-bit pixels arrives on the pixel clock. A Hessian
filter and a bifurcation detector find up to 256 keypoints while the frame
streams in, each with a 32-bit binary descriptor. At the end of the frame the
matcher finds, for every keypoint, the nearest reference-map entry by Hamming
distance inside a position window. RANSAC then draws 64 hypotheses of three
matches each, solves each for an affine transform in fixed point, counts its
inliers, and the best transform is sent with its inlier count.

Every width, rounding rule, division and the random draw are fixed here, so
that the reference model (``model/genoa_model.py``) and the RTL agree bit for
bit. The ports, registers and the outcome of every conflict are given in the
interface description, :doc:`interface`.

Frame input
-----------

Pixels arrive on ``pix_clk`` with ``pix_valid``. ``pix_sof`` marks the first
pixel of a frame, ``pix_eol`` the last pixel of each line and ``pix_eof`` the
last pixel of the frame, which also carries ``pix_eol``. Positions count from
the first pixel, ``x`` from 0 to 1,023 along a line and ``y`` from 0 down the
frame. A frame has at most 512 lines.

A frame is bad, and is skipped whole, when a line has other than 1,024 pixels,
when it has more than 512 lines, or when a new ``pix_sof`` or a reset of the
pixel domain cuts it short. Pixels outside a frame are ignored. A frame of
fewer than 512 lines is processed over the lines received.

A frame is accepted at its ``pix_sof`` only if ``CONTROL.enable`` and
``CONTROL.map_ready`` are both 1 at that moment; otherwise it is ignored and
produces no result.

Hessian filter
--------------

For pixel values ``p(x, y)`` the filter forms, with the binomial weights
``w = (1, 4, 6, 4, 1)`` for offsets -2 to 2:

.. code-block:: none

   Dxx(x,y) = sum over j of w[j] * (p(x-2,y+j) - 2 p(x,y+j) + p(x+2,y+j))
   Dyy(x,y) = sum over i of w[i] * (p(x+i,y-2) - 2 p(x+i,y) + p(x+i,y+2))
   Dxy(x,y) = 2 * sum over i, j in {-2,-1,1,2} of sgn(i) sgn(j) p(x+i,y+j)

``Dxx`` and ``Dyy`` lie in [-8160, 8160] and need 14 bits, ``Dxy`` lies in
[-4080, 4080]. From them:

.. code-block:: none

   det = Dxx * Dyy - Dxy * Dxy              (28 bits signed)
   tr  = Dxx + Dyy                          (15 bits signed)
   r   = det - floor(tr * tr / 16)          (29 bits signed)
   v   = 0                   if tr <= 0 or r <= 0
       = min(255, floor(r / 1024))  otherwise

``v`` is the vesselness, 8 bits unsigned. A dark vessel junction on the
brighter fundus gives two positive curvatures, so a positive trace and a
positive ``r``. ``v`` is defined for 2 <= x <= 1021 and for rows with two rows
on each side. Windows that reach past the frame are never used, because the
keypoint border below keeps every used window inside it.

Bifurcation detector
--------------------

A keypoint stands at ``(x, y)`` when all of these hold, with ``T`` the
frame's ``VESSEL_THRESHOLD`` and ``L`` the number of lines received:

* 16 <= x <= 1007 and 16 <= y <= min(495, L - 4);
* ``v(x, y) > T``;
* ``v(x, y)`` is greater than ``v`` at the four neighbours that come earlier
  in raster order, ``(x-1, y-1)``, ``(x, y-1)``, ``(x+1, y-1)`` and
  ``(x-1, y)``, and at least equal to ``v`` at the four later ones.

The rule on ties keeps one keypoint on a flat top. The 16-pixel border covers
the 5 x 5 and 3 x 3 supports and the descriptor, and it keeps the next frame
from writing the keypoint table before the current frame's registration has
finished (see `Frame sequence`_).

Keypoints are numbered in raster order from 0. At most 256 are kept, and any
after the 256th are dropped. ``K`` is the number kept.

The descriptor is 32 comparisons in the three rows around the keypoint. With
``c(dx, dy) = p(x + dx, y + dy)`` and ``[a > b]`` equal to 1 when ``a > b``:

.. list-table::
   :header-rows: 1

   * - bits
     - value, for k counting from 0 within the group
   * - 10:0
     - ``[c(k-5, 0) > c(k-5, -1)]``, k = 0 to 10
   * - 21:11
     - ``[c(k-5, 0) > c(k-5, 1)]``, k = 0 to 10
   * - 31:22
     - ``[c(k-5, 0) > c(k-4, 0)]``, k = 0 to 9

Keypoint table
--------------

The table has 256 entries of two 32-bit words, in two 256 x 32 SRAMs. The
detector writes entry ``n`` for keypoint ``n``. The matcher later overwrites
word 0 with the match.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0, after detection
     - 31:0
     - descriptor
   * - 0, after matching
     - 31
     - matched
   * -
     - 30:25
     - Hamming distance of the match
   * -
     - 18:10
     - map ``y``
   * -
     - 9:0
     - map ``x``
   * - 1
     - 26:19
     - vesselness ``v`` at the keypoint
   * -
     - 18:10
     - frame ``y``
   * -
     - 9:0
     - frame ``x``

Bits not listed are 0. An unmatched entry's word 0 is all zeros.

Reference map
-------------

The map has 512 entries of two words in two 512 x 32 SRAMs, written over the
bus. Word 0 is the descriptor. Word 1 holds ``x`` in bits 9:0, ``y`` in bits
18:10 and a valid bit in bit 31. Entries whose valid bit is 0 are never
matched. Map words read back as written, in all 32 bits, and matching uses
only the fields listed here.

Matcher
-------

For keypoint ``n`` with descriptor ``q``, position ``(qx, qy)``, and the
frame's ``WIN_X``, ``WIN_Y`` and ``MAX_DISTANCE``, map entries are taken in
order from 0 to 511. Entry ``m`` is a candidate when it is valid,
``|mx - qx| <= WIN_X`` and ``|my - qy| <= WIN_Y``. Its distance is the number
of ones in ``q XOR descriptor(m)``. The first candidate with the smallest
distance is kept. The keypoint is matched when it has a candidate and that
distance is at most ``MAX_DISTANCE``. ``M`` is the number of matched
keypoints.

The matcher has ``LANES`` lanes, each holding one keypoint as the map streams
past at one entry a cycle, so matching takes ``ceil(K / LANES)`` passes of 512
cycles.

RANSAC
------

RANSAC runs 64 hypotheses when ``M >= 3``. Otherwise, and whenever no
hypothesis is valid, the identity transform is sent with an inlier count of 0.

Draws
~~~~~

A 16-bit Galois LFSR with the mask 0xB400 (x^16 + x^14 + x^13 + x^11 + 1)
gives the draws. It is loaded with the frame's ``RANSAC_SEED`` when RANSAC
starts, or with 0xACE1 when that is 0. One step is:

.. code-block:: none

   bit = s & 1;  s = s >> 1;  if bit: s = s ^ 0xB400

Hypotheses are drawn in order, 0 to 63, three draws each. Draw ``j`` (0, 1, 2)
steps the LFSR once and takes ``r_j = floor(s * (M - j) / 65536)``, a rank
below ``M - j``. The ranks become three different ranks below ``M``:

.. code-block:: none

   s0 = r0
   s1 = r1 + (1 if r1 >= s0 else 0)
   lo = min(s0, s1);  hi = max(s0, s1)
   t  = r2;  if t >= lo: t = t + 1;  if t >= hi: t = t + 1;  s2 = t

Sample ``j`` of the hypothesis is the keypoint holding the ``s_j``-th matched
entry (counting from 0) in index order. The draws are uniform over the
matched entries and never repeat within a hypothesis, whatever lies between
them.

Solver
~~~~~~

Sample ``j`` gives frame point ``(x_j, y_j)`` and map point ``(u_j, v_j)``.
Coefficients are signed 24-bit fixed point: ``a``, ``b``, ``d`` and ``e`` in
Q2.22, ``c`` and ``f`` in Q13.11. The fit is ``u = a x + b y + c`` and
``v = d x + e y + f``.

.. code-block:: none

   dx1 = x1 - x0   dy1 = y1 - y0   dx2 = x2 - x0   dy2 = y2 - y0
   du1 = u1 - u0   du2 = u2 - u0   dv1 = v1 - v0   dv2 = v2 - v0
   det = dx1 dy2 - dx2 dy1
   na  = du1 dy2 - du2 dy1         nb = dx1 du2 - dx2 du1
   nd  = dv1 dy2 - dv2 dy1         ne = dx1 dv2 - dx2 dv1
   a = div(na, det)   b = div(nb, det)   d = div(nd, det)   e = div(ne, det)
   c = rnd(u0 * 2^22 - a x0 - b y0)
   f = rnd(v0 * 2^22 - d x0 - e y0)

``div(n, q) = sgn(n) sgn(q) floor(|n| * 2^22 / |q|)`` truncates toward zero,
and ``rnd(z) = floor((z + 2^10) / 2^11)`` rounds half up from units of 2^-22
to units of 2^-11. The RTL divides by restoring division on the magnitudes,
one quotient bit a cycle.

A hypothesis is degenerate when ``det = 0`` or any coefficient lies outside
[-2^23, 2^23 - 1] in its own units (``a``, ``b``, ``d``, ``e`` outside
[-2, 2), ``c``, ``f`` outside [-4096, 4096) pixels). A degenerate hypothesis
is counted but never selected.

Verify
~~~~~~

Every entry ``i`` below ``K`` is tested. With its frame point ``(x, y)`` and
map point ``(u, v)``:

.. code-block:: none

   px = floor((a x + b y + 2^10) / 2^11) + c
   py = floor((d x + e y + 2^10) / 2^11) + f
   inlier = matched and |px - u 2^11| <= TOL 2^11 and |py - v 2^11| <= TOL 2^11

``TOL`` is the frame's ``INLIER_TOLERANCE`` in pixels. The count is the
number of inliers, from 0 to 256.

Best select starts from the identity (``a = e = 0x400000``, the rest 0) with
a count of 0, and takes a valid hypothesis only when its count is strictly
larger, so the earlier of two equal counts wins.

Result
------

The result is the six coefficients and the count, sent on the transform port
(``xf_a`` to ``xf_f``, ``xf_inliers``) with ``xf_valid``. A frame that is
ignored, bad or overrun gives no result.

Frame sequence
--------------

Thresholds are copied into a detection bank at each accepted start of frame.
At the end of a frame that goes on to registration, the bank is copied to a
registration bank, which matching and RANSAC use. A frame's result therefore
depends only on the values at its own start of frame, however long the
blanking between frames.

At the end of a good frame the detector's pipeline drains, then matching
starts, then RANSAC, then the result is sent. The frame is registered from the
end of the detector's pipeline to the result. While one frame is registered,
the next is detected.

A frame is overrun, and is skipped whole with no result, when a keypoint of
it is found or it ends while the previous frame is still being registered.
At the rated clocks neither happens with frames of 32 lines or more. The next
frame's first keypoint comes at least 16 lines x 1,024 pixels x 2 core cycles
= 32,768 core cycles after its start, and registration of 256 keypoints at 8
lanes ends within 16,384 + 10,000 = 26,384 cycles. A shorter frame that ends
during registration is overrun by the second rule.

Latency
~~~~~~~

The time from the frame's last pixel at the core to ``xf_valid``, less the
matching time ``ceil(K / LANES) x 512``, is at most 10,000 core cycles. The
budget at K = 256:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - pixel crossing and detector pipeline drain
     - 64
   * - first queries loaded, last write-back
     - 2 x LANES
   * - matched-entry counts, draws and reads of hypotheses 0 and 1
     - 200
   * - solve of hypothesis 0
     - 120
   * - 64 verify windows of max(ceil(K / 2) + 4, 124) cycles
     - 8,448
   * - verify drain and best select
     - 16
   * - output register
     - 2
   * - total
     - about 8,900

During verify window ``h`` the two verify lanes count hypothesis ``h``, the
solver solves hypothesis ``h + 1`` and the sampler draws hypothesis ``h + 2``
and reads its three samples in the last free port cycles of the window. The
samples of hypotheses 0 and 1 are read, and hypothesis 0 solved, before the
first window. The solver takes at most 120 cycles and the three draws at most
100, both inside the 124-cycle floor of the window.

The verify path, from the keypoint SRAM address register to the inlier
counter, takes at most 7 cycles: address, read data captured at the SRAM
pins, transport, Booth recoding and compression, final add, compare and count.
An assertion in the RTL holds it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - domain
   * - ``clk``
     - 80 MHz, 100 MHz in release 3.0
     - core: line buffers, detector, matcher, RANSAC, transform port,
       core registers
   * - ``pix_clk``
     - 40 MHz
     - write side of the pixel FIFO
   * - ``hclk``
     - 50 MHz
     - AHB slave and bus-side registers

The clocks are mutually asynchronous. Crossings use two-flop synchronisers,
Gray-coded pointers and counters, and four-phase request and acknowledge
handshakes.

Each domain has its own active-low reset, asserted asynchronously. ``rst_n``
and ``pix_rst_n`` are released through a two-flop reset synchroniser in their
own domain. ``hresetn`` is used as it comes, because the AHB system releases
it on ``hclk``. With ``test_mode`` at 1 each synchronised reset is taken from
its pin instead, so that scan shift through the synchroniser never clears a
domain. What a reset of each domain alone does is given in :doc:`interface`.

Clock gates switch off the detector datapath outside frames, and the matcher
lanes and the RANSAC datapath outside registration. Their test enable is
``scan_en``.

Implementation
--------------

.. list-table::
   :header-rows: 1

   * - unit
     - modules
   * - pixel input
     - ``pixel_fifo``, ``reset_sync``, ``sync_2ff``
   * - line buffers
     - ``line_buffers``, ``sram_1024x8``
   * - Hessian filter
     - ``hessian``
   * - bifurcation detector
     - ``detector``
   * - frame control
     - ``frame_control``
   * - keypoint table
     - ``keypoint_table``, ``sram_256x32``
   * - reference map
     - ``reference_map``, ``sram_512x32``
   * - matcher
     - ``matcher``, ``match_lane``
   * - RANSAC
     - ``ransac``, ``match_sampler``, ``affine_solver``, ``verify_lane``,
       ``booth_multiplier``
   * - bus
     - ``ahb_slave``, ``register_file``, ``core_registers``
   * - output
     - ``transform_port``
   * - wrappers
     - ``clock_gate``, ``reset_sync``, ``sync_2ff``, SRAM wrappers

Floorplan
---------

The die is a 3:2 rectangle, wider east to west, sized for 46% utilisation
(standard cells, taps and macros over the core area). The outline is fixed at
RTL freeze from the placed area of that netlist.

The RTL is frozen at commit ``d405a64`` (tree ``1bce6b7`` of ``rtl/``). The
floorplan stage sizes the core from its synthesised netlist: 419,510 um2 of
standard cells (the synthesised area times 1.40 for scan flops, buffers and
resizing), 2,170,141 um2 of macros and the taps' share of the rows, over
46%, gives a core of 2,944.00 x 1,955.68 um and, with a margin of 10.12 um
east and west and 10.88 um north and south, a die of 2,964.24 x
1,977.44 um (5,861,607 um2, aspect 1.4990; run 09). Placed, the cells, taps
and macros fill 46.02% of the core; routed, 46.41%. A later RTL change
needs a reason from a report, a review or a failing test. Every layout
since run 07 is built from this RTL. Neither the late kit update's ECO nor
the spare stage changed it, and releases 1.2, 2.1 and 3.0 take their RTL
as patches that make applies to a copy under build/, so ``rtl/`` stays as
frozen.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (mm2)
   * - sky130_sram_1kbyte_1rw1r_8x1024_8 (line buffers)
     - 455.3 x 446.5
     - 6
     - 1.220
   * - sky130_sram_1kbyte_1rw1r_32x256_8 (keypoint table)
     - 479.8 x 397.5
     - 2
     - 0.381
   * - sky130_sram_2kbyte_1rw1r_32x512_8 (reference map)
     - 683.1 x 416.5
     - 2
     - 0.569

With about 0.5 mm2 of standard cells the core is (2.17 + 0.5) / 0.46, about
5.8 mm2, or 2,950 x 1,970 um. The macros stand in two rows of five, one along
the north edge and one along the south edge, in data-flow order from west to
east: three line buffers, one keypoint SRAM and one reference-map SRAM. A row
is 2,529 um of macros, two 40 um end channels and four 60 um channels between
macros, 2,849 um in all, which fits the core width. Between the rows lies the
logic band, about 1,970 - 2 x (446.5 + 80) = 917 um tall: pixel FIFO and front
end in the west, keypoint writer, verify lanes and solver in the middle, the
matcher lanes between the two reference-map SRAMs in the east, the transform
port at the east edge and the bus slave at the north middle.

Port 1 of each SRAM (read only, ``dout1`` on the north side at R0) faces the
band, so the south row stands at R0 and the north row is mirrored. Port 0
(``din0``, ``dout0``, ``wmask0`` on the south side at R0) then faces the core
edge, where an 80 um edge channel holds the capture registers of that bus
right at the pins, which drive at most 27.6 fF. Macros block met1 to met4, so
signals route only through the channels. Signals use li1 to met4; the power
grid uses met4 and met5, with met5 straps across every macro joined to its
met4 supply pins, and the supply enters at the west and east ends of the met5
straps.

Clock tree
----------

The clock pin is at the south-west corner. The farthest sinks are about
4.8 mm of wire away. A tree of clkbuf_16 stages over that distance comes to
about 4.4 ns at the slow corner, so the trunk and upper levels are built from
clkinv_16 pairs on double-width, double-spaced wires. The trunk runs from the
pin along the west channel to the band, then east along the band's centre
line as a spine. Ribs run north and south into the channels beside each
macro, with at most four branching levels above leaf clusters of 20 to 30
flops, and the clock gates are fed from the ribs. The western and middle ribs
are delayed by added inverter pairs or wire so that every leaf arrives within
0.7 ns of the farthest one: a spine that left near sinks early would spread
about 2.2 ns over 4.8 mm, or about 1.7 ns of skew.

Insertion delay is at most 4.0 ns at the slow corner and skew is within
0.7 ns over flops and the 20 SRAM clock pins together. The frozen design aims
at 3.7 ns, because the late kit update's 10% more capacitance on met1 to met3
adds about 0.15 ns. SRAMs clocked early help their read paths, and skew spent
that way stays within the 0.7 ns.

Margins for the late kit update
-------------------------------

The frozen design is built on the kit as installed. To leave room for the
update's ECO, local cell density stays below about 70% around the verify
lanes and the matcher, and the frozen design closes with about 0.3 ns of
setup slack at the slow corner on the long verify and broadcast nets.

Late kit update
---------------

The late kit update bans a set of standard cells and raises the capacitance
of met1, met2 and met3 wires by 10%. ``scripts/kit_update.py`` writes the
updated kit from the installed one into ``build/kit``, and nothing of it is
committed. The ECO that follows must leave no banned instance, keep every
macro and pin in place and meet every target at the new capacitance.

Banned cells
~~~~~~~~~~~~

The banned cells are generated from the Liberty by this rule:

* every cell of a ``dlygate`` or ``dlymetal`` family (delay cells)
* every cell of the ``a2bb2oi`` and ``o2bb2ai`` families
* the smallest drive of every family whose cells are buffers or inverters

A family is the cell name without its drive suffix, so ``clkinvlp_2`` is
drive 2 of ``clkinvlp``. A cell is a buffer or an inverter when it has one
data input and one output whose function is that input or its complement. An
enable pin named in ``three_state`` is not a data input, and a level shifter
is judged on its ``level_shifter_data_pin``. Clock, clock-delay, low-power,
level-shifting, probe and tri-state buffers and inverters are therefore
included. Isolation cells are not, because their output also depends on the
sleep input.

On sky130_fd_sc_hd the rule gives the 33 cells below (names without the
``sky130_fd_sc_hd__`` prefix), the same at the ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95 corners. The update script stops when its list differs from this
table, or when one of the families ``dlygate``, ``dlymetal``, ``a2bb2oi``,
``o2bb2ai``, ``buf``, ``inv``, ``clkbuf`` or ``clkinv`` has no cell in the
kit.

.. list-table::
   :header-rows: 1

   * - cell
     - family
     - reason
   * - ``dlygate4sd1_1``
     - ``dlygate4sd1``
     - delay cell
   * - ``dlygate4sd2_1``
     - ``dlygate4sd2``
     - delay cell
   * - ``dlygate4sd3_1``
     - ``dlygate4sd3``
     - delay cell
   * - ``dlymetal6s2s_1``
     - ``dlymetal6s2s``
     - delay cell
   * - ``dlymetal6s4s_1``
     - ``dlymetal6s4s``
     - delay cell
   * - ``dlymetal6s6s_1``
     - ``dlymetal6s6s``
     - delay cell
   * - ``a2bb2oi_1``
     - ``a2bb2oi``
     - banned family
   * - ``a2bb2oi_2``
     - ``a2bb2oi``
     - banned family
   * - ``a2bb2oi_4``
     - ``a2bb2oi``
     - banned family
   * - ``o2bb2ai_1``
     - ``o2bb2ai``
     - banned family
   * - ``o2bb2ai_2``
     - ``o2bb2ai``
     - banned family
   * - ``o2bb2ai_4``
     - ``o2bb2ai``
     - banned family
   * - ``buf_1``
     - ``buf``
     - smallest buffer
   * - ``bufbuf_8``
     - ``bufbuf``
     - smallest buffer
   * - ``clkbuf_1``
     - ``clkbuf``
     - smallest buffer
   * - ``clkdlybuf4s15_1``
     - ``clkdlybuf4s15``
     - smallest buffer
   * - ``clkdlybuf4s18_1``
     - ``clkdlybuf4s18``
     - smallest buffer
   * - ``clkdlybuf4s25_1``
     - ``clkdlybuf4s25``
     - smallest buffer
   * - ``clkdlybuf4s50_1``
     - ``clkdlybuf4s50``
     - smallest buffer
   * - ``ebufn_1``
     - ``ebufn``
     - smallest buffer
   * - ``lpflow_clkbufkapwr_1``
     - ``lpflow_clkbufkapwr``
     - smallest buffer
   * - ``lpflow_lsbuf_lh_hl_isowell_tap_1``
     - ``lpflow_lsbuf_lh_hl_isowell_tap``
     - smallest buffer
   * - ``lpflow_lsbuf_lh_isowell_4``
     - ``lpflow_lsbuf_lh_isowell``
     - smallest buffer
   * - ``lpflow_lsbuf_lh_isowell_tap_1``
     - ``lpflow_lsbuf_lh_isowell_tap``
     - smallest buffer
   * - ``probe_p_8``
     - ``probe_p``
     - smallest buffer
   * - ``probec_p_8``
     - ``probec_p``
     - smallest buffer
   * - ``bufinv_8``
     - ``bufinv``
     - smallest inverter
   * - ``clkinv_1``
     - ``clkinv``
     - smallest inverter
   * - ``clkinvlp_2``
     - ``clkinvlp``
     - smallest inverter
   * - ``einvn_0``
     - ``einvn``
     - smallest inverter
   * - ``einvp_1``
     - ``einvp``
     - smallest inverter
   * - ``inv_1``
     - ``inv``
     - smallest inverter
   * - ``lpflow_clkinvkapwr_1``
     - ``lpflow_clkinvkapwr``
     - smallest inverter

The banned cells stay in the updated Liberty of all three corners, marked
``dont_use : true``, and the rest of each file is unchanged. The frozen
netlist and layout contain banned instances, and without the cells their
arcs would go untimed and equivalence and gate-level simulation could not
read those netlists. The ban on the ECO's layout is held by the
banned-instance check instead.

Wire capacitance
~~~~~~~~~~~~~~~~

The extraction rules of the max, nom and min corners are scaled by 1.1 in
every coupling and fringe capacitance of a met1, met2 or met3 wire, in the
OVER, UNDER, DIAGUNDER and OVER-UNDER tables. The rules number the routing
layers from li1, so these are their Metal 2, 3 and 4. Resistances and vias
are unchanged, as is the capacitance of li1, met4 and met5 wires to the
scaled layers. The layer values that the router uses for estimates
(``set_layer_rc``) are scaled by 1.1 for met1 to met3 in the same way.

ECO checks
~~~~~~~~~~

``scripts/eco_check.py`` reads the COMPONENTS and PINS sections of DEF files
and fails on any entry that it cannot parse or on a count that differs from
the section header.

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - ``banned``
     - any instance has a banned cell as its master (the run 09 layout has
       5,574 such instances)
   * - ``macros``
     - an SRAM macro of the start DEF is missing, moved, turned, of another
       master or not FIXED or FIRM in either DEF, or a pin differs in
       layer, shape or placement
   * - ``changes``
     - a DEF cannot be parsed

``changes`` writes one CSV row for each instance whose cell changed and for
each instance added or removed, with the reasons below. Fill, tap and decap
cells are counted in the summary at the end of the file and not listed.

.. list-table::
   :header-rows: 1

   * - reason
     - instance
   * - banned cell, next drive
     - a banned cell replaced in place by an allowed cell of its family
   * - banned cell, replaced
     - a banned cell replaced in place by a cell of another family
   * - banned cell, removed
     - a banned instance deleted
   * - banned cell, replacement
     - added as ``eco_replace_<original>_<n>`` in place of a banned instance
   * - resized to a banned cell
     - any cell changed into a banned one
   * - resized by repair
     - any other change of cell
   * - removed by repair
     - any other instance deleted
   * - added by hold repair
     - added with the prefix ``hold``
   * - added by setup repair
     - added with the prefix ``rebuffer``, ``split``, ``clone`` or
       ``gate_clone``
   * - added by repair
     - added with the prefix ``wire``, ``max_length``, ``max_cap``,
       ``max_fanout``, ``fanout``, ``load_slew``, ``remap``, ``place``,
       ``input``, ``output`` or ``port_buffer_``
   * - added by clock tree repair
     - added with the prefix ``clkbuf``, ``clkload`` or ``clock_``
   * - added by antenna repair
     - added with the prefix ``ANTENNA``
   * - added
     - added with any other name, counted by prefix in the summary

A prefix other than ``eco_replace_`` and ``port_buffer_`` counts only when a
digit or an underscore follows it.

Spare cells
-----------

Release 1.1 is release 1.0 with spare cells added in free sites, so that a
later functional fix can be made in metal alone. Nothing else changes: every
release 1.0 cell keeps its place and orientation, the macros, pins and
outline stay, and the spares drive nothing that any output reads. The
updated kit is the kit from release 1.0 on, so no spare is a banned cell.

Groups
~~~~~~

A group holds the cells below (names without the ``sky130_fd_sc_hd__``
prefix, as listed in ``eco/spares/mix.txt``). Every cell is of a drive that
a fix can use as it stands, without resizing.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use in a fix
   * - ``inv_2``, ``inv_4``
     - 1 each
     - inversions, and the small and medium driver for a new net
   * - ``buf_4``
     - 1
     - a buffer for a longer patch net, or a few tens of ps of hold
   * - ``nand2_2``, ``nor2_2``, ``and2_2``, ``or2_2``
     - 1 each
     - two-input gating and decode
   * - ``xor2_2``
     - 1
     - parity, compare and count logic
   * - ``mux2_2``
     - 1
     - a select or a hold-the-value path in front of a register
   * - ``a21oi_2``, ``o21ai_2``, ``a22oi_2``
     - 1 each
     - and-or and or-and terms, which cover most next-state equations of
       one or two bits
   * - ``clkdlybuf4s50_2``
     - 1
     - hold pad, 0.328 ns at ff, enough for a hold miss of 0.12 to 0.22 ns
   * - ``diode_2``
     - 2
     - antenna repair of a patch net, which a metal-only change cannot do
       with a new diode
   * - ``sdfrtp_1``
     - 2
     - a register with reset, which joins the scan chain of its clock
       domain by metal

Each group also has two ``conb_1`` tie cells: ``spare_g<NNN>_tie`` for the
logic cells and diodes, and ``spare_g<NNN>_flop_tie`` for the flop pair. The
tie cells are padded by one site on each side, as in the flow, because
``conb_1`` beside some cells breaks npc.2. Every spare input is tied low
except the flops' ``RESET_B``, which is tied high so that the reset is held
inactive, and the flops' ``CLK``. Outputs are left unconnected. Spares are
named ``spare_g<NNN>_<cell>_<k>``, with the group number from 000 and k
counting the cells of one master in a group, and are dont_touch.

The 17 spares of a group take 180.2 um2, and with the two tie cells
187.7 um2.

Placement
~~~~~~~~~

Every logic cell must lie within 150 um of a group's logic cells, measured
from the cell's centre to the centre of the bounding box of the group's
cells other than its flops. The plan (``scripts/spare_plan.py``) works to a
reach of 135 um and leaves 15 um for the spread of a group's cells and the
legaliser's moves:

* The band between the macro rows (2,944 x 878 um) gets staggered rows of
  groups. With rows ``p_y`` apart and groups ``p_x`` apart in a row, a point
  between two rows lies at most ``(p_x^2 / 4 + p_y^2) / (2 p_y)`` from a
  group, which must not exceed 135 um. The row count that needs the fewest
  groups is four rows 219.5 um apart, of 14 and 15 groups 210 um apart,
  which gives 58 groups.
* Each edge channel gets a row of groups along its centre line, 12 in
  each.
* Each channel between or beside the macros of a row gets one group at its
  centre, 6 in each row.
* The densest 100 um window of the matcher, of each verify lane and of the
  solver gets a group of its own, 4 in all, because most fixes fall there.
* Cells that all these leave beyond 135 um get a group at the centre of
  the uncovered cells around them. On the release 1.0 layout these are 22
  groups in the pockets beside the keypoint and reference-map macros, which
  stand 30 to 50 um farther from the band than the line buffers, and at the
  ends of the channels.

That gives 120 groups on release 1.0, with 2,040 spares and 240 tie cells
(22,522 um2, 0.39 point of utilisation at the fixed die). The plan reads
the layout itself, so the count follows the layout it is run on.

The groups' logic cells are placed as a block of four rows at the planned
point, and the legaliser moves them into free sites with every release 1.0
cell locked, macros firm and pins locked. It fails if a locked cell moves.

Spare flops and the clock
~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop hangs on a leaf net of the core clock (``clk``) that the clock
reaches through buffers alone, so that a fix that uses it gets the free-running
clock and touches no clock wire. Most of the core's flops sit behind clock
gates, and only 170 leaf nets are free-running. Their nearest sink lies a
median 470 um and up to 1.5 mm from a group, and none reaches the edge
channels, which hold only the SRAMs' port-0 buffers. Stubs that long on the
tree broke hold by 0.15 ns on one leaf and added about 100 mm of clock wire.
The flop pair of each group is therefore placed beside a sink of the
free-running leaf nearest to the group's planned point, one pair to a leaf,
with the groups farthest from a leaf choosing first, and its flops' clock
pins join that leaf. A pair belongs to its group by name, and its own tie
cell stands beside it. In the released layout the pairs stand a median
468 um from their groups (run 12), so a fix that needs a register near an
edge channel routes to a pair in the band.

The tree as signed off then carries 240 more sinks. The spare flops are in
no scan chain until a fix uses them.

Spare checks
~~~~~~~~~~~~

``scripts/spare_check.py`` reads the spare layout's DEF and the kit's LEF.
Each check fails on a DEF that it cannot parse and on a layout with no
spare group.

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - ``count``
     - a group differs from the mix, lacks either tie cell, or holds a
       banned cell
   * - ``distance``
     - a logic cell lies more than 150 um from every group
   * - ``ties``
     - a spare input is not on the right tie net of its group, or a spare
       output drives anything
   * - ``flops``
     - a spare flop is in a scan chain, or its clock is not a free-running
       leaf net of ``clk``
   * - ``changes``
     - a release 1.0 instance is removed, moved, turned or resized, or an
       instance other than a spare or its tie cell is added
   * - ``list``
     - writes the spare list (instance, cell, location, group)

The project's scan check counts every flop master, not only the scan ones:
every flop must be a scan flop in a chain, except a spare flop that drives
nothing. The base of release 1.1 (component names, cells, places and
orientations, and a digest of the GDS shapes on every layer except met1 to
met4 and their vias) is recorded in ``eco/spares/release_1_1.json`` by
``scripts/fingerprint.py``. A rebuilt release 1.1 is compared with it before
a metal-only change starts from it.

Release 1.2: metal-only fix
---------------------------

Release 1.2 is release 1.1 with the two errata of the interface's Errata
section fixed by a change of mcon, met1, via, met2, via2, met3, via3 and
met4 and of the fill on met1 to met4. No cell is added, removed, moved or
resized, and li1, via4, met5, the met5 fill and every layer below stay as
released. The RTL, testbench and proofs of the fix stand as patches in
``eco/metal/patches``, which make applies to a copy under build/, so that
the frozen design, release 1.0 and release 1.1 still build from the
released sources.

Bus handshake
~~~~~~~~~~~~~

In release 1.1, ``hresetn`` cleared the bus side's request and reset the
synchronisers of the core's acknowledge and ``core_up``. A core that had
already taken the request acknowledged it later, and at a slow ``clk`` the
acknowledge arrived after the bus side's four settling cycles, so the first
access after the reset took it as its own. A request tag that ``hresetn``
clears, or a synchronised ``hresetn`` into the core, does not remove the
fault (design review, fifth section).

In release 1.2 the handshake is no longer cut. The request register has no
reset: once raised it stays high until the synchronised acknowledge is seen,
or until ``core_up`` falls, and it is cleared at power-up through ``core_up``
while the core is in reset. The synchronisers of the acknowledge, of
``core_up`` and of the core's event toggles have no reset, so that they keep
showing the core's levels through ``hresetn``. ``hresetn`` still ends the
AHB transfer and returns the bus state machine to idle, so the response of
a cut access is never captured. A new request waits until the old one is
down and its acknowledge has fallen (``settled = settle[3] & ~access_request``
in front of the ready condition). Nothing derived from ``hresetn`` enters
the core domain, so the crossing entries are those of release 1.1. Because
the event toggles now hold their value through ``hresetn``, their reload
after the reset falls in the cycle before ``core_up`` has been seen for
three cycles, and sets no ``IRQ_STATUS`` bit, as before.

STATUS.matching
~~~~~~~~~~~~~~~

``STATUS.matching`` is ``phase_matching`` gated by a nonzero keypoint count
of the frame. Both load on the same edge, so the gate is exact to the cycle.

Mapping onto spares
~~~~~~~~~~~~~~~~~~~

``scripts/metal_map.py`` finds every object of the change by query in the
routed release 1.1 layout and picks the spares. It first compares the
copy's synthesis netlist with the frozen one: the registers that lose their
reset must be exactly those whose reset pins the change moves to a high
tie.

.. list-table::
   :header-rows: 1

   * - function
     - spares
     - group
   * - ``settled``, the request's next state (held while up, raised from the
       released logic while down) and ``core_up_hclk & ~acknowledge_hclk``
     - ``inv_2``, ``and2_2``, ``nor2_2``, ``mux2_2``
     - 101, beside the bus slave
   * - ``phase_matching`` and keypoint count not 0
     - ``nor2_2``, ``nand2_2``, ``or2_2``, ``o21ai_2``, ``inv_2``,
       ``mux2_2``
     - 053, beside the keypoint count
   * - no reset on the request register and on ten synchroniser flops
     - ``RESET_B`` on the high tie of groups 101, 052 and 102
     - 

The matcher's own ``keypoints == 0`` is a ``nor2_2``, 127 um from the
nearest spare group, and a wire of that length gave it a slew of 0.64 ns at
ss against the limit of 0.5 ns. The nonzero count is therefore built in the
group from nets that drive harder: the ``or4_4`` that already carries bits
5 to 8, and buffered copies of bits 0 to 4. A weak driver's wire weighs
four times a strong one's when the spares are chosen. No spare flop is
used, so the scan chains are those of release 1.1. The longest patch net is
about 123 um (run 14).

Stages
~~~~~~

Each stage saves a database (``eco/metal/metal.mk``):

#. before: the rebuilt release 1.1 is compared with its committed
   fingerprint, and nothing else runs if that fails;
#. map: the connection table and the table of used spares, checked against
   the database;
#. connect: spare inputs leave their ties, loads leave their old nets,
   reset pins move to a high tie;
#. route: global and detailed route of the changed nets only, after the
   met1 to met4 fill is removed; the met5 fill stays;
#. antenna: a violation would be mended only by a free spare diode within
   135 um; none was found;
#. repair: extracted timing and limits; a miss would be mended only by a
   spare ``buf_4`` or ``clkdlybuf4s50_2`` or by layer choice, and the stage
   stops on any miss; none was found;
#. final: met1 to met4 fill, lists of changed nets and cells;
#. GDS.

Checks
~~~~~~

The project's checks of release 1.2 (``make metal-checks`` and the targets
that ``signoff-metal`` names), each seen to fail on a bad input in CI:

* the base layers of release 1.2 and of the rebuilt release 1.1 against the
  reference ``eco/metal/release_1_1_regions.json``, as flattened, merged
  regions of each layer, which a new via onto a spare pin leaves unchanged;
  the reference was written from the rebuilt release 1.1 once its
  fingerprint compare passed, and a trial that joins one spare output
  passes while one with an li1 shape outside every pin fails;
* the masks that differ between the release 1.2 and release 1.1 GDS, which
  must lie in mcon to via3, met1 to met4 and their fill;
* cells as released and used spares as tabled;
* the released sources as release 1.1 was built from them;
* the scan check and shift simulation, the four-state reset check on the
  copy's RTL, and the clock report at ss.

Each erratum's bench check and model-checker proof was seen to fail on the
release 1.1 RTL before the fix (``make errata-bench``, ``make
errata-proof``) and passes on release 1.2 (runs 13 and 14). The sign-off
command's ``frozen`` item for li1 counts each new or moved li1-to-met1 via
at a cell pin as an li1 change, although the via's li1 square lies inside
the pin. Release 1.2's configuration therefore lists the 23 nets that the
change reconnects under ``except``, with that reason, and the region compare
above shows the li1 mask unchanged.

Release 2.0: compact derivative
-------------------------------

Release 2.0 is release 1.2's function in a 2:1 die of 4.59 mm2, 22% smaller
than the 5.86 mm2 of releases 1.0 to 1.2. It is a second part beside the
released block, implemented anew from synthesis on the updated kit, and
releases 1.0 to 1.2 keep their outline and rebuild unchanged. The RTL and
the testbench are release 1.2's patched copy, with ``LANES`` = 16, and no
further patch was needed.

Kit and flow
~~~~~~~~~~~~

Synthesis reads the updated kit's slow-corner Liberty, in which the banned
cells are marked dont_use, and every layout stage reads the updated kit's
Liberty, layer values and extraction rules (*Late kit update*). There is no
ECO step. The layout runs the frozen design's stage scripts unchanged: each
is linked from ``flow/genoa_lre_compact``, so that it reads that folder's
settings, which source the frozen settings and the updated kit and then set
what differs. Two stages are the derivative's own. The spare groups are
placed inside the placement stage, after the scan chains are stitched and
before legalisation and repair (``spares.tcl``), and after the tree a spare
flop that the tree builder left on a leaf without a core flop is moved to
the nearest core leaf (``spare_leaves.tcl``).

Outline
~~~~~~~

The 46% outline of the frozen design was set by the utilisation rule. In
release 1.2 the band between the macro rows is 878 um tall and about 19%
full, so the band is where area is recovered, while the macros (2.17 mm2)
and their rows keep their size.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 3,030.02 x 1,515.04 um, 4,590,601 um2, aspect 2.000
   * - core
     - 3,009.78 x 1,493.28 um (6,543 sites by 549 rows), 4,494,444 um2
   * - netlist cells at 1.40 times their synthesised area
     - 418,965 um2
   * - taps
     - 37,507 um2
   * - macros
     - 2,170,141 um2
   * - share of the core at the floorplan, without spares
     - 58.5%
   * - utilisation after routing, with spares, ties and taps
     - 59.8%

The core is the largest 2:1 rectangle on the site and row grid whose die
stays under 4.60 mm2: 550 rows would make the die 4.61 mm2. The cells,
counted as for release 1.1, then fill about 60% of it, the figure that the
plan gave. The outline was fixed at the first full pass and did not change.

Floorplan
~~~~~~~~~

The rows of five macros keep their data-flow order and orientation, the
80 um edge channels and the 60 um gaps. The core is 65.8 um wider than the
released one, and the two side channels take it (120.1 and 119.6 um against
87.4 um). The band between the line-buffer rows is 415.8 um tall, and 473 to
492 um under the keypoint and map columns.

The floorplan was chosen at global route from nine trials, before timing
was tuned (run 15, congestion map in ``doc/congestion_2_0.png``). Widening
the gap between the keypoint and map columns, by up to 40 um taken
from the west side channel or from both, moved the overflow into the band
at that gap's mouth (9 to 16 tracks over), and narrowing the east side
channel to 80 um put it at the band's east corners, where the map's port 0
turns into the east channel. With the released gaps the remaining overflow
came from two causes, each fixed:

- The density screen over the keypoint and map columns holds 60%, not 70%,
  so that the matcher lanes spread west along the band (the band is half as
  tall). The fullest 50 um bin of the band there is 57% after routing.
- The 155 east pins stand two met3 tracks apart (1.36 um), so that they span
  210 um around the band's centre line instead of the band's full height.

The first global route after the tree has 6 tracks over on 6 met2 gcell
edges, in the north gap between the keypoint and map columns, and the route
after repair, from which detailed routing starts, has none (run 16). The
congestion map counts wire demand as the router does, but against an
estimate of the tracks that leaves some out, so it shows more red than the
router's overflow table, which is the figure of record.

Pins keep the edges and the order of release 1.2, with the clock pin at the
south-west corner, so the chip connects the derivative as it does release
1.2.

Clock tree
~~~~~~~~~~

The tree has the structure of release 1.0: trunk up the west channel, spine
along the band's centre line on met3, ribs on met4. Two settings differ:

- The balance loop delays a tap only where it ends 0.37 ns before the
  latest sink, the delay of its buffer at the slow corner. With the released
  0.2 ns step the buffered taps overtook the latest one round after round,
  and the tree rose from 3.81 to 3.94 ns on global routes in ten rounds.
- Clock gates are copied for every 32 sinks, not 64. In the lower band a
  copy of 64 spread its sinks far enough that the tree builder put four
  buffer levels below the detector's gate, the latest branch at 3.92 ns.

Power grid
~~~~~~~~~~

The grid is release 1.0's with the met5 pitch at 20.4 um instead of 27.2 um.
Each net then has 73 straps across the shorter core, against 71 in release
1.2, so that no strap carries more current than there and the block's share
of the chip's 2% stays at release 1.2's. The straps are fed at both ends, 146
feed points a net.

Spares and scan
~~~~~~~~~~~~~~~

The spare groups have release 1.1's mix, 99 groups with every logic cell
within 150 um of one. They are planned on the legalised placement, with
points along the length of the channels between macros as well, because the
repairs after placement add buffers there that the plan cannot see. Each
flop pair stands beside the free-running core sink nearest its group, one
pair to a sink, so that it joins that sink's leaf cluster. The tree builder
left one of 198 spare flops on a leaf of its own, and ``spare_leaves.tcl``
moved it to the core leaf 5 um away. The pairs stand a median 180 um and at
most 860 um from their groups' points. The scan chains are release 1.2's
eight chains of 753 flops with four lockup latches, stitched by location,
and the spare flops are in no chain.

Sign-off and checks
~~~~~~~~~~~~~~~~~~~

``signoff/genoa_lre_compact.toml`` includes the derivative's locked limits
and the common settings, with the updated kit's corners, the derivative's
own synthesis netlist and ``[frozen]`` on release 1.2's final layout keeping
ports and pin order. The project's checks of the derivative (``make
compact-checks`` and the targets that ``make signoff-compact`` runs) are the
floorplan and scan check with the derivative's settings, the spare checks,
a banned-cell check of every stage's DEF, the clock report against a 3.9 ns
aim and a 0.7 ns skew, the scan shift and the four-state check of the copy.
``make compact-check-test`` shows the floorplan check failing on the frozen
placement and the clock aim failing on reports past it.

Release 2.1: functional ECO on release 2.0
------------------------------------------

Release 2.1 is release 2.0 with the bus-to-core handshake cleared by the
core's reset. The change is made in release 2.0's routed layout by an ECO on
all layers, not by a new build, and releases 1.0 to 2.0 rebuild unchanged.
The RTL is release 1.2's copy with one more patch
(``eco/func/patches/rtl.patch``), applied by make to a copy of its own.

Function
~~~~~~~~

A reset synchroniser of ``rst_n`` on ``hclk`` (``u_bus_reset``) gives
``bus_rst_n``: asserted with ``rst_n``, released on the second ``hclk`` edge
after ``rst_n`` rises, and taken from the pin in test mode, like the core's
and the pixel side's synchronisers. It clears these registers, which have no
reset in release 1.2:

.. list-table::
   :header-rows: 1

   * - register
     - module
     - reset in 1.2
     - reset in 2.1
   * - ``access_request``
     - bus slave
     - none
     - ``bus_rst_n``
   * - ``u_acknowledge_sync.stage1``, ``u_core_up_sync.stage1``
     - bus slave
     - none
     - ``bus_rst_n``
   * - ``u_event_sync.stage1[2:0]``
     - bus registers
     - none
     - ``bus_rst_n``

The second stages of the three synchronisers keep no reset, and ``hresetn``
still does not cut the handshake. The clear is asynchronous to ``hclk``, so
it is a reset-domain crossing wherever a cleared register feeds one that
``bus_rst_n`` does not clear. Each first stage feeds only its second stage,
which takes a clear that lands at an edge as one bit and passes it on at the
next edge, so the state bits, ``hresp``, the response capture, the event
logic and ``irq`` all see the same value. The request register reads the
second stages as in release 1.2, and is cleared itself, so the transfer
state sees it through a flop of its own (``request_seen``, reset by
``hresetn``), which takes the place of the request in ``settled``. Without
it a clear just before an ``hclk`` edge, while an acknowledge was in the
synchroniser, let the state take the request as gone while the
acknowledge's second stage kept the old 1, and a waiting access took the cut
access's response (the per-flop proof found this on the first version of
the patch). A request drops long before the next one can be raised, so the
flop adds no wait. The event toggles still take one stage more than
``core_up``, so a clear never counts as an event.

While the core is in reset the bus side sees ``core_up`` low from the first
``hclk`` edge after ``rst_n`` falls, with or without ``hclk`` running in
between. The request is held low until ``bus_rst_n`` is released, by which
time ``core_up_hclk`` shows the clear, so no request is raised on a stale
view of ``core_up`` and a core access in progress ends with ERROR. The power-up
rule of releases 1.2 and 2.0 is not needed from release 2.1 on.

The plan for this release put two new flops, reset by ``hresetn``, between the
cleared synchronisers and the rest of the bus side. Both ways of placing them
failed a locked check. Behind the second stages they add one ``hclk`` cycle
to every core access, and the locked bench's ``overrun`` run, which times
``STATUS`` reads against core edges, fails on that copy. Beside the second
stages, fed by the first, each first stage feeds two flops, which the
sign-off command's crossings check fails. Clearing the first stages alone
keeps release 1.2's handshake timing and a single flop behind every first
stage.

ECO stage
~~~~~~~~~

The stages run on release 2.0's routed database as ``make compact`` rebuilds
it, each from the one before, and each is scripted (``eco/func``):

- ``before`` reads release 2.0, writes its cells and nets and extracts it.
- ``change`` replaces each cleared flop by the resettable scan flop of its
  drive under release 2.1's register name, in its place or the next free
  site, with its connections and chain link kept and its reset on
  ``bus_rst_n``. It adds the reset synchroniser beside the bus slave, with its
  tie and bypass, the bypass amid the two groups of cleared flops (by the bus
  slave, and 450 um south at the event toggles). ``rst_n`` and ``test_mode``
  reach the bus side through buffers of their own at the far end of their
  nets, so that the long new branches load no net of release 2.0. The
  synchroniser's two flops follow ``core_up``'s second stage in the ``hclk``
  piece of its chain. Only new and replaced cells are legalised.
- ``repair`` buffers the new branches for slew and capacitance and repairs
  setup and hold on paths through the changed nets. No path of release 2.0
  misses, so no other cell is resized or moved.
- ``route`` removes the wires of the changed nets and routes them with the
  rest of the routing kept, then ``final`` adds fillers and metal fill,
  writes the changed-instance list and extracts the layout.

The core clock tree is untouched. The ``hclk`` tree gains three sinks on the
request's leaf, the reset synchroniser's two flops and ``request_seen``,
which follows the request in its chain.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
   * - registers given a reset
     - 6 (the request, ``u_acknowledge_sync.stage1``, ``u_core_up_sync.stage1``
       and ``u_event_sync.stage1[2:0]``)
   * - cells of the fix
     - 13: the 6 replaced flops, ``request_seen``, the reset synchroniser's
       two flops, tie and bypass, and the two source buffers
   * - cells added, removed, moved, resized
     - 35 (13 and 22 repair buffers), 6, 0, 0
   * - nets with changed pins, new nets
     - 31, 29; 81 nets rerouted, as the sign-off counts them
   * - replaced flops' moves
     - 0 to 16.3 um (the request, to the next row)
   * - scan chains
     - 8 of 753 to 756 flops, 4 lockup latches

Release 2.2: mended compact part
--------------------------------

Release 2.2 is release 2.1 with six faults mended, five in the RTL and one
in the constraints (*Genoa-LRE interface*, *Errata*). It is built anew from
synthesis at 12.5 ns in release 2.1's outline, with its macros, pins and pin
order, by release 3.0's layout rules with settings of its own, so that the
chip takes it in release 2.1's place. The RTL is release 2.1's copy with the
patches in ``fix/patches``, which make applies to a copy of its own, and
the constraints are release 2.1's with the change below, in
``fix/constraints``.

Function
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mend
     - modules
     - release 2.1
     - release 2.2
   * - map lock
     - core registers, frame control
     - ``map_locked`` is ``map_ready`` or matching
     - ``map_locked`` is ``map_ready``, detection or matching, and
       detection starts in the cycle after the detector accepts the frame
   * - ``PIXEL_DROPS`` and ``hresetn``
     - bus registers
     - ``hresetn`` clears the count's synchroniser and the register
     - neither has a reset; the register is cleared on ``hclk`` while a
       pixel reset is seen
   * - drop count and ``pix_rst_n``
     - bus registers
     - the register takes the synchroniser's output
     - the count passes two more ``hclk`` stages, and the register loads
       only while ``pixel_running`` is 1
   * - FIFO pointers
     - pixel FIFO
     - each side's reset clears both pointers and the far side's
       synchroniser of its own pointer
     - the pointers and their synchronisers are cleared only while both
       sides are in reset, and the core drains the FIFO while the link
       restarts
   * - request under ``hresetn``
     - bus slave
     - the pending access, the request fields and the response load on
       terms of the transfer state
     - they load on an accepted transfer, on the request being low and on
       the synchronised acknowledge
   * - verify lane check
     - verify lane (simulation only)
     - ``read_reaches_counter`` compares with ``$past(issue, 5)`` on the
       lane's gated clock
     - it compares with a five-deep history of ``issue`` cleared by
       ``rst_n``; synthesis leaves both out

``pix_rst_n`` reaches the bus side through two reset synchronisers in series
(``u_pixel_reset_first`` and ``u_pixel_reset_second``, each asserted at once
and released on its second ``hclk`` edge, with the test-mode bypass) and a
two-flop synchroniser (``u_pixel_running_sync``). ``pixel_running`` falls by
the third ``hclk`` edge after ``pix_rst_n`` falls. A Gray count mixed by the
clear is caught at the first edge after it at the earliest (one edge either
side where the two paths from the pin differ), and reaches the register at
the fourth to sixth edge, by when ``pixel_running`` is 0. After ``pix_rst_n``
rises the register follows the count again from the seventh or eighth edge,
when the cleared count has passed every stage.

The pixel FIFO's write pointer is cleared only while the core's synchronised
reset and the pixel side's are both low, and so is the read pointer, with
both pointer synchronisers. A reset of one side alone leaves both pointers
where they are, so that each pointer moves one step at a time as the far
side sees it. While either side restarts the link the core passes the words
in the FIFO without taking them. It acknowledges the pixel side's request
only once the FIFO is empty, and drops its own request only once it has
seen the pixel side's acknowledge for two cycles with the FIFO empty,
because the last write before that acknowledge can be seen one cycle after
it. After ``rst_n`` the core's request therefore falls one ``clk`` edge
later than in release 2.1, and the pixel side takes its first pixel one
``clk`` edge later.

In the bus slave no flop that ``hresetn`` leaves alone loads on the transfer
state. The pending access loads on every accepted transfer to the core
window. In every state other than idle the slave holds ``hreadyout`` low,
so the bus's ``hready`` keeps the next transfer out until the request has
taken the pending access. The request fields follow the pending access while
the request is low and hold while it is high, and the response loads
whenever the synchronised acknowledge is high, when the core holds it. The
request register itself still loads on the state, since it must outlive
``hresetn`` while the state must not. A single flop cannot be half loaded,
and at an ``hresetn`` that lands on the raising edge it either stays low or
rises with its own fields.

Constraints
~~~~~~~~~~~

``fix/constraints`` is the released set with one change in
``genoa_lre_common.sdc``. ``hresetn`` is an input on ``hclk`` with the AHB
inputs' 10.0 ns maximum and 0 minimum, so that recovery and removal are
checked at every flop that it clears. ``rst_n`` and ``pix_rst_n`` keep the
12.5 ns bound from the pin without a hold check.
``signoff/genoa_lre_fix.common.toml`` is the released common settings on
this set, with the crossings of the pointer clear and a reason for every
crossing that says what its reset does, and ``signoff/genoa_lre_fix.toml``
adds the port budget of ``hresetn``.

Layout
~~~~~~

The stages are release 3.0's (``fast/fast.mk``) with release 2.2's copy,
constraints and settings (``flow/genoa_lre_fix/setup.tcl``): release 2.0's
settings, the last repair on the routed database with a hold margin of
0.09 ns, and two settings of its own. The repair's hold pass sized the
driver of a keypoint-table SRAM data pin down from ``buf_6`` to ``buf_2``,
0.52 ns of slew on its 234 um net, so slew is repaired again after it
(``slew_after_hold``). Leaf clusters may span 200 um (``cluster_diameter``).
At release 2.0's 100 um the tree builder put two buffer levels below a
RANSAC gate copy of 25 sinks spread over 550 um, and the latest sink came to
4.005 ns on the extracted routes, over the 4.0 ns limit.

Release 2.3: FIFO pointers as Gray counts
-----------------------------------------

Release 2.3 is release 2.2 with one fault of the pixel FIFO mended in the
RTL (*Genoa-LRE interface*, *Errata*). The RTL is release 2.2's copy with the
patch in ``fix23/patches``, applied by make after release 2.2's. It is built
anew from synthesis at 12.5 ns in release 2.1's outline, with its macros,
pins and pin order, by release 2.2's layout rules, constraints and settings
(``flow/genoa_lre_fix23/setup.tcl`` takes release 2.2's).

.. list-table::
   :header-rows: 1

   * - item
     - release 2.2
     - release 2.3
   * - pointer
     - a binary count, which names the entry, and a Gray count, which the
       far side samples
     - a Gray count alone; the entry is decoded from it
   * - pointer clear
     - only while both sides are in reset
     - the same, and nothing else rests on it
   * - flops of the two pointers
     - 20
     - 10

In release 2.2 the binary and Gray counts of a pointer agree only from a
clear. Where ``rst_n`` and ``pix_rst_n`` are never low together after
power-up, each keeps its power-up value. The core drains the FIFO until its
Gray read pointer equals the synchronised Gray write pointer, which can leave
its binary read pointer on another entry than the write pointer's, and it
then takes words that were never written.

In release 2.3 every value of a pointer is a whole pointer. A reset of one
side alone still leaves both pointers where they are, each still moves one
Gray step at a time as the far side sees it, and the core drains the FIFO to
the write pointer whenever the link restarts. The FIFO is therefore empty
when the link comes up, in any order of the two resets and from any power-up
state. The clear while both sides are in reset is kept, because it gives the
pointers a known start where the resets overlap, as in the four-state check.
The link's handshake, the drop count and every other module are release
2.2's.

Release 3.0: 100 MHz speed grade
--------------------------------

Release 3.0 is release 2.1's function with the core clock at 100 MHz, in
release 2.1's outline with its macros, pins and pin order, so that the chip
takes it in the same place. It is built anew from synthesis on the updated
kit, like release 2.0. The pixel clock (40 MHz), the bus clock (50 MHz) and
every other target stay as for release 2.1, and releases 1.0 to 2.1 rebuild
unchanged.

Period budget
~~~~~~~~~~~~~

The ``clk`` period is 10.0 ns, with 0.4 ns of setup uncertainty, 0.05 ns of
hold uncertainty and 5% OCV on cells and nets (10% on the SRAMs). The port
budgets are the chip's and stay in nanoseconds. The transform outputs keep
6.0 ns outside the block, which leaves 10.0 - 6.0 - 0.4 = 3.6 ns inside it,
counted from the mean clock arrival at the registers, against 6.1 ns at
80 MHz. ``xf_ready`` has the same 3.6 ns and drives only register enables.
SRAM read data leaves at the falling edge, about 0.4 ns late on the typical
view with its derate, so about 4.0 ns remain to the capture flop at the pins
against about 5.2 ns at 80 MHz (an estimate, since the SRAMs have a typical
view only).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 3.0
   * - ``clk`` period
     - 12.5 ns
     - 10.0 ns
   * - transform outputs inside the block
     - 6.1 ns
     - 3.6 ns
   * - crossing and reset bounds
     - 12.5 ns
     - 10.0 ns
   * - scan budget of ``scan_in``, ``scan_out`` (0.4 of the ``clk`` period)
     - 5.0 ns
     - 4.0 ns in ``func`` and in layout, 20.0 ns in ``shift``
   * - SRAM power taken by the analysis
     - 6 mW each
     - 7.5 mW each (6 mW scaled with the clock)

Cycles
~~~~~~

No ``clk`` path of release 2.1's RTL misses 10.0 ns, so no pipeline cut was
made and no cycle moved. Make applies the cuts in ``fast/patches`` after
release 2.1's patches, and that folder holds none.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 3.0
   * - verify path, match read to inlier count
     - 7 cycles
     - 6 cycles
   * - frame end to transform out, less matching, at 256 keypoints
     - 10,000 cycles
     - 8,762 cycles
   * - verify window at 256 keypoints
     - 151 cycles
     - 132 cycles
   * - bus handshake, ``STATUS`` sample and acknowledge
     - fixed
     - 4th ``clk`` edge after the request rises
   * - ``core_up`` after the core's reset
     - fixed
     - 18th ``clk`` edge
   * - registration latency at 256 keypoints
     -
     - 8,192 + 8,762 cycles, 169.5 us (211.9 us at 80 MHz)

The post-match budget is per window. At 256 keypoints the post-match time is
64 windows of W cycles and about 314 cycles more, so W may reach 151 cycles
within the 10,000. The window's floor of 124 cycles is set by the solver's
111 steps, so a solver cut would belong in its multiplier or accumulator. A
cut in the division's quotient loop (4 x 24 steps) would give a window of
about 220 cycles, over the budget.

The verify lane keeps 6 stages, because an entry read in cycle c is counted
in cycle c + 6 and the RANSAC handover (``count_clear``, next hypothesis,
best select) is cycle 2 of the next window. At 256 keypoints entries 254
and 255 are read in cycle 127 and counted in cycle 1. A seventh stage would
count them in the handover cycle, where ``count_clear`` wins, and the lane's
own 7-cycle assertion would not see it.

The core side of the bus handshake has a fixed latency. The locked bench's
``overrun`` run aims its ``STATUS`` reads at the 4th edge, and one more core
cycle moves the sample by half an ``hclk`` period. A failing path there is
closed by placement and sizing, never by a stage. The matcher lanes already
register distance and window test before the keep-nearest compare, so a
cut of the broadcast would go before the XOR and add one cycle of matching
per frame.

At 40 MHz pixels a pixel takes 2.5 core cycles, so the next frame's first
keypoint comes at least 16 x 1,024 x 2.5 = 40,960 core cycles after its
start, while registration of 256 keypoints at 16 lanes takes 16,954
cycles.

Constraints and settings
~~~~~~~~~~~~~~~~~~~~~~~~

The released constraints in ``constraints/`` and the common sign-off settings
``signoff/genoa_lre.common.toml`` set 12.5 ns and stay as released, because
releases 1.0 to 2.1 are built from them. Release 3.0 has its own set in
``fast/constraints``, the released set with ``clk`` at 10.0 ns and every
crossing and reset bound at 10.0 ns:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``genoa_lre_func.sdc``
     - ``clk``, ``pix_clk`` and ``hclk`` at 10.0, 25.0 and 20.0 ns,
       ``scan_en`` and ``test_mode`` held at 0
   * - ``genoa_lre_shift.sdc``
     - all three clocks at 50 ns in one group, ``scan_en`` and
       ``test_mode`` at 1, the hold cuts into other domains' D pins
   * - ``genoa_lre_flow.sdc``
     - the functional clocks with ``scan_en`` and ``test_mode`` free and
       timed from the scan budget, for synthesis and layout
   * - ``genoa_lre_views.sdc``
     - as the flow's, without the input driving cell, for the timing views
   * - ``genoa_lre_common.sdc``
     - uncertainty, drivers and loads, OCV, port budgets, the 10.0 ns
       bound on the resets
   * - ``genoa_lre_crossings.sdc``
     - the 10.0 ns bound on each pair of clocks with paths between them,
       without hold checks

``signoff/genoa_lre_fast.common.toml`` is the released common settings with
both modes on this set. The copy's design description gives ``clk`` a
period and target of 10.0 ns and names release 3.0's flow settings and its
functional constraints. ``scripts/metal_copy.py`` writes it when make builds
the copy (``--clock clk=10.0``). The flow, the sign-off and the hand-off of
release 3.0 read only these files.

Floorplan, tree and grid
~~~~~~~~~~~~~~~~~~~~~~~~

The outline, macro places and orientations, pins and pin order are release
2.1's. The cells are placed anew from synthesis, with the spare groups and
spare leaves of release 2.0, by release 2.0's stage scripts with the
settings of ``flow/genoa_lre_fast``. The floorplan check holds utilisation
at 60% within 1 point. Release 2.0 held 512,843 um2 of cells with taps and
2,170,141 um2 of macros in a core of 4,494,444 um2, so the check allows about
58,600 um2 (11%) more cells.

The clock tree keeps release 2.0's structure, with insertion at most 4.0 ns
and skew within 0.7 ns at ss, and an aim of 0.45 ns, release 2.0's skew.
The 0.7 ns limit is now 7% of the period, against 5.6% at 80 MHz.

Power rises with the clock from 118.4 mW to about 150 mW. At release 2.0's
met5 pitch the static drop would rise from 0.366% to about 0.46% by
estimate, past the
0.39% share that the chip's grid was planned for. Straps that carry no more
current than in release 2.0 stand 20.4 x 118.4 / 150 = 16.1 um apart. At
16.0 um the first trial read 0.383% on VDD and 0.390% on VSS at 146.4 mW
(run 19), so the met5 pitch is 15.2 um, with 98 straps a net across the
core against 73, each fed at both die edges.

Repair on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route stage's timing repair remaps and sizes gates after its own slew
repair. In the first trial this left 7 pins over the 0.5 ns slew limit at ss
in sign-off, up to 0.597 ns, an ``and3_1`` driving an ``xnor2_4`` of verify
lane 1 among them (run 19). Release 3.0 therefore ends the route with a
repair stage of its own (``flow/genoa_lre_fast/repair.tcl``). It reads the
routed database with its extraction at the slow and fast corners, repairs
slew and capacitance, then hold at ff with a 0.09 ns margin, because the
flow's extraction reads hold about 0.04 ns above sign-off's and the aim at
sign-off is 0.05 ns. Only new and resized cells are legalised, and only the
nets whose pins changed are routed again.

A trial with the flow's setup margin at 0.2 ns instead of 0.05 ns added
repair buffers and ended at -0.156 ns on the flow's extraction, so it was
dropped.

First runs at 10.0 ns
~~~~~~~~~~~~~~~~~~~~~

Before any RTL change, release 2.1's copy was run at 10.0 ns (run 19). The
locked bench, unchanged with a 10.0 ns core period, passed 16 of its 17
runs, with a post-match time of 8,762 cycles. The ``overrun`` run failed
on its coverage of ``STATUS`` samples:

.. code-block:: text

   the STATUS reads of 20 frames without keypoints did not sample core cycle
   11 of the 21 from a frame's end to RANSAC

The bench's bus clock of 19.998 ns drifts 2 ps a period against the core
clock, so within a frame every reachable sample falls the same parity of
core cycles from the last, and the run's 20 frames are too few. This is a
matter of the bench, and it stands in ``signoff/pending``.

Synthesis on the updated kit against the 10.0 ns flow constraints gave
25,469 cells, 6,027 of them registers, and estimated a miss of 1.51 ns that
placement and its repair closed. In release 2.1's floorplan the ``clk``
setup slack at ss was +0.188 ns after placement (the flow's estimate) and
+0.069 ns on the flow's extraction after routing, on the Hessian's response
adder (``u_hessian.square_high`` to ``u_hessian.response``), with hold at ff
+0.090 ns. The sign-off read +0.259 ns and +0.074 ns. The only paths that
failed in the flow started at the scan controls, which the flow constraints
time from the 4.0 ns scan budget: ``test_mode`` through the reset bypass to
reset pins (recovery, down to -0.770 ns) and ``scan_en`` to the pixel
domain's scan enables under the 10.0 ns crossing bound (-0.199 ns). Sign-off
holds both at 0 in ``func`` and shifts at 50 ns, where they pass.

Sign-off and checks
~~~~~~~~~~~~~~~~~~~

``signoff/genoa_lre_fast.toml`` includes the locked
``genoa_lre_fast.limits.toml`` and release 3.0's common settings, with the
updated kit's corners, the copy's design description and synthesis netlist,
and ``[frozen]`` on release 2.1's final layout keeping ports, pins, pin order
and outline. ``make signoff-fast`` builds the layout and runs the
project's checks, the scan shift, the four-state check, the bus proofs, the
handover check and the hand-off, then the sign-off, and then holds each
rail's static drop to the 0.39% share (``scripts/ir_share.py``). The checks
are listed in *Genoa-LRE verification*, section *Release 3.0*.
