Genoa-LRE implementation
========================

Synthesis, constraints and scan
-------------------------------

The block is synthesised flat from ``rtl/*.v`` with ``genoa_lre`` as the top,
at a 12.5 ns core clock and the slow corner (``sky130_fd_sc_hd__ss_100C_1v60``).
The ten SRAM macros stay black boxes, timed by the typical Liberty of
sky130_sram_macros, which is the only view the kit has. Scan flops, chains and
lockup latches are added during layout, so the synthesised netlist has the
ports of the RTL and ``scan_out`` tied low. The commands of each tool and their
versions are in ``tools/README.rst``.

The block is laid out as one flat level, with no hardened partition inside
it: the SRAMs are the kit's macros. Flat timing across a hierarchy (a top
that reads its partitions' netlists and parasitics) therefore does not
apply to it, and the sign-off command's ``levels`` check finds no hardened
block to judge (not applicable in run 09). At chip level the block is
itself a partition, with the views described in the integration notes.

Constraints
~~~~~~~~~~~

Each sign-off mode has its own SDC file, and both source
``constraints/genoa_lre_common.sdc`` for everything but the clock periods and
the case analysis. Synthesis and layout read a third file with the functional
clocks and no case analysis, so that the shift paths and the reset bypass are
repaired as well.

.. list-table::
   :header-rows: 1

   * - file
     - use
     - ``clk``, ``pix_clk``, ``hclk`` (ns)
     - ``scan_en``, ``test_mode``
   * - ``constraints/genoa_lre_func.sdc``
     - mode ``func``
     - 12.5, 25.0, 20.0
     - 0, 0
   * - ``constraints/genoa_lre_shift.sdc``
     - mode ``shift``
     - 50.0, 50.0, 50.0
     - 1, 1
   * - ``constraints/genoa_lre_flow.sdc``
     - synthesis, layout
     - 12.5, 25.0, 20.0
     - free

Setup uncertainty is 0.4 ns on ``clk``, 0.8 ns on ``pix_clk`` and 0.6 ns on
``hclk``, and hold uncertainty is 0.05 ns on all three, in both modes. Every
input, the clocks included, is driven by ``sky130_fd_sc_hd__buf_4``. Outputs
carry 10 fF, and the transform outputs 20 fF. Cells and nets are derated by
5% early and late, and the SRAM macros by 10% because they have a typical view
only.

Port delays count from the mean clock arrival at the registers, through the
sign-off helper ``at_mean_arrival``. Before the clock tree is built this gives
the clock alone. After the tree, the flow sets ``::clock_tree_built`` to 1 and
sources the SDC again, and the delays then refer to the register whose clock
arrives nearest the mean, at every corner. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (ns)
     - output (ns)
   * - ``pix_valid``, ``pix_sof``, ``pix_eol``, ``pix_eof``, ``pix_data``
     - ``pix_clk``
     - 10.0
     -
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``,
       ``hprot``, ``hmastlock``, ``hready``, ``hwdata``
     - ``hclk``
     - 10.0
     -
   * - ``hreadyout``, ``hresp``, ``hrdata``, ``irq``
     - ``hclk``
     -
     - 9.0
   * - ``xf_ready``
     - ``clk``
     - 6.0
     -
   * - ``xf_valid``, ``xf_a`` to ``xf_f``, ``xf_inliers``
     - ``clk``
     -
     - 6.0
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 40% of the period
     - 40% of the period

The three resets are asserted asynchronously and have no input delay.
``rst_n`` and ``pix_rst_n`` are released through a synchroniser and ``hresetn``
by the bus system on ``hclk``. Each is bounded instead by a 12.5 ns
``set_max_delay -ignore_clock_latency`` from its port, with no hold check. No
reset is held constant in any mode, so that the bypass of the reset
synchronisers in ``shift`` is timed too. Every chain begins and ends on a
``clk`` register, so the scan ports are timed on ``clk``.

The three clocks are timed as asynchronous in both modes, although the tester
drives them in phase in ``shift``. Each ordered pair of clocks with paths
between them has a ``set_max_delay 12.5 -ignore_clock_latency`` and a hold
false path, and no clock groups are used, so that every crossing keeps a
bound. No path runs from ``hclk`` to ``pix_clk``, and that pair has no
exception, because an exception that matches no path is refused at sign-off.
A new path between those clocks would then fail the crossing check instead of
passing unbounded. In ``shift`` the crossings within a chain pass through
lockup latches, which hold the data for half a cycle.

The SRAM address and mask pins carry a 0.04 ns transition limit in their
Liberty that no kit cell can meet. Layout reads a copy of the Liberty without
it, and the SDC sets a limit of 0.5 ns for the whole design, which is the
macros' own default for their other inputs. These pins are listed in the
sign-off configuration as held to that limit. In a trial layout the 0.5 ns
limit took about 2,800 more repair buffers than the kit's 1.5 ns, and left
0.35 ns more slack on ``clk``.

Synthesis
~~~~~~~~~

Registers keep their names and polarity one to one with the RTL, so that the
netlist can be compared register by register. Constant and equal registers are
kept too, at a cost of a few percent of cells. The kit cells that the RTL
instantiates (the ``sdlclkp`` clock gates and the reset bypass multiplexers)
are kept as written. Scan flops are not used, because the scan swap needs every
register as a plain flop. Register paths are built with 5% of the period to
spare, for the scan multiplexers that layout adds (0.2 to 0.4 ns at the slow
corner) and for wires. Buffer trees on high-fanout nets are left to layout.
Instance names in the flat netlist begin with the unit's instance name, such
as ``u_matcher.``, so that layout scripts and reports can find units by name.

The figures below are for one snapshot of the RTL, with ``LANES`` at its
default of 12 unless a table says otherwise. Ten of the cells are buffers and
tie cells. The slack is the synthesis estimate of the layout, with ideal clocks
and the SRAMs' typical-only timing, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - instance
     - cells
   * - ``u_ransac``
     - 10,195
   * - ``u_matcher``
     - 5,057
   * - ``u_hessian``
     - 2,085
   * - ``u_core_registers``
     - 1,275
   * - ``u_pixel_fifo``
     - 627
   * - ``u_detector``
     - 524
   * - ``u_line_buffers``
     - 463
   * - ``u_transform_port``
     - 332
   * - ``u_frame_control``
     - 273
   * - ``u_keypoint_table``
     - 216
   * - ``u_ahb_slave``
     - 177
   * - ``u_reference_map``
     - 145
   * - ``u_register_file``
     - 109
   * - ``u_core_reset``, ``u_pixel_reset``
     - 6
   * - top level
     - 134
   * - total
     - 21,618, with 5,605 flops and 10 SRAMs

Each matcher lane costs about 370 cells.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - without buffers and ties
     - flops
     - synthesis estimate of ``clk`` slack (ns)
   * - 8
     - 20,390
     - 20,380
     - 5,186
     - +0.18
   * - 12
     - 21,618
     - 21,608
     - 5,605
     - +0.03
   * - 16
     - 23,328
     - 23,214
     - 6,024
     - -1.67

At 16 lanes the estimate misses on the sampler's rank path in RANSAC, which
does not depend on ``LANES``, once the wires of the larger die are counted. A
trial layout of each netlist, with a first global placement, the scan swap and
stitching and design repair but no clock tree, gave the slacks below at the
slow corner with ideal clocks. These are trial figures.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - placed cells
     - ``clk`` (ns)
     - ``pix_clk`` (ns)
     - ``hclk`` (ns)
   * - 12
     - 26,307
     - +0.20
     - +8.46
     - -0.15
   * - 16
     - 28,101
     - +0.03
     - +9.89
     - -1.17

The ``hclk`` misses are on the bus inputs (``haddr`` to the slave's state
register), whose 10 ns input delay leaves 9.4 ns for the wire from the north
edge and the decode.

Scan
~~~~

After the floorplan, ``flow/genoa_lre/scan_swap.tcl`` replaces every flop by
its scan twin of the same drive (``dfxtp`` by ``sdfxtp``, ``dfrtp`` by
``sdfrtp``, ``dfstp`` by ``sdfstp``, ``edfxtp`` by ``sedfxtp`` and so on).
``SCE`` is joined to ``scan_en``. ``SCD`` is joined to the flop's own output
until the chains are stitched, so that no high-fanout tie net pulls the flops
together in the first placement.

After the first global placement, ``flow/genoa_lre/scan_stitch.tcl`` stitches
eight chains by location, from ``scan_in[i]`` to ``scan_out[i]`` on the south
edge. The rules are these:

- Chains differ in length by one or two flops (700 and 701 flops at 12
  lanes).
- The ``clk`` registers are cut into eight strips from west to east. A chain
  runs north through the west half of its strip and back south through the
  east half, so that it starts and ends near the south edge.
- The ``pix_clk`` and ``hclk`` registers (223 and 185 flops) form runs of
  their own, at most half a chain long, which join the chain of their strip
  between two ``clk`` registers. Every chain begins and ends on ``clk``
  registers, and crosses only between ``clk`` and one other clock.
- A ``sky130_fd_sc_hd__dlxtn`` lockup latch, open while the launching clock is
  low, stands wherever a chain changes clock.
- The first stage of a synchroniser is followed directly by its second stage,
  so that no chain and no run of one clock ends on a first stage.
- The SRAMs are not in the chains.

Where the scan pins are placed before stitching, chain ``i`` takes the strip
under its pins. The chain order is written to ``scan_chains.txt`` in the
layout folder, one line for each chain: the chain's index, then its flops from
``scan_in[i]`` to ``scan_out[i]``, by instance name without escapes. Lockup
latches are named ``scan_lockup_CHAIN_N`` and are left out of the list, since
they add no shift cycle. ``scan_en`` reaches every flop and clock gate, and
its buffer tree is built by design repair in placement. In the trial layout
that tree had 558 buffers in 15 levels, none driving more than 21 loads.

After stitching, every load of a tie net gets a ``conb_1`` of its own unless
it lies within 5 um of the tie (``repair_tie_fanout``). One shared tie drove
twelve constant carry flops of the verify lanes over 0.27 pF of wire and
broke the 0.5 ns slew limit at the slow corner in a trial layout; the repair
added 46 tie cells.

Equivalence
~~~~~~~~~~~

The synthesised netlist is proved equal to the RTL with the stages that
synthesis writes as hints, with all three clocks listed and the SRAMs
compared at their pins. For a netlist with stitched chains, ``scan_en`` is
held at 0 and ``scan_out`` is left out of both designs. The synthesised
netlist at 12 lanes was proved equal in 17 s, and the trial layout netlist
(scan swapped and stitched, with 4,665 repair buffers) in 17 s. The
synthesised netlist with one NAND gate changed to a NOR did not pass: the
check gave no answer after 10 minutes, and only a proof counts as a pass.

The trial layout netlist was also shifted through all eight chains in a
gate-level simulation, with the clocks in phase, ``scan_en`` and
``test_mode`` at 1 and the resets high, and every bit came out of
``scan_out[i]`` after as many cycles as chain ``i`` has flops.

Clock tree, routing and GDS
---------------------------

Three more sessions finish the layout: ``cts.tcl`` builds the clock tree and
repairs timing around it, ``route.tcl`` routes, and ``finish.tcl`` fills the
rows and writes the final database, DEF and netlist. ``scripts/gds_merge.py``
then streams the GDS, and ``scripts/clock_report.tcl`` measures the tree of
``clk`` on a saved database. Each session reads the database of the one
before, as the earlier steps do.

Corners and wire values
~~~~~~~~~~~~~~~~~~~~~~~

From the clock tree on, every session loads two corners. The slow corner
(``sky130_fd_sc_hd__ss_100C_1v60``) binds setup and the fast one
(``sky130_fd_sc_hd__ff_n40C_1v95``) binds hold. The SRAMs have their typical
view in both. Estimates use the platform's layer values, but the via
resistances are those of the technology LEF (3.41 ohm for ``via2`` and
``via3``, 0.38 ohm for ``via4``). The platform's table gives ``via3`` and
``via4`` a ninth and a sixtieth of these, and ``set_layer_rc`` writes its
values into the database, where extraction reads them too. With the table's
values a routed tree read about 0.5 ns faster and 0.5 ns less skewed than the
same layout read from its DEF. After detailed routing the wires are extracted with the
kit's max rules for the slow corner and its min rules for the fast one.

The port budgets follow the tree. ``cts.tcl`` sets ``::clock_tree_built`` to
1 and reads the SDC again once the tree is built, and the later sessions set
it before they read the SDC.

Clock tree
~~~~~~~~~~

The tree is the one described under *Floorplan, power grid, placement and
clock tree*, with these changes:

- The spine has a stage every 1,000 um (``trunk_step``). A single spine net
  of 2.9 mm reached the east channel with 1.4 ns of slew at the slow corner.
  The router jogs it from met3 to met4 and back about every 14 um, and its
  resistance came to 2.5 kohm.
- Every channel has one head for its rib. The clock gates in each half of
  the band beside a channel are split into groups of at most 15 that lie
  together, and each group has a head of its own on the spine at the
  channel (``gates_per_head``). One head for every gate of a half drove up
  to 29 gate copies over 0.45 pF of wire and left 0.60 ns of slew at them
  (run 07). Heads at the groups' centres, fed by stubs from the spine, loaded
  the east spine net with 0.71 pF and lengthened the tree by 0.7 ns; groups
  of 8 put eleven loads on that net and came to 4.00 ns of insertion delay.
- The tree builder makes leaf clusters of up to 32 sinks within 100 um. With
  24 sinks and 60 um it put three buffer levels below some gate copies of the
  verify lanes, whose flops are spread out, and those branches came to
  3.99 ns; with 32 and 100 um they came to 3.68 ns (trial layouts on the
  same placement, extracted, slow corner).
- Arrivals for the balancing are taken on global routes. On placement
  estimates the deep rib between the keypoint and map columns looked early,
  was delayed, and then arrived last once routed.
- A tap is delayed while all its sinks arrive more than 0.3 ns before the
  latest sink, for up to 10 rounds.
- The tree builder clocks the keypoint SRAMs up to 0.9 ns before the latest
  sink, which helps their read paths. An SRAM clock pin that arrives more than 0.3 ns before the
  latest sink therefore gets a ``clkbuf_4`` of its own, unless its tap is
  delayed in the same round.

Timing is then repaired on placement estimates, setup with a margin of
0.05 ns and hold with a margin of 0.1 ns, and the cells are legalised.
``conb_1`` keeps one free site on each side in every legalisation.

Abutting cells merge their NPC shapes, and some pairs leave a notch under
0.27 um (rule npc.2). Run 08's DRC found one, between an ``o21ai_0`` and an
``and2_0`` in a mirrored row. ``scripts/npc_pairs.py``, given the cell
library's GDS and run 08's ``final.def``, lists 24 ordered pairs of the 186
masters in use that have NPC shapes: 16 with ``and2_0`` (29 instances), 8
with ``conb_1`` (beside ``a21boi_0``, ``a21boi_2``, ``and3_1`` and
``o21ai_0``). Synthesis and every repair session therefore leave
``and2_0`` unused (``dont_use_cells``), and ``conb_1`` keeps its padding.

Routing
~~~~~~~

``route.tcl`` routes signals and clocks on met1 to met4 in this order:

#. Global route with the layer adjustments below.
#. A buffer on every port whose net reaches a cell that is neither a buffer
   nor an inverter. Timing repair joined logic straight to some ports, which
   sign-off does not accept. These buffers are ``dont_touch``.
#. Design repair, setup repair and hold repair on global routes, with the
   margins of the clock stage, and an incremental global route.
#. Antenna repair with ``sky130_fd_sc_hd__diode_2`` at a ratio margin of 30%.
#. 20 pF of decap cells where the static drop of ``VDD`` is largest. The
   capacitance of each decap cell is taken as the gate area of its two
   devices at 8.3 fF/um2 (``decap_12`` 55.8 fF, ``decap_3`` 7.0 fF).
#. Detailed routing, which starts only if every clock has at least -0.1 ns of
   setup slack at the slow corner and -0.05 ns of hold slack at the fast one
   on global routes, and which stops after 40 iterations.

The script writes ``route.odb`` and ``route.def`` before extraction, which
drops the router's patches, and ends with an error if the router or
``check_antennas`` leaves any violation.

.. list-table::
   :header-rows: 1

   * - layer
     - met1
     - met2
     - met3
     - met4
   * - capacity removed for global routing
     - 0.45
     - 0.1
     - 0.1
     - 0.0

The vertical layers keep more capacity than met1 because of the north channel
between the keypoint and map columns. It carries port 0 of both macros, whose
``dout0`` of the keypoint SRAM is captured in the band, and a quarter of the
bus pins. With 0.35 on met2 and 0.1 on met4, 1,425 tracks on 583 gcell edges
went over the adjusted capacity, all of them in that channel, although every
edge still had free tracks. The met4 straps are already blockages to the
router, so met4 needs no further cut.

Finish and GDS
~~~~~~~~~~~~~~

``finish.tcl`` fills the rows with ``fill_8`` to ``fill_1``, adds metal fill
by the platform's ``fill.json`` on met2 to met5 (met1 holds the rails and gets
none), and writes ``final.odb``, ``final.def`` and ``final.v`` in the layout
folder. It then reports the extracted timing at both corners.

``scripts/gds_merge.py`` reads the final DEF with the LEF views and replaces
each cell by its layout from the kit: the standard cells from
``sky130_fd_sc_hd.gds`` in ``$PDK_ROOT`` and each SRAM from its own GDS. Cells
that the libraries bring but the design does not use are dropped, and a cell
left without a layout stops the script. A copy of the platform's KLayout
technology is written beside the GDS, with absolute LEF paths (relative ones
count from the DEF's folder, and vias are lost without one) and with the fill
layers of the kit added to its map. The pins of the block are copied from
datatype 16 to datatype 20, so that the wires that end on them are whole
metal. Metal fill is moved from the reader's own cell into the top cell. ::

    $PYTHON_EXE scripts/gds_merge.py --def LAYOUT/final.def --out LAYOUT/final.gds

Given an empty folder for the macro layouts (``--gds-dir``), it stops with
``no layout for 3 cells`` and names the three SRAM masters.

.. list-table::
   :header-rows: 1

   * - DEF fill on
     - met1
     - met2
     - met3
     - met4
     - met5
   * - GDS layer
     - 36/28
     - 41/28
     - 34/28
     - 51/28
     - 59/28

Clock report
~~~~~~~~~~~~

``scripts/clock_report.tcl`` loads the slow corner and a database
(``CLOCK_DB``, a ``.odb`` or a ``.def``), extracts the wires with the kit's
max rules if the clock nets are routed and estimates them on the placement
otherwise. The insertion delay is the latest late arrival of the rising edge
of ``clk`` over every flop clock pin and every SRAM clock pin, and the skew
is that less the earliest late arrival. Lockup latches and clock gates are
no sinks. The report goes to ``reports/clock_DATABASE.rpt`` in the layout
folder, with the arrival at each SRAM clock pin. The script exits with 1 if
the insertion delay is over 4.0 ns or the skew over 0.7 ns, if the clock is
missing or ideal, if it reaches no flop or misses an SRAM clock pin, or if
``report_arrival`` has no rising edge of the clock at a sink. It runs in the
place-and-route tool, or in OpenROAD on a DEF, with ``CLOCK_DB`` and
``LAYOUT_DIR`` set (``CLOCK`` and ``REPORT`` pick another clock and report
file).

Run on the placed database, where every sink hangs on the clock port, it
fails as it must::

    insertion delay 64.894 ns at u_ransac.u_lane0.dx_sum_q[3]$_DFF_P_/CLK (limit 4.0)
    earliest sink   17.224 ns at u_line_buffers.pixel_line[2].u_sram.u_macro/clk0
    skew            47.671 ns (limit 0.7)
    clock report: FAIL: insertion delay 64.894 ns is over 4.0 ns

Results
~~~~~~~

The figures below are for the 12-lane netlist on eight threads; those of
the signed-off 16-lane layout are in run record 09. Setup slack
is at ``ss_100C_1v60`` and hold slack at ``ff_n40C_1v95``, with the SDC's
derates. Up to global routing they come from estimates, after detailed routing
from extraction with the kit's rules. TNS is 0 in every column. Cell counts
leave out taps and filler cells, and from the antenna repair on they include
499 decap cells and 34 diodes. The routing session takes 35 s in all.

.. list-table::
   :header-rows: 1

   * - step
     - run time
     - cells
     - ``clk`` setup, hold (ns)
     - ``pix_clk`` setup, hold (ns)
     - ``hclk`` setup, hold (ns)
   * - clock tree and repair
     - 49 s
     - 35,453
     - 0.495, 0.100
     - 9.454, 0.103
     - 4.202, 0.115
   * - global route
     - 
     - 35,453
     - 0.362, 0.064
     - 9.347, 0.099
     - 4.137, 0.083
   * - repair, antennas and decap
     - 
     - 36,208
     - 1.096, 0.112
     - 9.344, 0.122
     - 4.004, 0.100
   * - detailed route, extracted
     - 35 s
     - 36,242
     - 0.848, 0.109
     - 9.454, 0.090
     - 3.995, 0.075
   * - fill, extracted
     - 27 s
     - 36,242
     - 0.845, 0.109
     - 9.373, 0.091
     - 3.962, 0.077

Global routing ends without overflow, using 13.0% of the tracks on met1 to
met4. The router leaves no violation after six passes and 2.13 m of wire,
``check_antennas`` finds none, and 98 ports got a buffer. Filling places
384,299 filler cells and 928,426 fill shapes, and the GDS takes 73 s to
stream.

.. list-table::
   :header-rows: 1

   * - tree of ``clk``, slow corner
     - parasitics
     - insertion delay
     - skew
   * - after balancing
     - global routes
     - 3.781 ns
     - 0.271 ns
   * - after repair
     - placement estimates
     - 3.775 ns
     - 0.419 ns
   * - after repair, late kit update
     - placement estimates, met1 to met3 at 1.1 x capacitance
     - 3.854 ns
     - 0.401 ns
   * - routed (``clock_report.tcl``)
     - extracted, max rules
     - 3.862 ns
     - 0.380 ns

The latest sinks are registers of ``u_core_registers`` on the rib between the
keypoint and map columns, and the earliest are in the Hessian filter. The
routed tree is 0.16 ns over the aim of 3.7 ns, within the limit.

The sign-off checks ``slack``, ``electrical`` and ``clocks`` were run on the
final DEF and GDS. Both modes meet setup and hold at all three corners, with
1.137 ns of setup slack (``func`` at ``ss_100C_1v60``) and 0.085 ns of hold
slack (``ff_n40C_1v95``). The clock check finds a mean latency of 3.47 ns and
0.34 ns of skew on ``clk`` at the slow corner, port registers within 0.16 ns
of the mean and at most 107 ps of clock slew at the typical corner. The
electrical check passes but for the 188 SRAM address pins, whose 0.04 ns
Liberty limit stands until they are listed as held to the SDC's limit; the
worst of them sees 0.334 ns at the slow corner, against the SDC's 0.5 ns.
Placement, routing, antenna, power, IR drop, DRC and LVS were not run on this
layout.
