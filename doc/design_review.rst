Design review
=============

The plan was checked before design work by reading and arithmetic against
the requirements. Each fault below was
shown with a failing case. The plan was corrected for each, and the last
column names the test or run that covers it and where it stands.

Status is one of: open (no test or run yet), passing, or failing. The runs
named are the whole sign-offs whose bench, clock report and scan shift runs
give it: run 10 for the frozen design and run 11 for the late kit update's
ECO.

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

Third review: closure and the late kit update
---------------------------------------------

The closure of the frozen design and the plan for the late kit update were
checked by reading and arithmetic against the run 09 layout, its sign-off
figures and the installed kit.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - test or run, status
   * - U1
     - In shift the tester drives the three clocks in phase, yet both modes
       cut hold between every pair of clocks. The four lockup latches were
       never timed for hold across domains, so a latch moved onto the
       capturing clock passed every check.
     - high
     - Shift times the three clocks as one synchronous group; the
       asynchronous bounds apply in the functional mode only.
     - shift-mode setup and hold through each lockup latch at ss and ff in
       the sign-off timing; the same latch on the capturing clock fails hold
       by 0.36 ns at ff (run 10 record); passing (run 10)
   * - U2
     - With the clocks synchronous in shift, every functional crossing gets
       a D-pin hold check that the scan enable does not remove: a Gray
       pointer bit from a pix_clk flop into a clk synchroniser misses hold
       by about 0.8 ns at ff, and padding every crossing bit would cost its
       functional setup.
     - high
     - In shift only the hold check of functional paths into another
       clock's flop D pins is cut, with its reason; their setup stays timed
       at the shift period, and no hold cell is added on a crossing for
       shift.
     - sign-off slack and exception checks in both modes; passing (run 10)
   * - U3
     - Run 09's tree is 3.917 ns at ss. The update adds 0.06 to 0.09 ns on
       the spine's 2,900 um of met3 alone, so 3.98 to 4.01 ns against
       4.0 ns; the horizontal spine cannot move to met4, which runs
       vertically and carries the power straps. Measured: 4.018 ns at the
       updated capacitance.
     - high
     - A rib head for each half of the band in every channel, clkbuf_8 and
       clkbuf_16 below the ribs, and the spine on met3 with 1.2 um spacing;
       aim 3.75 ns on the installed kit and 3.85 ns at the updated
       capacitance.
     - the project's clock report on the routed frozen layout with the
       installed and the updated extraction rules; passing (run 10: 3.731 ns on the installed kit, 3.829 ns at the updated capacitance; the same after the ECO, run 11)
   * - U4
     - The floorplan sized the die from the synthesised netlist, so a change
       of synthesis settings after RTL freeze moved the outline and every
       pin (0.92 um in run 09).
     - medium
     - Die and core are fixed floorplan settings; the floorplan check fails
       on a die off the fixed outline or utilisation off 46% by more than a
       point.
     - floorplan check in CI; sign-off goal ``die_area_um2``; passing (run 10)
   * - U5
     - The delivered constraints sourced the sign-off helper for the port
       delays, which the chip team does not have.
     - medium
     - The hand-off writes each mode's SDC with the port delays resolved
       against the routed clock arrivals and reads it back on the hand-off
       netlist.
     - ``make handoff``; passing (runs 10 and 11)
   * - U6
     - A Liberty without the banned cells cannot time the frozen layout or
       read its synthesis netlist: hold pads and clock stages lose their
       arcs, and equivalence and gate simulation against the frozen netlist
       stop.
     - high
     - The updated Liberty keeps the banned cells, marked dont_use; the
       banned-instance check holds the ban.
     - the ECO's timing of the frozen layout on the updated kit, the ECO
       sign-off's equivalence and gate simulation on the frozen synthesis
       netlist, and the banned-instance check; passing (run 11)
   * - U7
     - Delay cells cannot be replaced one for one at the fast corner: at ff
       dlygate4sd3_1 gives 0.383 ns and the slowest allowed cell,
       clkdlybuf4s50_2, 0.328 ns, so a path padded by two of them at
       +0.080 ns falls to about -0.03 ns.
     - medium
     - Each delay cell is replaced by allowed cells sized for its path's
       hold at ff and setup at ss.
     - the ECO sign-off's hold at ff and setup at ss; the changed-instance
       list; passing (run 11)
   * - U8
     - A banned list typed by hand misses families that the rule covers:
       probe_p_8, probec_p_8 and three lpflow level-shifting buffers are the
       smallest drives of buffer families too.
     - medium
     - The list is generated from the Liberty by rule and compared with the
       specification's table.
     - ``make kit-test`` in CI, which also fails on a kit without a named
       family; passing

Fourth review: spare cells and metal-only changes
-------------------------------------------------

The plan for release 1.1 (spare cells added to release 1.0) and release 1.2
(a first metal-only change on them) was checked by reading against the
sign-off command's notes on frozen layouts and equivalence and the release
1.0 configuration and run record.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - test or run, status
   * - M1
     - A metal-only change made by editing the RTL in place would rebuild
       the frozen synthesis, release 1.0 and release 1.1 from the new RTL.
       The base-layer comparison would then start from a release 1.1 that
       was never released, and the earlier benches would fail on the
       changed testbench.
     - high
     - A change's RTL, model and testbench stand as patches applied to a
       copy with its own design description. The base of release 1.1 is
       recorded in a committed fingerprint, which a rebuilt 1.1 must match
       before a metal-only change starts.
     - ``scripts/fingerprint.py compare`` in ``make spares-checks`` on the
       rebuilt release 1.1; ``make spare-check-test`` in CI shows it
       failing on a base with one cell moved and on a changed poly shape;
       passing (run 12)
   * - M2
     - Plain spare flops would break full scan: a register mapped onto a
       non-scan spare sits outside all eight chains, and a scan check that
       counts only scan masters still passes, as does the shift
       simulation.
     - high
     - Spare flops are ``sdfrtp_1`` with scan enable and scan input tied,
       which a fix joins to its domain's chain by metal. The scan check
       counts every flop master, and every flop but an unused spare must
       be in a chain.
     - the scan check on the release 1.1 layout; ``make spare-check-test``
       shows it failing on a layout with one flop swapped to ``dfrtp_1``
       and on a used spare outside every chain; passing (run 12)
   * - M3
     - About 2% of the cells cannot put every logic cell within 150 um of a
       group: the band alone needs about 48 groups on a lattice and each
       edge channel about 11. A group with one ``buf_4`` and no delay cell
       cannot pad a hold miss of 0.12 to 0.22 ns at ff.
     - high
     - Groups are planned from the layout on staggered rows in the band,
       rows in the edge channels, one in each channel between macros, one
       at each of the four densest windows and one in each pocket left
       beyond reach (120 groups on release 1.0); each group holds one
       ``clkdlybuf4s50_2``.
     - the distance check over every logic cell, which fails with one group
       removed; spares by cell in the run 12 record; passing (run 12: largest distance 135.4 um)
   * - M4
     - A metal-only patch has no antenna repair. A patch net into an SRAM
       input, or any long patch net, can break the antenna rule, and the
       ECO's route stage repairs by inserting diodes, which the base-layer
       comparison forbids.
     - high
     - Each group holds two ``diode_2``; in a metal-only change antennas
       are repaired only by joining spare diodes or by a jump to a higher
       metal.
     - release 1.2's antenna stage (no violation after the route, so no
       spare diode joined) and its base-layer region compare; passing
       (run 14)
   * - M5
     - Signing off only the newest configuration lets a change to a shared
       file (common sign-off settings, constraints, setup or ECO scripts)
       break the frozen design or release 1.0 unseen, while ``make
       signoff`` still ends in SIGNOFF PASS.
     - high
     - ``make signoff`` builds every layout of the chain and runs the whole
       sign-off and the project's checks on each, each on its own kit.
     - the clean-checkout ``make signoff`` of run 12, with the frozen
       design, release 1.0 and release 1.1 each signed off; passing (run 12)

Fifth review: release 1.2, two errata fixed in metal
----------------------------------------------------

The plan for release 1.2 was checked by working the errata's cases through
the bus slave and core registers cycle by cycle, and by reading the base
comparison and the ``[frozen]`` settings against the release 1.1 layout.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - test or run, status
   * - N1
     - A request tag cleared by ``hresetn`` leaves the fault: two pulses
       give the access after them the same tag as the cut one, which then
       takes the cut access's late acknowledge. With ``hclk`` at 20 ns the
       request is low from 10 to 120 ns, so at ``clk`` 125 ns the core can
       miss the cut, serve the cut write after the next request is raised
       and then hold that request forever. A bench that stops at ``clk``
       100 ns does not see it.
     - high
     - ``hresetn`` no longer cuts the handshake: the request stays up until
       acknowledged, its response is dropped, and no new request is raised
       until the old handshake is idle (specification, Release 1.2). The
       bench adds ``clk`` 125 ns and a stretched core period.
     - the bench's ``hresetn`` cuts of reads and writes at ``clk`` 125 to
       12.5 ns and with a stretched period, failing on release 1.1; the
       free-clock proof ``tests/errata/stale_response.py``, failing on
       release 1.1 and holding on release 1.2; passing (run 14)
   * - N2
     - A two-flop synchroniser of ``hresetn`` on ``clk`` misses a one-cycle
       pulse between slow core edges, and where it catches one it acts
       after the stale acknowledge. An asynchronous clear would act in
       time but could clear the access state just before an edge that
       loads the core's address or drops the map's chip select, clears it
       in scan shift, and falls under the common ``hresetn`` crossing entry
       unjudged.
     - high
     - Nothing derived from ``hresetn`` enters the core domain.
     - the crossing check of the release 1.2 sign-off with the release 1.1
       entries; the four-state reset check on the copy's RTL; passing
       (run 14)
   * - N3
     - The release 1.1 fingerprint cannot pass on any metal-only change. A
       via onto a spare output holds an li1 square inside the pin, which
       changes the instance digest although the li1 mask is unchanged.
     - high
     - Base layers are compared as flattened, merged regions of each layer
       against a reference written from the rebuilt release 1.1 once its
       fingerprint compare passed; the changed masks are listed the same
       way. The sign-off command's ``frozen`` item for li1 counts such vias
       too, so the nets that the change reconnects are listed under
       ``except`` with that reason.
     - ``make metal-check-test`` in CI (via on a pin passes, li1 outside a
       pin fails); ``make metal-region-trial`` on the rebuilt release 1.1;
       the region compare of release 1.2; passing (run 14)
   * - N4
     - The ``[frozen]`` layer list named the changed layers, while the
       command's ``layers`` are those that must stay unchanged, so no
       release could pass and nothing held via4 or met5. The route stage
       also removed the met5 fill, which the final stage did not redraw.
     - medium
     - ``layers = ["li1", "via4", "met5"]`` with the changed layers named in
       the reason; the route stage removes only met1 to met4 fill.
     - the ``frozen`` item of the release 1.2 sign-off; the region compare
       showing li1, via4, met5 and the met5 fill unchanged; passing
       (run 14)
   * - N5
     - A ``STATUS`` read samples the register once, and back-to-back reads
       sample at least seven core edges apart, so one poll per frame sees
       the two-cycle ``STATUS.matching`` pulse about once in seven frames
       without keypoints.
     - medium
     - About 14 short frames without keypoints, the first read one core
       cycle later in each, so that the reads cover every core cycle from
       frame end to RANSAC start.
     - the bench's ``STATUS`` check, failing on release 1.1; the proof
       ``tests/errata/status_matching.py``; passing (run 14)

Sixth review: release 2.0, a compact derivative
-----------------------------------------------

The plan for release 2.0 (release 1.2's function in a 2:1 die of at most
4.60 mm2, built anew from synthesis on the updated kit) was checked by
reading it against the requirements, the floorplan, clock tree and spare
sections of this specification, the run records of releases 1.1 and 1.2, the
clock tree settings, the locked limits and the sign-off command's rules on
locks and ``[frozen]``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - test or run, status
   * - P1
     - The derivative's outline had no locked limit. A die of 4.60 mm2 is
       21% under the 46% outline's locked goal (5,855,000 to 5,868,000 um2),
       so its configuration could not include the released limits, and a
       configuration without locked limits of its own would be judged on
       limits that the project writes, clocks, port budgets and IR drop
       among them.
     - high
     - The derivative's limits are locked in their own file: the released
       limits with a die-area goal of at most 4,600,000 um2 in place of the
       46% outline's. Releases 1.0 to 1.2 keep the 46% goal.
     - the lock check and the ``--release`` sign-off of
       ``genoa_lre_compact`` in ``make signoff``; passing (run 16)
   * - P2
     - A spare flop pair placed inside its group becomes a clock leaf of its
       own. The tree clusters at most 32 sinks within 100 um, and the
       free-running sinks stand a median 470 um from release 1.1's groups,
       so about 100 new leaves and branches into the edge channels would
       appear; release 1.1's trial of that added about 100 mm of clock wire
       and missed hold at ff by 0.153 ns.
     - medium
     - Each pair stands beside the free-running core sink nearest its
       group, placed before the tree so that it joins that sink's cluster;
       a spare flop that the tree builder still leaves on a leaf without a
       core flop is moved to the nearest core leaf, and the emptied leaf
       buffer goes. The tree trial on the first placed netlist includes the
       spares.
     - the spare check's ``flops`` item (every spare flop on a free-running
       leaf that clocks a core flop); the project's clock report of release
       2.0 against the 3.9 ns aim; the sign-off's clock slew; passing
       (run 16)
   * - P3
     - The chip's IR budget breaks. The chip's grid was planned for the
       block's 0.386% (6.94 mV), leaving 1.61% to the top. A die about
       1,520 um tall at the released met5 pitch has about 55 straps a net
       instead of 71, each carrying about 30% more current, so the block's
       drop rises to about 0.5% and the sum passes 2%. The supply ports are
       outside ``[frozen]``, so no check would see the changed feed points.
     - medium
     - The met5 pitch falls from 27.2 to 20.4 um, so that each net has 73
       straps across the shorter core, against 71 in release 1.2, and no
       strap carries more current than there. The hand-off lists the new
       feed points and the integration notes give the block's share.
     - the IR item of release 2.0's sign-off, at most 0.39% on each rail;
       the feed-point list of the 2.0 hand-off; passing (run 16)
   * - P4
     - The request register and request fields of release 1.2's bus slave
       have no reset, and the request is cleared at power-up only while
       ``hclk`` runs and ``rst_n`` is low. The plan took it that a request
       powering up at 1 with ``hclk`` stopped through the core's reset makes
       the core serve an access that no master made.
     - medium
     - The power-up rule (at least three ``hclk`` cycles while ``rst_n`` is
       low) is stated in the interface's resets section and the integration
       notes, and the errata table lists the case for releases 1.2 and 2.0
       with the rule as the workaround. The function of 2.0 stays release
       1.2's.
     - ``tests/errata/power_up.py`` on the release 1.2 RTL
       (``make power-up-proof``): no access that no master made is served,
       with or without the rule, because the core holds ``core_up`` low
       while it sees a request; with ``hclk`` stopped ``core_up`` rises late
       and, with ``hresetn`` released on the first ``hclk`` edge, an
       ``IRQ_STATUS`` event bit is set with no core event (both fail, as
       required); with the rule both hold. A variant without the core's
       hold-off shows the spurious access. Passing (run 16)

The review's figures for P4 were corrected by the proofs: breaking the
power-up rule costs a late ``core_up`` and a false interrupt bit, not a
spurious access. The rule and the errata entry stand as planned.

Seventh review: release 2.1, a functional ECO on release 2.0
------------------------------------------------------------

The plan for release 2.1 (the bus side's handshake registers cleared by the
core's reset through a reset synchroniser on ``hclk``, put into release
2.0's routed layout by an ECO on all layers) was checked by reading it
against the requirements, the bus slave, bus registers and core registers
with release 1.2's patch, the interface's resets and errata sections, the
verification plan's items on the power-up and ``rst_n``-free proofs, the
common constraints, the release 2.0 flow and run record, and the sign-off
command's rules on ``[frozen]``, equivalence and locks.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - test or run, status
   * - Q1
     - The clear is asynchronous to ``hclk`` and reaches multi-bit bus logic.
       A core read waits in the request state as the synchronised
       acknowledge rises, and ``rst_n`` falls just before the next ``hclk``
       edge: the state bits, ``hresp``, the error capture and the read-data
       flops each see their input change inside the setup window. An
       IDLE-looking state with ``hreadyout`` low hangs the bus until
       ``hresetn``, an error state with ``hresp`` low ends the access OKAY
       with register-file data, and a ``core_up`` history that takes the new
       value while ``IRQ_STATUS`` misses it never sets
       ``IRQ_STATUS.core_reset``. Proofs with ideal flops cannot see this,
       and the sign-off command does not judge reset-domain crossings.
     - high
     - Every register that the clear does not reset sees a cleared register
       through one flop of its own on ``hclk``. The planned flops beside or
       behind the synchronisers' second stages each failed a locked check
       (specification, *Release 2.1*), so the clear resets the first stages
       alone and the second stages, which keep no reset, are those flops;
       the request register, which the clear resets, is seen by the
       transfer state through a flop of its own (``request_seen``), which
       the per-flop proof showed to be needed. The proofs let each
       receiving flop take the old or the new value at the edge where the
       clear lands.
     - ``tests/errata/core_reset.py`` (``make func-proof``): every check
       holds on release 2.1 and fails on the variants with both stages of
       the synchronisers cleared or with the state reading the request
       directly; passing (run 18)
   * - Q2
     - The planned bench checks cannot fail on release 1.2. With every
       register without reset at 0, release 1.2 starts as release 2.1 does;
       with all at 1 the acknowledge drops the request at the first edge and
       the toggles flush before events are trusted. The ``IRQ_STATUS``
       erratum needs a mix of values, and the two-requests case needs a core
       clock that slows after start-up.
     - medium
     - Each bench check is built from a proof's counterexample on release
       1.2 (each register bit's power-up value, the clock-edge schedule, the
       ``hresetn`` edge) and is seen to fail on release 1.2's copy. The
       interface gives when ``BUS_STATUS.core_up`` first reads 1 after a
       late ``hclk`` start.
     - ``make func-bench``: release 2.1's bench patch fails on release
       1.2's copy in its new checks alone and passes on release 2.1's;
       passing (run 18)
   * - Q3
     - Stitching the new flops into the nearest chain can add clock-domain
       changes without lockup latches: the nearest link to the bus slave may
       be a ``clk`` flop of the core registers, and a short-tree ``hclk``
       flop driving a ``clk`` scan input can miss hold in shift at ff.
     - low
     - The new flops join the ``hclk`` piece of a chain beside the bus
       slave's flops (the reset synchroniser after ``core_up``'s second
       stage, ``request_seen`` after the request); the chains keep four
       lockup latches.
     - the scan check (chain lengths, lockup latches), the shift simulation
       and the shift-mode hold of release 2.1's sign-off; passing (run 18)
   * - Q4
     - The hold aim named the worst path of release 2.0 (+0.025 ns into a
       verify lane's scan input), which lies outside what the ECO may touch.
     - low
     - The aim of +0.05 ns applies to the new and changed paths; the rest
       stays as release 2.0 built it, at least 0, with the worst path listed.
     - ``make func-paths`` (setup and hold through every changed net on the
       extracted layout) and release 2.1's sign-off hold figure at ff;
       passing (run 18)
   * - Q5
     - The configuration had no bounds of its own on the change, while
       releases 1.0 to 1.2 bound theirs.
     - low
     - Goals on ``cells_added``, ``cells_removed``, ``cells_moved`` and
       ``nets_rerouted`` from the fix's list (``eco/func/fix.tsv``).
     - the goals item of release 2.1's sign-off, and the change check's
       comparison of the changed instances with the fix's list; passing
       (run 18)

Eighth review: release 3.0, a 100 MHz speed grade of the compact part
---------------------------------------------------------------------

The plan for release 3.0 (release 2.1's function with ``clk`` at 10.0 ns in
release 2.1's outline and pins, built anew from synthesis, with any pipeline
cut as a further patch) was checked by reading it against the requirements,
the compact part's locked limits, the RANSAC unit, verify lanes, matcher
lanes, core registers and testbench, the common sign-off settings and
constraints, the records of releases 2.0 and 2.1 and the sign-off command's
rules on port budgets and limits. The runs named are runs 19 and 20 in the
workspace, neither of them from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - test or run, status
   * - S1
     - A seventh verify-lane stage collides with the RANSAC handover. An
       entry read in cycle c is counted in cycle c + 6, and the handover
       (``count_clear``, next hypothesis, best select) is cycle 2 of the next
       window. At 256 keypoints entries 254 and 255 are counted in cycle 1;
       a seventh stage counts them in cycle 2, where ``count_clear`` wins,
       so a hypothesis with either as an inlier scores low and the workload
       frame differs from the model. The lane's own 7-cycle assertion still
       passes.
     - high
     - The lane keeps 6 stages. A long path in the lane would be cut by a
       copy of the hypothesis's coefficients beside each lane, and a stage
       would move the handover, solver start and finish with it and count
       in the post-match figure. No ``clk`` path missed, so no stage was
       added.
     - the locked workload at 256 keypoints on release 2.1's copy at
       10.0 ns passes (run 19); ``make fast-handover``, the RANSAC unit bench
       with a handover checker, passes on release 3.0's copy and fails on
       copies with a seventh and an eighth stage (run 21); passing
   * - S2
     - The core side of the bus crossing cannot take a cycle. The core
       registers sample ``STATUS`` and raise the acknowledge on the 4th
       ``clk`` edge after the request rises, and the locked ``overrun`` run
       aims every ``STATUS`` read at that edge. One more core cycle moves the
       sample by 10 ns, half an ``hclk`` period, and in half the alignments
       the read fails as out of step. A flop on ``core_up`` moves its rise
       from the 18th edge, which the ``core_up`` time check holds.
     - high
     - The handshake's latency is fixed at edges 1 to 4 and the 18th edge
       for ``core_up``. A failing path there is closed by placement and
       sizing, never by a stage. None failed, and no stage was added.
     - release 2.1's 10 bus proofs hold on release 3.0's copy (``make
       fast-proof``, run 21); the ``core_up`` time check passes at 10.0 ns
       (run 19); passing, with the ``overrun`` run under S7
   * - S3
     - The sign-off would time the design at 12.5 ns. The released common
       settings put both modes on ``constraints/``, whose clocks and bounds
       are 12.5 ns, and an included file cannot be overridden. Editing
       ``constraints/`` changes releases 1.0 to 2.1 and fails the
       released-sources digest, and the flow and hand-off read the same
       files.
     - high
     - Release 3.0 has its own constraint set at 10.0 ns
       (``fast/constraints``), its own common settings
       (``signoff/genoa_lre_fast.common.toml``) and a design description at
       10.0 ns. ``constraints/`` and ``signoff/genoa_lre.common.toml`` stay
       as released.
     - the sdc and constrained items of release 3.0's sign-off pass at
       10.0 ns (run 21); the released-sources digest (``make
       metal-sources``, in CI) passes; passing
   * - S4
     - The utilisation figure was wrong. Release 2.0's cells and macros in
       its core with 4 to 8% more cell area give 60.2 to 60.6%, not 62%,
       and at 62% the floorplan check (60% within 1 point) fails.
     - low
     - About 60.5%, at most 61%, which allows about 58,600 um2 (11%) of
       added cells.
     - release 3.0's floorplan check: 59.25% placed, 59.79% after the tree
       (run 21); passing
   * - S5
     - The post-match spare is per window, not per frame. At 256 keypoints
       the window may grow from 132 to 151 cycles, and its floor of 124
       cycles is set by the solver's 111 steps. A cut in the division's
       quotient loop gives a window of about 220 cycles and about 14,400
       cycles after matching, against 10,000.
     - low
     - The per-window limit is stated, and solver cuts go in its multiplier
       or accumulator, never in the quotient loop. No solver cut was needed.
     - the locked workload's post-match time, 8,762 cycles at 10.0 ns (run
       19); passing
   * - S6
     - The matcher cut that the plan proposed already exists: each lane
       registers its distance and window test before the keep-nearest
       compare, and passes run back to back, so a further stage adds one
       cycle a frame, not a fill on every pass.
     - low
     - A broadcast cut would go before the XOR as a second copy level, with
       the load, update, zero, write and last controls moved by the same
       cycle, and the specification would state one more cycle of matching.
       No matcher cut was needed.
     - the locked bench's match results at 10.0 ns (run 19); passing
   * - S7
     - The locked bench had not been run at a 10.0 ns core period. Against
       the bench's 19.998 ns ``hclk`` the phase drifts 2 ps a period, so
       within a frame every reachable ``STATUS`` sample falls the same
       parity of core cycles from the last, and covering cycles 0 to 20
       after a frame's end needs 16 to 18 frames against the ``overrun``
       run's cap of 20.
     - low
     - The locked bench is run unchanged at 10.0 ns on release 2.1's copy
       before any RTL change, and a miss there is listed as a matter of the
       bench, not fixed in the RTL.
     - the ``overrun`` run fails at 10.0 ns on release 2.1's copy, which
       never sampled core cycle 11 (run 19), and stands in
       ``signoff/pending``; failing
