Genoa-LRE microarchitecture
===========================

The top module ``genoa_lre`` holds the units below and nothing else but
wiring. Signals between units are in the core clock domain unless a table
says otherwise. A pulse is high for exactly one ``clk`` cycle. A level named
``cfg_*`` comes from ``core_registers`` and changes only on a bus write.

SRAM timing
-----------

Every SRAM registers its inputs on the rising edge of ``clk`` and gives read
data after the falling edge. The data is captured by a register at the macro
pins on the next rising edge, and is unknown at the pins in any other cycle.
So a read whose address is registered at edge N has its data in the capture
register after edge N+1, and a unit never uses the pins in a cycle after no
read. A port 0 write and a port 1 read never meet on one address in one
cycle.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - module
     - ports
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``; the kit's
       ``sdlclkp``, so ``enable`` is latched while ``clk`` is low
   * - ``reset_sync``
     - ``clk``, ``rst_n_in``, ``test_mode``, ``rst_n_out``
   * - ``sync_2ff``
     - ``clk``, ``rst_n``, ``d``, ``q``, parameter ``WIDTH``
   * - ``sram_1024x8``
     - ``clk``, ``write_enable``, ``write_address``, ``write_data`` (port 0),
       ``read_enable``, ``read_address``, ``read_data`` (port 1)
   * - ``sram_256x32``, ``sram_512x32``
     - ``clk``, ``port0_enable``, ``port0_write``, ``port0_address``,
       ``port0_write_data``, ``port0_read_data``, ``port1_enable``,
       ``port1_address``, ``port1_read_data``

Pixel input and front end
-------------------------

``pixel_fifo`` crosses pixels from ``pix_clk`` to ``clk`` with Gray-coded
pointers and a link handshake: each side holds its pointer at 0, and drops
what it would exchange, until it has seen the other side up after that
side's reset. ``line_buffers``, ``hessian`` and ``detector`` form the front
end. The detector drains its pipeline after the frame's last pixel and then
reports the frame's end.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``pixel_valid``, ``pixel_sof``, ``pixel_eol``, ``pixel_eof``,
       ``pixel_data[7:0]``
     - ``pixel_fifo`` to front end
     - one pixel a cycle at most
   * - ``pixel_link_down``
     - ``pixel_fifo`` to front end
     - level: the pixel side is in reset or not yet acknowledged; an open
       frame is bad
   * - ``pixel_drops_gray[15:0]``
     - ``pixel_fifo`` (``pix_clk``) to ``register_file``
     - Gray-coded saturating count of dropped pixels
   * - ``frame_start``
     - front end to ``frame_control``
     - pulse at an accepted start of frame
   * - ``frame_end``, ``frame_bad``, ``frame_overrun``,
       ``frame_keypoints[8:0]``
     - front end to ``frame_control``
     - pulse at the end of an accepted frame, after the last keypoint
       write, with its status and ``K``
   * - ``registration_busy``
     - ``frame_control`` to front end
     - level: a frame is being registered; a keypoint found meanwhile makes
       the frame overrun
   * - ``kp_write``, ``kp_index[7:0]``, ``kp_word0[31:0]``,
       ``kp_word1[31:0]``
     - ``detector`` to ``keypoint_table``
     - write of one keypoint entry, both words

The front end samples ``cfg_enable``, ``cfg_map_ready`` and
``cfg_vessel_threshold`` at each start of frame.

Frame control
-------------

``frame_control`` snapshots ``cfg_window_x``, ``cfg_window_y``,
``cfg_max_distance``, ``cfg_tolerance`` and ``cfg_seed`` at ``frame_start``
into the detection bank, and at a good ``frame_end`` copies that bank to the
registration bank and starts the matcher. When the matcher is done it starts
RANSAC, and when RANSAC is done it hands the result to the transform port.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``match_start``, ``match_keypoints[8:0]``, ``match_window_x[9:0]``,
       ``match_window_y[8:0]``, ``match_max_distance[5:0]``
     - ``frame_control`` to ``matcher``
     - pulse and registration-bank levels
   * - ``match_done``, ``matched_map[255:0]``, ``match_total[8:0]``
     - ``matcher`` to ``frame_control`` and ``ransac``
     - pulse, then levels held until the next ``match_start``
   * - ``ransac_start``, ``ransac_keypoints[8:0]``, ``ransac_matches[8:0]``,
       ``ransac_tolerance[7:0]``, ``ransac_seed[15:0]``
     - ``frame_control`` to ``ransac``
     - pulse and levels
   * - ``ransac_done``
     - ``ransac`` to ``frame_control``
     - pulse: RANSAC has finished
   * - ``result_a`` to ``result_f[23:0]``, ``result_inliers[8:0]``
     - ``ransac`` to ``transform_port`` and ``core_registers``
     - held from ``ransac_done`` to the next ``ransac_start``
   * - ``result_valid``
     - ``frame_control`` to ``transform_port`` and ``core_registers``
     - pulse one cycle after ``ransac_done``: a result is ready
   * - ``result_dropped``
     - ``transform_port`` to ``core_registers``
     - pulse
   * - ``frame_skipped_bad``, ``frame_skipped_overrun``,
       ``frame_registered``, ``registered_keypoints[8:0]``,
       ``registered_matches[8:0]``
     - ``frame_control`` to ``core_registers``
     - pulses for the counters and interrupts; ``frame_registered`` is
       ``result_valid``, with the two counts as levels
   * - ``phase_detecting``, ``phase_matching``, ``phase_ransac``
     - ``frame_control`` to ``core_registers``
     - levels for ``STATUS``

Keypoint table and reference map
--------------------------------

``keypoint_table`` holds the two 256 x 32 SRAMs, muxes their ports between
clients by request, and has the capture registers at the pins. Only one
client at a time uses a port, except the bus, which waits. Read data is
given to every client.

.. list-table::
   :header-rows: 1

   * - port
     - clients, highest first
   * - port 0, both SRAMs
     - ``detector`` write, ``matcher`` write-back of word 0, ``ransac`` read
       (verify lane 0 and samples), bus read
   * - port 1, both SRAMs
     - ``matcher`` query read, ``ransac`` read (verify lane 1 and samples)

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``mq_read``, ``mq_index[7:0]``
     - matcher query read on port 1
   * - ``mw_write``, ``mw_index[7:0]``, ``mw_word0[31:0]``
     - matcher write-back on port 0, word 0 only
   * - ``rv_read0``, ``rv_index0[7:0]``, ``rv_read1``, ``rv_index1[7:0]``
     - RANSAC reads on port 0 and port 1
   * - ``bus_kt_read``, ``bus_kt_index[7:0]``, ``bus_kt_grant``
     - bus read on port 0; ``bus_kt_grant`` is the pulse in the cycle the
       read is made
   * - ``kt_port0_word0``, ``kt_port0_word1``, ``kt_port1_word0``,
       ``kt_port1_word1`` (32 bits each)
     - capture registers, one cycle after the read edge

``reference_map`` holds the two 512 x 32 SRAMs. Port 1 streams to the
matcher (``rm_read``, ``rm_index[8:0]``, captured as ``rm_word0`` and
``rm_word1``). Port 0 serves the bus (``bus_rm_enable``, ``bus_rm_write``,
``bus_rm_index[8:0]``, ``bus_rm_word``, ``bus_rm_write_data[31:0]``, read
data ``bus_rm_read_data[31:0]`` two cycles after the request).

Matcher and RANSAC
------------------

The map streams past the lanes one entry a cycle. Lane ``l`` starts its
512-entry window at entry ``l`` and wraps from 511 to 0, so the lanes finish
one a cycle in keypoint order. A query is loaded on port 1 just as its lane
starts, and the lane's result is written back on port 0 just as it finishes,
so a lane needs no second query or result register. A marker bit in each
lane restores the rule of the first smallest distance across the wrap.
Matching takes ``ceil(K / LANES) x 512 + ((K - 1) mod LANES) + 9`` cycles
(11,276 at K = 256 and 12 lanes). The reference word is registered at the
map's pins and copied by a register tree, one copy for at most four lanes.

RANSAC holds the sampler, the solver with its own Booth multiplier, and two
verify lanes with four multipliers each. During verify window ``h`` the lanes
count ``h``, the solver solves ``h + 1`` and the sampler draws ``h + 2`` and
reads its samples in the window's last port cycles.

Bus
---

``ahb_slave`` (``hclk``) decodes transfers, answers bus registers with no
wait, and passes core accesses through a four-phase handshake to
``core_registers`` (``clk``), which holds the core registers and reaches the
map and the table.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``access_request``
     - ``ahb_slave`` (``hclk``) to ``core_registers``
     - four-phase request, synchronised in ``core_registers``
   * - ``access_write``, ``access_address[15:0]``,
       ``access_write_data[31:0]``
     - ``ahb_slave`` to ``core_registers``
     - held while ``access_request`` is high
   * - ``access_acknowledge``
     - ``core_registers`` (``clk``) to ``ahb_slave``
     - four-phase acknowledge, synchronised in ``ahb_slave``
   * - ``access_read_data[31:0]``, ``access_error``
     - ``core_registers`` to ``ahb_slave``
     - held while ``access_acknowledge`` is high
   * - ``core_up``
     - ``core_registers`` to ``ahb_slave``
     - level: the core has been out of reset for 15 cycles with no request
       pending; synchronised once in ``ahb_slave``
   * - ``core_up_hclk``
     - ``ahb_slave`` to ``register_file``
     - the synchronised ``core_up``
   * - ``register_index[2:0]``, ``register_write``,
       ``register_write_data[3:0]``, ``register_read_data[31:0]``
     - between ``ahb_slave`` and ``register_file`` (``hclk``)
     - zero-wait access to the bus registers
   * - ``event_result_toggle``, ``event_skip_toggle``,
       ``event_drop_toggle``
     - ``core_registers`` to ``register_file``
     - toggles, synchronised in ``register_file`` into interrupt bits
   * - ``cfg_enable``, ``cfg_map_ready``, ``cfg_vessel_threshold[7:0]``,
       ``cfg_window_x[9:0]``, ``cfg_window_y[8:0]``,
       ``cfg_max_distance[5:0]``, ``cfg_tolerance[7:0]``, ``cfg_seed[15:0]``
     - ``core_registers`` to the core
     - configuration
