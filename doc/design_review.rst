Design review
=============

The plan was checked before design work by reading and arithmetic against
the requirements. Each fault below was
shown with a failing case. The plan was corrected for each, and the last
column names the test or run that covers it and where it stands.

Status is one of: open (no test or run yet), passing, or failing. Run 07 is
the whole sign-off whose bench, clock report and scan shift runs give it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - test or run, status
   * - R1
     - Redrawing unmatched indices takes about 469 draws a hypothesis at
       K = 256 and M = 3, about 38,000 cycles for 64 hypotheses against the
       10,000-cycle limit; an 8-bit LFSR never draws keypoint 0.
     - high
     - One bounded draw each from the matched-entry map (see C1 for the
       rank rule that replaced the first-at-or-after rule), samples drawn
       and read ahead in free port cycles.
     - bench run ``draws`` (K = 256 with M = 3 and keypoint 0, M = 4,
       M = 24, K = 12 all matched); passing (run 09)
   * - R2
     - A synchroniser on ``hresetn`` loses a NONSEQ write in the first
       ``hclk`` cycle after reset; the same for an early ``pix_sof``.
     - high
     - ``hresetn`` used directly; the first accepted ``pix_clk`` cycle after
       ``pix_rst_n`` is stated in the interface description.
     - bench runs ``reset_core``, ``reset_pixel`` and ``reset_bus``; passing (run 09)
   * - R3
     - Scan shift through the core reset synchroniser clears about 8,000
       flops, so no chain shifts.
     - high
     - In ``test_mode`` each synchronised reset is taken from its pin.
     - scan shift simulation through every chain with the reset pattern;
       passing (run 09)
   * - R4
     - A threshold written in the last line of frame N splits frame N's
       hypotheses between two tolerances, depending on blanking.
     - medium
     - Threshold snapshot at each start of frame, carried in a detection
       and a registration bank.
     - bench run ``short`` with 0, 3, 7 blank lines and 30,000 cycles; passing (run 09)
   * - R5
     - Collinear matches give det = 0 in every hypothesis; one outlier gives
       b = -8.0, which wraps in Q2.22.
     - medium
     - Degenerate hypotheses (det = 0 or any overflow) never selected; best
       select starts from the identity and needs a strictly larger count.
     - bench run ``degenerate``; model checks of the three triples; passing (run 09)
   * - R6
     - A multiplier shared by solver and verify lanes makes a hypothesis
       252 cycles and 64 of them 16,128 cycles.
     - medium
     - The solver has its own multiplier instance.
     - bench run ``workload``, figure ``post_match_cycles``; passing (run 09)
   * - R7
     - A clkbuf_16 tree from the south-west pin reaches about 4.4 ns at ss,
       over the 4.0 ns limit.
     - high
     - Inverter-pair trunk on wide wires, spine along the band, gates fed
       from ribs, freeze target 3.7 ns.
     - tree-only trial on the first placed netlist, at nominal and 1.1 x
       capacitance on met1 to met3; passing (run 09)
   * - R8
     - The SRAM pin map was wrong: port 1 is read only, and din0, dout0 and
       wmask0 are on the south side at R0.
     - medium
     - Pin sides from the LEF, 80 um edge channels with capture registers,
       transport stage in the verify path.
     - floorplan check in CI (used pin sides); global route of the first
       floorplan; verify latency assertion; passing (run 09)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - test or run, status
   * - C1
     - With only entries 236 to 255 matched, every start index up to 236
       draws entry 236, so about 97% of such frames never leave out a false
       match at 236.
     - high
     - Draw a uniform rank below the number of matches, without repeats,
       and take that matched entry (specification, Draws).
     - model check of the draw rule; bench run ``draws``; passing (run 09)
   * - C2
     - A spine that does not delay near sinks gives about 1.7 ns of skew
       against 0.7 ns.
     - high
     - Near ribs are delayed to match the far ones; near sinks are no longer
       left early.
     - clock trial and the insertion and skew script on every routed run;
       passing (run 09)
   * - C3
     - A short frame with no keypoints ends while the previous frame is
       still registered, and its matching would disturb that frame.
     - medium
     - A frame that ends during registration is overrun and skipped whole.
     - bench run ``overrun``; passing (run 09)
   * - C4
     - Samples read at the end of window h are too late to solve h + 1
       during window h, so the lanes wait up to 120 cycles a window.
     - medium
     - Samples of h + 2 are read at the end of window h and solved during
       window h + 1; hypotheses 0 and 1 are read before the first window.
     - bench runs ``workload`` and ``draws``, figure ``post_match_cycles``;
       passing (run 09)
   * - C5
     - A core reset asserted during a map write can corrupt another map
       entry, and nothing invalidates the map.
     - medium
     - ``rst_n`` clears ``map_ready``; frames are ignored until software
       reloads the map and sets it.
     - bench runs ``reset_core``, ``reset_pixel`` and ``reset_bus``; passing (run 09)
