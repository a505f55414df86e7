Genoa-LRE interface
===================

This is what is seen at the block's ports and registers, written so that the
block can be verified from it. The function behind it is in
:doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 80 MHz (100 MHz in release 3.0)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pix_clk``
     - in
     - 1
     -
     - pixel clock, 40 MHz
   * - ``pix_rst_n``
     - in
     - 1
     - async
     - pixel reset, active low
   * - ``pix_valid``
     - in
     - 1
     - ``pix_clk``
     - a pixel is presented
   * - ``pix_sof``, ``pix_eol``, ``pix_eof``
     - in
     - 1 each
     - ``pix_clk``
     - first pixel of a frame, last of a line, last of a frame
   * - ``pix_data``
     - in
     - 8
     - ``pix_clk``
     - pixel value
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, released on ``hclk``
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``,
       ``hprot``, ``hmastlock``, ``hready``, ``hwdata``
     - in
     - 1, 16, 2, 1, 3, 3, 4, 1, 1, 32
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - out
     - 1, 1, 32
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - interrupt, active high, level
   * - ``xf_valid``
     - out
     - 1
     - ``clk``
     - a result is presented
   * - ``xf_ready``
     - in
     - 1
     - ``clk``
     - the scan controller takes the result
   * - ``xf_a`` to ``xf_f``
     - out
     - 24 each
     - ``clk``
     - coefficients, ``a``, ``b``, ``d``, ``e`` in Q2.22, ``c``, ``f`` in
       Q13.11
   * - ``xf_inliers``
     - out
     - 9
     - ``clk``
     - inlier count
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - see below
     - scan chains; ``scan_out`` is 0 in the RTL

Pixel port
----------

A pixel is taken on each rising edge of ``pix_clk`` with ``pix_valid`` high.
``pix_sof``, ``pix_eol`` and ``pix_eof`` are read only with ``pix_valid``.
The port never stalls. Pixels arrive at most one per ``pix_clk`` cycle and are
consumed one per ``clk`` cycle, so the FIFO does not fill while both domains
run. This needs a ``clk`` period shorter than the ``pix_clk`` period, and so
does the start after ``pix_rst_n`` given under Resets. Apart from that, the
``clk`` period may be any from 12.5 ns (10.0 ns in release 3.0) up.

Pixels that reach the port while the core is in reset, and after it until the
pixel side takes pixels again (see Resets), are dropped and counted in
``PIXEL_DROPS``, except that a pixel taken on one of the first three rising
``pix_clk`` edges after ``rst_n`` falls may be discarded without being
counted. Pixels presented while ``pix_rst_n`` is low, or before the
8th rising ``pix_clk`` edge after it rises, are ignored and not counted.

Transform port
--------------

A result is held on ``xf_a`` to ``xf_inliers`` with ``xf_valid`` high until a
rising edge of ``clk`` with ``xf_ready`` high takes it. The data does not
change while ``xf_valid`` is high. A result that is ready in the cycle in
which ``xf_ready`` takes the held one follows it at once. If the next result
is ready while the current one is still held, the next one is dropped, ``RESULT_DROPS`` counts it
and ``IRQ_STATUS.result_dropped`` is set. ``xf_valid`` is low while ``rst_n``
is low and after it.

AHB slave
---------

The slave takes AHB-Lite transfers of 32 bits (``hsize`` = 2) at word
addresses. ``hburst``, ``hprot`` and ``hmastlock`` are ignored. IDLE and BUSY
transfers get a zero-wait OKAY. A transfer of another size, to an address that
is not mapped, or a write to a read-only location gets a two-cycle ERROR
response and changes nothing.

Registers in the bus domain answer with no wait state. Every other location
is in the core domain and is reached through a handshake, which adds wait
states (about eight ``hclk`` cycles). A core access while the core is in reset
gets an ERROR response. An access that is in progress when the core is reset
ends with ERROR, and a write in it may or may not have been made.

A wrong size, an address with ``haddr[1:0]`` not 0, an unmapped address in
the bus register window and a write to a read-only bus register get the
ERROR response at once. Other core-window faults (an unmapped core address, a
write to a read-only core register or to the keypoint table, a refused map
write) get it after the handshake's wait states. A core access in the first
cycle after ``hresetn`` rises waits four more ``hclk`` cycles, and is then
served.

``hresetn`` ends the AHB transfer but not a handshake with the core that is
already under way. A cut request is either served by the core before the
next request is raised or not served at all, a cut write is made at most
once, and the cut access's response is dropped. No access ever takes the
response of another, at any ratio of ``clk`` to ``hclk``, with a ``clk``
period that changes between cycles, and for every length and position of
the ``hresetn`` pulse, with its assertion landing anywhere against
``hclk``. The slave relies on ``hready`` being low through its own wait
states, as AHB-Lite requires. Releases before 2.2 and release 3.0 differ
here (see Errata).

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - contents
     - domain
   * - 0x0000 to 0x003C
     - bus registers
     - ``hclk``
   * - 0x0040 to 0x00FC
     - core registers
     - ``clk``
   * - 0x1000 to 0x1FFC
     - reference map, entry ``m`` word ``w`` at 0x1000 + 8m + 4w
     - ``clk``
   * - 0x2000 to 0x27FC
     - keypoint table, read only, entry ``n`` word ``w`` at 0x2000 + 8n + 4w
     - ``clk``

Bus registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - R
     - 0x4C524531
     - block identifier
   * - 0x04
     - ``IRQ_STATUS``
     - R, W1C
     - 0
     - 0 ``result``, 1 ``frame_skipped``, 2 ``result_dropped``,
       3 ``core_reset``
   * - 0x08
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one enable for each ``IRQ_STATUS`` bit
   * - 0x0C
     - ``PIXEL_DROPS``
     - R
     - 0
     - 15:0 pixels dropped, saturating; cleared by ``pix_rst_n`` alone
       (see Resets)
   * - 0x10
     - ``BUS_STATUS``
     - R
     - 0
     - 0 ``core_up``: the core is out of reset and answers

``irq`` is high while any bit of ``IRQ_STATUS`` and its enable are both 1.
``IRQ_STATUS.result`` is set for every result, including one that is dropped
at the transform port, which sets ``result_dropped`` as well.
``IRQ_STATUS.core_reset`` is set when the core is seen going into reset.
``BUS_STATUS.core_up`` rises at the 18th rising ``clk`` edge after ``rst_n``
rises (two edges in the reset synchroniser, then 16 cycles). A read
sampled within two ``hclk`` periods of that edge may still return 0.
Bus accesses to the core are served at any ratio of ``clk`` to ``hclk``.
Core events are not recorded in ``IRQ_STATUS`` until ``core_up`` has been
seen for 3 ``hclk`` cycles, nor while ``hresetn`` is low. A bit that is set
and cleared in the same cycle stays set.

Core registers
~~~~~~~~~~~~~~

All are cleared to the reset value by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x40
     - ``CONTROL``
     - RW
     - 0
     - 0 ``enable``, 1 ``map_ready``
   * - 0x44
     - ``STATUS``
     - R
     - 0
     - 0 ``detecting``, 1 ``matching`` (never 1 for a frame without
       keypoints), 2 ``ransac``, 3 ``result_held`` (``xf_valid``),
       4 ``map_locked``
   * - 0x48
     - ``VESSEL_THRESHOLD``
     - RW
     - 64
     - 7:0 ``T``
   * - 0x4C
     - ``MATCH_WINDOW``
     - RW
     - 0x0040_0040
     - 9:0 ``WIN_X``, 24:16 ``WIN_Y``
   * - 0x50
     - ``MATCH_DISTANCE``
     - RW
     - 8
     - 5:0 ``MAX_DISTANCE``
   * - 0x54
     - ``INLIER_TOLERANCE``
     - RW
     - 2
     - 7:0 ``TOL``, pixels
   * - 0x58
     - ``RANSAC_SEED``
     - RW
     - 0xACE1
     - 15:0 LFSR seed
   * - 0x5C
     - ``FRAME_COUNT``
     - R
     - 0
     - 15:0 results produced, wrapping
   * - 0x60
     - ``SKIP_COUNT``
     - R
     - 0
     - 15:0 overrun frames, 31:16 bad frames, each saturating
   * - 0x64
     - ``LAST_FRAME``
     - R
     - 0
     - 8:0 ``K``, 24:16 ``M`` of the last registered frame
   * - 0x68
     - ``RESULT_DROPS``
     - R
     - 0
     - 15:0 results dropped at the transform port, saturating
   * - 0x70 to 0x84
     - ``LAST_A`` to ``LAST_F``
     - R
     - 0
     - last result's coefficient, sign-extended to 32 bits
   * - 0x88
     - ``LAST_INLIERS``
     - R
     - 0
     - 8:0 last result's inlier count

Unused bits read 0 and writes to them are ignored. ``CONTROL.map_ready`` is
set and cleared by software, and cleared by ``rst_n``. ``FRAME_COUNT`` and
``LAST_A`` to ``LAST_INLIERS`` follow every result, including one that is
dropped at the transform port; ``LAST_FRAME`` follows every registered
frame.

``STATUS.map_locked`` is 1 while ``map_ready`` is 1, and from the core's
acceptance of a frame's start until that frame's matching ends, so that
every frame is matched against the map as it stood at its start. A frame
that never ends keeps the map locked until the next ``pix_sof``,
``pix_rst_n`` or ``rst_n``.

``STATUS.detecting`` is 1 from an accepted frame's start at the core until
its end or fault leaves the detector, an overrun frame included, and 0 while
an ignored frame arrives. ``STATUS.ransac`` may read 1 for up to two core
cycles of a frame with ``M`` < 3.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - map write while ``STATUS.map_locked`` (``map_ready`` is 1, or an
       accepted frame is being detected or matched)
     - ERROR, the map is unchanged. Software clears ``map_ready`` and waits
       for ``map_locked`` to fall before it writes the map.
   * - map read at any time
     - served on the map's bus port, which the matcher never uses; returns
       the stored word
   * - clearing ``map_ready`` while an accepted frame is detected or
       matched
     - accepted; the frame completes with the map as it stood at its start,
       and writes stay locked until its matching ends
   * - keypoint table read while a frame is being registered (``matching``
       or ``ransac``)
     - ERROR, no data
   * - keypoint table read waiting for the port when matching starts
     - ERROR, no data
   * - keypoint table read while the detector writes a keypoint
     - the detector's write goes first and the read waits a cycle; the table
       holds the newest frame's keypoints as far as detected
   * - threshold write in mid-frame
     - takes effect at the next accepted start of frame; the frames already
       started use the values of their own start
   * - result not taken before the next one is ready
     - the held result stays, the new one is dropped and counted
   * - keypoint found, or frame ends, while the previous frame is still
       being registered
     - the new frame is overrun: no keypoint of it is written, it gives no
       result, ``SKIP_COUNT`` counts it and ``frame_skipped`` is set
   * - line of other than 1,024 pixels, more than 512 lines, or a new
       ``pix_sof`` inside a frame
     - the frame is bad: skipped with no result, counted in ``SKIP_COUNT``,
       ``frame_skipped`` is set; the new ``pix_sof`` starts a new frame.
       Keypoint writes stop at the fault. A frame is found to have more than
       512 lines when its 512th line ends without ``pix_eof``. A frame that
       is both bad and overrun counts as bad.
   * - pixel FIFO full
     - cannot happen while both domains run with a ``clk`` period shorter
       than the ``pix_clk`` period. A pixel that finds the FIFO full or
       closed is dropped and counted in ``PIXEL_DROPS``.
   * - frame starts while ``CONTROL.enable`` or ``CONTROL.map_ready`` is 0
     - the frame is ignored: nothing is written and there is no result. It
       is not counted in ``SKIP_COUNT`` and sets no ``IRQ_STATUS`` bit,
       whatever its lines.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset alone
     - own domain
     - other domains
     - first access after it
   * - ``rst_n``
     - core registers return to reset values, so ``map_ready`` is 0 and the
       map must be loaded again; any frame in detection or registration is
       abandoned with no result; ``xf_valid`` is low
     - bus registers keep their values and ``IRQ_STATUS.core_reset`` is set;
       core accesses get ERROR while the core is in reset; the words in the
       pixel FIFO are discarded; the pixel side
       drops and counts pixels until the 4th rising ``pix_clk`` edge after
       the 5th rising ``clk`` edge after ``rst_n`` rises (the 6th in releases
       2.2 and 2.3), which takes the first pixel. Each crossing may add one edge of its own clock. At the
       rated clocks release 2.1 takes the first pixel at exactly that edge.
     - a core register access that starts in the first ``hclk`` cycle after
       ``BUS_STATUS.core_up`` reads 1 is served
   * - ``pix_rst_n``
     - the pixel side's link to the core and ``PIXEL_DROPS`` clear, and the
       words in the pixel FIFO are discarded
     - the arriving frame is counted bad in ``SKIP_COUNT`` by the 20th
       rising ``clk`` edge after ``pix_rst_n`` falls and sets
       ``IRQ_STATUS.frame_skipped``; registration of an
       earlier frame and the result are not affected. A frame whose
       ``pix_eof`` was taken less than two ``clk`` periods before
       ``pix_rst_n`` falls may be registered or counted bad, and one whose
       ``pix_sof`` was taken that late may be lost with no count.
     - pixels are accepted from the 8th rising ``pix_clk`` edge after
       ``pix_rst_n`` rises, and a frame whose ``pix_sof`` comes earlier is
       skipped up to the next ``pix_sof``
   * - ``hresetn``
     - bus registers other than ``PIXEL_DROPS`` return to reset values; a
       core access in progress ends
       without a response, and its handshake with the core finishes with its
       response dropped
     - the core keeps its registers, map, frames and results
     - a transfer in the first ``hclk`` cycle after ``hresetn`` rises is
       served, with wait states if it reaches the core

From release 2.2 on, a reset of one side alone leaves the FIFO's pointers
where they are, and the core passes the words between them without taking
them before the link comes up again. The FIFO is therefore empty when the
pixel side takes its first pixel, in any order of the two resets, whether or
not they are low together. In release 2.2 that holds only where ``rst_n``
and ``pix_rst_n`` have been low together since power-up (see Errata). In
release 2.1 each side's reset clears the pointers.

``PIXEL_DROPS`` keeps its count through ``hresetn`` and follows the pixel
side's count about five ``hclk`` cycles late. After ``pix_rst_n`` falls it
reads the count from before the reset until it reads 0, by the 4th rising
``hclk`` edge, and it follows the count from 0 again from about the 8th
``hclk`` edge after ``pix_rst_n`` rises. It never reads a value between the
two. At power-up it reads 0 from the 3rd ``hclk`` edge while ``pix_rst_n``
is low. ``hresetn`` is
released by the bus system within the window of the other AHB inputs
(*Genoa-LRE integration*, *Port budgets*).

In releases 1.2 and 2.0 the bus slave's request register and request fields
and the synchronisers between the bus side and the core have no reset. They
are brought to a known state at power-up while ``rst_n`` is low, so ``hclk``
must run for at least three cycles while ``rst_n`` is low after power-up.
The errata table gives what happens when it does not.

From release 2.1 on, ``rst_n`` also clears the request register and the
first stage of each synchroniser from the core, through a reset synchroniser
on ``hclk``, and no rule on ``hclk`` applies. ``hresetn`` still does not cut
the handshake, and the request fields keep no reset. After ``rst_n`` falls the
bus side sees the core down from the next ``hclk`` edge, and a core access
ends with ERROR. When ``hclk`` starts only after ``rst_n`` has risen and the
core is up, ``BUS_STATUS.core_up`` reads 1 from the fourth ``hclk`` edge on,
and a core access made before that ends with ERROR. In that case, if
``hresetn`` is released by the first ``hclk`` edge, ``IRQ_STATUS.core_reset``
may read 1, which marks the power-up as a core reset; the event bits stay 0.

Errata
------

Releases 1.0 and 1.1 carry two errata that release 1.2 fixes in metal. The
figures come from a simulation of the bus slave and core registers and from
the bench checks that release 1.2 adds, each of which fails on release 1.1.
Releases 1.2 and 2.0 carry a third, at power-up, that the model-checker
proofs of the power-up rule show (``tests/errata/power_up.py``), and every
release up to 2.0 a fourth, after a core reset with ``hclk`` stopped, that
the proofs with ``rst_n`` free show (``tests/errata/core_reset.py``). Release
2.1 fixes both in the RTL, by a functional ECO on release 2.0, and the bench
checks that it adds fail on release 1.2. Release 2.2 fixes the next six rows
in the RTL and the constraints. Its bench checks and its model-checker proofs
(``tests/errata/core_reset.py --hresetn-resolved``, ``tests/fix/pixel_reset.py``)
fail on release 2.1, and release 3.0, which runs release 2.1's RTL, keeps
these six. Release 2.3 fixes the last row, a fault of release 2.2 alone, in
the RTL. The bench's power-up run and the FIFO proof from free pointers fail
on release 2.2.

.. list-table::
   :header-rows: 1

   * - erratum
     - symptom
     - conditions
     - workaround for software
     - fixed in
   * - stale core response after a short ``hresetn``
     - the first core access after ``hresetn`` takes the response (data and
       ERROR) of the access that the reset cut; a cut write may also be made
       after the next request is raised
     - ``hresetn`` cuts a core access while ``clk`` is slow against ``hclk``:
       seen at ``clk`` 100, 50 and 37.5 ns with ``hclk`` 20 ns and a pulse of
       one ``hclk`` cycle, for core periods above about 35 ns; never at the
       rated 12.5 ns
     - after ``hresetn``, wait at least four ``clk`` periods before the first
       core access, or make one core read and discard it
     - 1.2
   * - ``STATUS.matching`` for a frame without keypoints
     - ``STATUS.matching`` reads 1 for two core cycles between the end of a
       frame without keypoints and RANSAC; a poll sees it about once in seven
       such frames
     - every frame without keypoints
     - take a frame as matched only when ``LAST_FRAME.K`` of its result is
       not 0
     - 1.2
   * - power-up with ``hclk`` stopped during the core's reset
     - ``BUS_STATUS.core_up`` rises late, and core accesses end with ERROR
       until ``hclk`` has run three cycles and the core has seen the
       powered-up request fall; if ``hresetn`` is released on the first
       ``hclk`` edge, ``IRQ_STATUS.result``, ``frame_skipped`` or
       ``result_dropped`` can be set with no core event. No core access that
       no master made is served: the core holds ``core_up`` low while it sees
       a request
     - ``hclk`` starts only after ``rst_n`` has risen at power-up; releases
       1.2 and 2.0
     - run ``hclk`` for at least three cycles while ``rst_n`` is low at
       power-up; where that cannot be arranged, write 1 to every
       ``IRQ_STATUS`` bit once ``BUS_STATUS.core_up`` reads 1, before
       enabling interrupts
     - 2.1
   * - core reset with ``hclk`` stopped
     - the bus side keeps its view of ``core_up`` from before the reset, so
       it can raise a request for a waiting access on that stale view, and
       the core can take two requests as one: one access is served twice or
       takes another's response
     - ``rst_n`` is pulsed while ``hclk`` is stopped, with a core access
       waiting or in progress, and ``clk`` falls behind ``hclk`` after the
       core's start-up; releases 1.0 to 2.0
     - keep ``hclk`` running for at least three cycles while ``rst_n`` is
       low at every core reset, as at power-up (by the same argument as the
       power-up rule; the proofs do not cover it)
     - 2.1
   * - map written during a frame's detection
     - a frame is matched against the map as rewritten so far, part new and
       part old, and its result goes out as valid
     - software clears ``map_ready`` while an accepted frame is being
       detected, sees ``map_locked`` at 0 and writes the map; releases 1.0
       to 2.1 and 3.0
     - after clearing ``map_ready``, wait until ``STATUS.detecting`` reads
       0, and if it read 1, for that frame's ``IRQ_STATUS.result`` or
       ``frame_skipped``, before waiting for ``map_locked`` to fall
     - 2.2
   * - ``PIXEL_DROPS`` after ``hresetn``
     - reads 0 for three ``hclk`` cycles after ``hresetn`` rises, then its
       count from before the reset again
     - ``hresetn`` while the count is not 0; releases 1.0 to 2.1 and 3.0
     - read ``PIXEL_DROPS`` no earlier than the fourth ``hclk`` cycle after
       ``hresetn`` rises
     - 2.2
   * - drop count or FIFO pointer read while a reset clears it
     - a ``PIXEL_DROPS`` read within two ``hclk`` cycles after ``pix_rst_n``
       falls can return a count that was never reached (5 read as 7); after
       a reset of one side alone the core can pass a FIFO word that was not
       written since the reset
     - ``pix_rst_n`` or ``rst_n`` asserted while the other side runs;
       releases 1.0 to 2.1 and 3.0
     - read ``PIXEL_DROPS`` twice and take it only when both reads agree,
       and take no result from the frame that arrives while either side
       restarts
     - 2.2
   * - a cut write made twice
     - a request for a core access rises with the previous request's
       address, data or direction, so that an access is made twice or one
       access takes the place of another
     - ``hresetn`` is asserted inside the setup window of the ``hclk`` edge
       that raises a request; releases 1.2 to 2.1 and 3.0
     - assert ``hresetn`` on the falling edge of ``hclk``, or only while no
       core access is in progress
     - 2.2
   * - release of ``hresetn`` not timed
     - the block's constraints bound ``hresetn`` by 12.5 ns (10.0 ns in
       release 3.0) from the pin, with no recovery or removal check against
       ``hclk``; a release that some flops take an edge later than others
       can leave ``hreadyout`` low with the slave idle (the bus hangs until
       the next ``hresetn``), give a zero-wait OKAY for an access that is
       then made, or set an ``IRQ_STATUS`` bit with no event
     - every release before 2.2, and release 3.0
     - release ``hresetn`` at the pin about the falling edge of ``hclk``;
       the paths from the pin to the flops that it clears took at most
       3.8 ns at the slow corner in release 2.1 (run 22)
     - 2.2
   * - ``read_reaches_counter`` fails in simulation
     - the verify lanes' assertion fires at the first edges of RANSAC's
       clock after a core reset that cut RANSAC, and a simulation with
       assertions on stops; the results are right
     - ``rst_n`` asserted while RANSAC's verify windows are under way, then
       another frame registered; every release before 2.2, and release 3.0
     - simulate with assertions off after such a reset
     - 2.2
   * - FIFO pointers left at their power-up values
     - the first frame after power-up gives no result, ``SKIP_COUNT[31:16]``
       counts up to 16 bad frames that were never sent and sets
       ``IRQ_STATUS.frame_skipped``, and ``PIXEL_DROPS`` counts pixels that
       arrived at the rated rate; the core can take FIFO words that were
       never written
     - ``rst_n`` and ``pix_rst_n`` are not low together at any time after
       power-up, and the power-up state leaves a pointer's binary and Gray
       counts apart; release 2.2
     - keep ``rst_n`` and ``pix_rst_n`` low together for at least two
       ``pix_clk`` periods after power-up
     - 2.3

Scan
----

In mode ``shift`` the tester drives ``clk``, ``pix_clk`` and ``hclk`` at
20 MHz in phase, holds ``rst_n``, ``pix_rst_n`` and ``hresetn`` high and
``test_mode`` at 1, and raises ``scan_en``. Eight chains run from
``scan_in[i]`` to ``scan_out[i]``. The SRAMs are not in the chains.

Release 3.0
-----------

Release 3.0 changes no port, no cycle and no register against release 2.1.
Its ``clk`` may run at a period of 10.0 ns or more, against 12.5 ns for the
earlier releases, and every figure above that is given in core cycles holds
at that period. The transform outputs keep the chip's 6.0 ns outside the
block, so their budget inside the block falls from 6.1 ns to 3.6 ns. The
pixel and bus clocks and the resets behave as in release 2.1, and the
errata table applies to it as to release 2.1.
