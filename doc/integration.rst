Genoa-LRE integration
=====================

Genoa-LRE is delivered to the scanner SoC as one hard macro, ``genoa_lre``, on
sky130hd. The chip receives the routed database, the GDS, an abstract LEF, a
Liberty timing model and the extracted parasitics for each corner, the routed
netlist, the constraints of both modes, the pin order and reports of the
worst paths of each mode, all written from one routed database. The block is
delivered in two parts of the same function and ports:

.. list-table::
   :header-rows: 1

   * - release
     - layout
     - run
   * - frozen
     - the frozen layout on the kit as installed
     - run 10
   * - 1.0
     - the same layout after the ECO for the late kit update, with its views
       written on the updated kit (*Late kit update*)
     - run 11
   * - 1.1
     - release 1.0 with spare cells added and nothing else changed
       (*Release 1.1*)
     - run 12
   * - 1.2
     - release 1.1 with two errata fixed in metal alone (*Release 1.2*), the
       delivery of the 5.86 mm2 part to integrate
     - run 14
   * - 2.0
     - the compact part, release 1.2's function in a 4.59 mm2 die
       (*Release 2.0*)
     - run 16
   * - 2.1
     - release 2.0 with the bus-to-core handshake cleared by the core's
       reset (*Release 2.1*), the delivery of the compact part to integrate
     - run 18
   * - 3.0
     - release 2.1's function and place with ``clk`` at 100 MHz
       (*Release 3.0*), not yet signed off
     - run 21, clean checkout at ``225c89b``

Run 18 rebuilt and signed off the frozen design and releases 1.0 to 2.1 from a
clean checkout at commit ``6335bee``, each with SIGNOFF PASS, and every
recorded sign-off figure came out within 0.1% of its record, apart from the
frozen design's wire length (0.6% lower). Run 21 repeated that from a clean
checkout at commit ``225c89b`` with release 3.0 added, with the same
verdicts and figures for the six, and SIGNOFF FAIL for release 3.0 (*Open
items*).

Each table names the run that made its figures. Figures read from the views
and the layout reports come from the hand-off of each run, and figures that
only the sign-off gives (clock arrivals, sign-off slack, IR drop and power)
come from the whole sign-off of that run (*Runs*). Runs 10 and 11 ran on a
clean checkout, which rebuilt both layouts to the same DEF. Run 10 passed.
Run 11 passed every check of its design, layout and timing in its first run,
whose record check failed on one figure (``wire_length_um``) missing from the
record; once it was recorded, the rerun ended SIGNOFF PASS. Run 12 is the
clean-checkout ``make signoff`` at commit ``6ffd9a3`` that builds and signs
off all three layouts; each ended SIGNOFF PASS. The figures of run 12 in
this document were first read from a build of the same sources, its
hand-off and a whole sign-off of it, and run 12 rebuilt the same layouts
and gave the same sign-off figures (slack, clock, IR drop, power, spare
checks). A figure that rests on the SRAMs' typical-only timing views is marked
as an estimate.

Outline
-------

The block is a plain rectangle with its origin at the south-west corner and
no cut-outs. Its size is the ``SIZE`` of the hand-off LEF.

.. list-table::
   :header-rows: 1

   * - layout
     - width (um)
     - height (um)
     - area (mm2)
   * - runs 10, 11 and 12
     - 2,964.24
     - 1,977.44
     - 5.862

The outline was fixed at RTL freeze from the placed area of that netlist.
The block must be placed unrotated (R0), because the clock pin has to face
the clock generator at the south-west corner.

Signals are routed on met1 to met4 inside the block, and met5 carries only
the power straps. The abstract obstructs li1 to met5 over the whole die, so
the top routes nothing across the block and reaches it only at its pins.

Pins
----

Every signal pin sits on the die edge. Pins on the west and east edges are
0.3 x 0.8 um on met3 at a pitch of 2.72 um. Pins on the north and south edges
alternate between met2 (0.14 x 0.49 um) and met4 (0.3 x 0.8 um), 0.69 or
1.15 um apart. Bus bits run in ascending order from south to north on the
side edges and from west to east on the others.

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - ports, in order
     - pins
     - layers
     - position, runs 10 to 12 (um)
   * - west, south end
     - core clock and reset
     - ``clk``, ``rst_n``
     - 2
     - met3
     - y 30.94 and 33.66
   * - west
     - pixel port
     - ``pix_clk``, ``pix_rst_n``, ``pix_valid``, ``pix_sof``,
       ``pix_eol``, ``pix_eof``, ``pix_data[0..7]``
     - 14
     - met3
     - y 960.50 to 995.86
   * - north
     - AHB-Lite slave
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``,
       ``hsize``, ``hburst``, ``hprot``, ``hmastlock``, ``hready``,
       ``hwdata``, ``hreadyout``, ``hresp``, ``hrdata``, ``irq``
     - 101
     - met2, met4
     - four groups at the mouths of the channels between the north-row
       SRAMs, x 571.6 to 594.8, 1,087.2 to 1,110.0, 1,602.9 to 1,626.1 and
       2,144.3 to 2,164.5
   * - east
     - transform port
     - ``xf_valid``, ``xf_ready``, ``xf_a`` to ``xf_f``, ``xf_inliers``
     - 155
     - met3
     - y 768.74 to 1,187.62
   * - south
     - scan
     - ``scan_in[i]`` with ``scan_out[i]`` for each chain, ``scan_en``
       and ``test_mode`` in the middle
     - 18
     - met2, met4
     - ``scan_in[0..7]`` at x 193.9, 561.4, 929.4, 1,297.4, 1,665.4,
       2,033.4, 2,401.4 and 2,769.4, each ``scan_out[i]`` 0.69 or 1.15 um
       east of its ``scan_in[i]``, ``scan_en`` at x 1,481.4 and
       ``test_mode`` at 1,482.6

The full list, with the layer and the centre of every pin, is
``pin_order.txt`` in the hand-off folder (columns ``edge port layer x_um
y_um``). Each signal pin of the LEF carries its antenna figures, a gate area
on the inputs and a diffusion area on the outputs. The nine AHB inputs that
the slave never reads (``hburst``, ``hprot``, ``hmastlock`` and
``htrans[0]``) have no gate area.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - reset
     - reset released by
   * - ``clk``
     - 80 MHz, 100 MHz in release 3.0
     - ``rst_n``
     - a two-flop synchroniser inside the block
   * - ``pix_clk``
     - 40 MHz
     - ``pix_rst_n``
     - a two-flop synchroniser inside the block
   * - ``hclk``
     - 50 MHz
     - ``hresetn``
     - the AHB system, on ``hclk``

The three clocks are mutually asynchronous, and every crossing between them
lies inside the block, through synchronisers, Gray-coded pointers and
handshakes. The top therefore treats them as asynchronous and needs no
exception of its own for the block. Every reset is active low and may be
asserted at any time. ``rst_n`` and ``pix_rst_n`` can come from any source,
while ``hresetn`` is used as it comes and must be released on ``hclk``,
because a master may start a transfer in the first cycle after it rises.
What a reset of one domain alone does to the others, and when the first
access after it is served, is given in *Genoa-LRE interface*, section
*Resets*. The registers are described in the same document, section
*AHB slave*.

In functional operation ``scan_en`` and ``test_mode`` must be held at 0. In
scan shift the tester drives ``clk``, ``pix_clk`` and ``hclk`` at 20 MHz in
phase, holds the three resets high and ``test_mode`` at 1, and raises
``scan_en``. Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, and the
SRAMs are not in them. Neither are the 240 spare flops of run 12 (*Release
1.1*).

Port budgets
------------

The block was closed against the constraints below. Port delays count from
the clock arrival at the block's registers, not from the clock pin (see
*Constraints*), and every minimum delay is 0. An input delay is the time
after the clock edge by which the top must deliver the signal at the pin, and
an output delay is the time that the top may take from the pin to its own
register.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (ns)
     - output delay (ns)
     - load (fF)
   * - ``pix_valid``, ``pix_sof``, ``pix_eol``, ``pix_eof``, ``pix_data``
     - ``pix_clk``
     - 10.0
     -
     -
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``,
       ``hprot``, ``hmastlock``, ``hready``, ``hwdata``
     - ``hclk``
     - 10.0
     -
     -
   * - ``hreadyout``, ``hresp``, ``hrdata``, ``irq``
     - ``hclk``
     -
     - 9.0
     - 10
   * - ``xf_ready``
     - ``clk``
     - 6.0
     -
     -
   * - ``xf_valid``, ``xf_a`` to ``xf_f``, ``xf_inliers``
     - ``clk``
     -
     - 6.0
     - 20
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``clk``
     - 40% of the period
     - 40% of the period
     - 10
   * - ``hresetn``, its rising edge (release 2.2)
     - ``hclk``
     - 10.0
     -
     -

Every input, the clock ports included, was driven by
``sky130_fd_sc_hd__buf_4``, and every net was held to a transition of 0.5 ns,
so the top must keep each input pin within 0.5 ns. Each output of the block is
driven by a buffer or an inverter. ``rst_n`` and ``pix_rst_n`` have no input delay. They are bounded instead
by 12.5 ns (10.0 ns in release 3.0) from the pin to the registers, without a
hold check. In release 2.2 the release of ``hresetn`` is timed as the other
AHB inputs are: the top must raise it at the pin between 0 and 10.0 ns after
the ``hclk`` edge, and recovery and removal are checked at every flop that it
clears. Its assertion may come at any time. In the other releases
``hresetn`` is bounded as ``rst_n`` is. Setup uncertainty was 0.4 ns on ``clk``,
0.8 ns on ``pix_clk`` and 0.6 ns on ``hclk``, and hold uncertainty 0.05 ns on
all three. Cells and nets were
derated by 5% early and late, and the SRAMs by 10%.

Clock insertion delay
---------------------

The block's clock tree adds its insertion delay between the clock pins and
the registers, and the port budgets above count from the end of it. The top
must therefore reach ``clk`` at the block's pin earlier than its own
registers that exchange data with the block, by the mean latency below, or
take the difference out of the port budgets. The mean of ``clk`` at the slow
corner is the figure that the top must allow for, and it is that of the
delivery in use.

.. list-table::
   :header-rows: 1

   * - corner
     - run
     - ``clk`` (ns)
     - ``pix_clk`` (ns)
     - ``hclk`` (ns)
   * - ss_100C_1v60
     - run 10
     - 3.274
     - 2.252
     - 2.178
   * - ss_100C_1v60
     - run 11
     - 3.354
     - 2.314
     - 2.238
   * - ss_100C_1v60
     - run 12
     - 3.360
     - 2.315
     - 2.239
   * - tt_025C_1v80
     - run 10
     - 1.849
     - 1.267
     - 1.236
   * - tt_025C_1v80
     - run 11
     - 1.895
     - 1.303
     - 1.271
   * - tt_025C_1v80
     - run 12
     - 1.899
     - 1.303
     - 1.272
   * - ff_n40C_1v95
     - run 10
     - 1.258
     - 0.850
     - 0.835
   * - ff_n40C_1v95
     - run 11
     - 1.287
     - 0.873
     - 0.858
   * - ff_n40C_1v95
     - run 12
     - 1.290
     - 0.873
     - 0.858

These are the mean arrivals at the block's registers in mode ``func``,
measured by the sign-off clock check of each run. Mode ``shift`` gives the
same means to within 1 ps in every run. The project's clock report times the
routed ``clk`` tree over the 5,616 flops and the 20 SRAM clock pins together.

.. list-table::
   :header-rows: 1

   * - ``clk`` tree at ss, run 10, kit as installed
     - figure (ns)
     - limit (ns)
   * - latest sink
     - 3.731
     - 4.0
   * - skew
     - 0.415
     - 0.7

The same tree at the updated capacitance, before and after the ECO, is given
in *Late kit update*, and with the spare flops of run 12 in *Release 1.1*.
The Liberty models give the spread of each clock inside the block as clock
tree paths (*Timing views*). The SRAM clock pins load the tree with the
capacitance of their typical view at every corner.

The Liberty models hold the latency inside their arcs, so the top is timed
right with them whatever its own tree does. The balancing above decides only
how much of each budget the top keeps. The port arcs of the transform port
are given below for a sharp edge at ``clk`` and, for ``xf_valid``, a load of
20 fF.

.. list-table::
   :header-rows: 1

   * - corner
     - models
     - ``xf_valid`` after ``clk`` (ns)
     - ``xf_ready`` setup (ns)
     - ``xf_ready`` hold (ns)
   * - ss_100C_1v60
     - run 10
     - 4.610
     - +0.051
     - 2.580
   * - ss_100C_1v60
     - run 11
     - 4.703
     - +0.246
     - 2.454
   * - ss_100C_1v60
     - run 12
     - 4.704
     - +0.228
     - 2.453
   * - tt_025C_1v80
     - run 10
     - 2.522
     - -0.101
     - 1.515
   * - tt_025C_1v80
     - run 11
     - 2.573
     - +0.005
     - 1.447
   * - tt_025C_1v80
     - run 12
     - 2.574
     - -0.006
     - 1.447
   * - ff_n40C_1v95
     - run 10
     - 1.703
     - -0.166
     - 1.068
   * - ff_n40C_1v95
     - run 11
     - 1.733
     - -0.093
     - 1.012
   * - ff_n40C_1v95
     - run 12
     - 1.733
     - -0.099
     - 1.012

Timing views
------------

Each corner's Liberty model is written in a session that loads that corner
alone, because with several corners loaded every model takes the slow
corner's clock to output. The session extracts the routed wires with that
corner's rules and the technology LEF's via resistances, as the finish stage
does, reads them back, and then reads the constraints, which are
``constraints/genoa_lre_views.sdc``. That file has the functional clock
periods and leaves ``scan_en`` and ``test_mode`` free as layout did, so that
the model holds both the functional and the shift arcs. It reads the common
constraints without their input driving cell, because the model would
otherwise count that cell into every arc, and the top has drivers of its own.
Run 10 uses the kit's files named below. Runs 11 and 12 use the updated
copies of the same files (*Late kit update*).

.. list-table::
   :header-rows: 1

   * - corner
     - cell library
     - extraction rules
   * - ss_100C_1v60
     - ``sky130_fd_sc_hd__ss_100C_1v60``
     - ``rules.openrcx.sky130A.max.calibre``
   * - tt_025C_1v80
     - ``sky130_fd_sc_hd__tt_025C_1v80``
     - ``rules.openrcx.sky130A.nom.calibre``
   * - ff_n40C_1v95
     - ``sky130_fd_sc_hd__ff_n40C_1v95``
     - ``rules.openrcx.sky130A.min.calibre``

.. list-table::
   :header-rows: 1

   * - corner
     - models
     - ``clk`` minimum period (ns)
     - ``clk`` clock tree path (ns)
   * - ss_100C_1v60
     - run 10
     - 11.929
     - 2.987 to 3.383
   * - ss_100C_1v60
     - run 11
     - 12.217
     - 3.042 to 3.473
   * - ss_100C_1v60
     - run 12
     - 12.216
     - 3.042 to 3.489
   * - tt_025C_1v80
     - run 10
     - 6.241
     - 1.633 to 1.913
   * - tt_025C_1v80
     - run 11
     - 6.374
     - 1.661 to 1.963
   * - tt_025C_1v80
     - run 12
     - 6.374
     - 1.662 to 1.974
   * - ff_n40C_1v95
     - run 10
     - 3.938
     - 1.093 to 1.310
   * - ff_n40C_1v95
     - run 11
     - 4.013
     - 1.108 to 1.340
   * - ff_n40C_1v95
     - run 12
     - 4.013
     - 1.108 to 1.348

The clock tree paths are those of a rising edge at a sharp input slew. The
minimum period is the clock period less the block's worst setup slack on
``clk`` with the uncertainty counted. The SRAMs have a typical Liberty view
only, which every corner uses with the 10% derate, so at the slow and fast
corners every arc and period that passes through an SRAM is an estimate. The
models leave out the exceptions that name an endpoint. These are the bounds
and hold exceptions on the crossings between the block's own clocks, which
reach no port.

Constraints
-----------

``genoa_lre_func.sdc`` and ``genoa_lre_shift.sdc`` hold the constraints of
the two modes, each with the constraint files that the mode reads (the common
constraints, and in ``func`` the bounds on the clock crossings) written in
place. They stand alone and can be read by any SDC reader without the
project's files or the sign-off tools.

In the project, the port delays are written against the mean clock arrival
at the registers. The mode files call the sign-off command's helper for
that, and the helper picks, while the constraints are read, the register
clock pin that is nearest the mean arrival of the clock and gives it to each
port delay as ``-reference_pin``. The hand-off resolves these calls. It reads
the routed database at ss_100C_1v60 with the max extraction rules and
propagated clocks, reads the mode's SDC after the wires, and writes every
``set_input_delay`` and ``set_output_delay`` as the timer received it, with
the clock, the reference pin and the ports by name and the delays as
numbers. The helper's ``source`` line and its variables are left out, and
everything else of the mode's constraints is written as it stands. For
example, the transform port's input in ``func`` of run 10 reads:

.. code-block:: none

   set_input_delay -clock clk -reference_pin [get_pins {u_core_registers.drop_count[12]$_DFFE_PN0P_/CLK}] -max 6.0 [get_ports {xf_ready}]

The reference register is chosen at the slow corner, because the port
budgets, the insertion delay limit and the setup checks that the budgets
serve are all stated there, and the arrivals spread most there. Only the
choice of register is made at ss. The timer times the reference pin's own
arrival at every corner, so a port delay follows the tree at ff as well.

.. list-table::
   :header-rows: 1

   * - clock
     - run
     - reference pin (both modes)
     - mean arrival at ss in the hand-off session (ns)
   * - ``clk``
     - run 10
     - ``u_core_registers.drop_count[12]$_DFFE_PN0P_/CLK``
     - 3.356
   * - ``clk``
     - run 11
     - ``u_matcher.lanes[15].u_lane.descriptor[29]$_DFFE_PP_/CLK``
     - 3.446
   * - ``clk``
     - run 12
     - ``u_matcher.matched_map[2]$_DFFE_PN0P_/CLK``
     - 3.451
   * - ``pix_clk``
     - run 10
     - ``u_pixel_fifo.entries[0][5]$_DFFE_PP_/CLK``
     - 2.336
   * - ``pix_clk``
     - run 11
     - ``u_pixel_fifo.entries[15][2]$_DFFE_PP_/CLK``
     - 2.401
   * - ``pix_clk``
     - run 12
     - ``u_pixel_fifo.entries[2][5]$_DFFE_PP_/CLK``
     - 2.401
   * - ``hclk``
     - run 10
     - ``u_register_file.pixel_drops[1]$_DFF_PN0_/CLK``
     - 2.179
   * - ``hclk``
     - run 11
     - ``u_register_file.pixel_drops[5]$_DFF_PN0_/CLK``
     - 2.238
   * - ``hclk``
     - run 12
     - ``u_ahb_slave.core_read_data[0]$_DFFE_PP_/CLK``
     - 2.237

The hand-off session extracts and times the wires with the flow's own tools,
so its means are not those of the sign-off clock check (*Clock insertion
delay*). The reference pins depend on the routed tree. The files must be
written again, by ``make handoff``, whenever the block's clock tree or
netlist changes, since a reference register may then lie away from the mean
or be gone. The SDC of one run must therefore be used only with the netlist
and parasitics of that run.

The files propagate the clocks only where the Tcl variable
``::clock_tree_built`` is 1, as the flow sets it after the clock tree. A
session that reads them on the routed netlist must set that variable first,
or propagate the clocks itself.

``make handoff`` checks each file. It fails if the file still sources a file
or calls the helper, and it reads the file in a fresh session on the
hand-off netlist with the ss Liberty. The constraints that the timer then
holds, written back with ``write_sdc``, must equal those that the mode's own
SDC gives on the routed database, port delays and everything else.

.. list-table::
   :header-rows: 1

   * - mode
     - runs
     - port delays
     - ports with a delay
     - constraints in all
   * - ``func``
     - 10, 11 and 12
     - 564
     - 282
     - 912
   * - ``shift``
     - 10 and 11
     - 564
     - 282
     - 12,717
   * - ``shift``
     - 12
     - 564
     - 282
     - 13,197

In ``shift`` the hold checks from each clock into the D pins of the other
clocks' flops are cut, and the check counts each cut D pin as one
constraint. The 240 spare flops of run 12 are on ``clk`` and take the cuts
from ``pix_clk`` and ``hclk``, which gives the 480 more constraints of run 12.

The check was also run on copies of run 10's ``func`` file. With the
``-max 9.0`` output delay of the bus port taken out, it stops with
``genoa_lre_func.sdc gives 70 constraints fewer and 70 more than the mode's
own SDC``. With a ``source`` line put back it stops with
``genoa_lre_func.sdc still sources a file``, and with a reference pin that
the netlist lacks the read itself stops (``set_input_delay: -reference_pin
names nothing``).

Worst-path reports
------------------

``reports/MODE_CORNER.rpt`` holds the worst paths of ``func`` and ``shift``
at ss_100C_1v60 and ff_n40C_1v95. Each is written in a session of its own
that loads one corner's cell library, the SRAMs' typical views and the
routed wires extracted with that corner's rules (max at ss, min at ff), and
then reads the mode's own SDC as sign-off does. A report names its mode,
corner, database, library, rules and constraints, gives the worst slack and
the total negative slack for setup and for hold, and then the five worst
setup paths and the five worst hold paths of each path group, with slew,
capacitance and input pins, to three decimals.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - run
     - setup WNS (ns)
     - hold WNS (ns)
     - worst setup path
     - worst hold path
   * - ``func``
     - ss_100C_1v60
     - run 10
     - +0.571
     - +0.365
     - ``u_ransac.verify_c[0]$_DFFE_PP_`` to
       ``u_ransac.u_lane0.predicted_x[24]$_DFF_P_``
     - ``scan_in[4]`` to
       ``u_matcher.lanes[12].u_lane.descriptor[19]$_DFFE_PP_``
   * - ``func``
     - ss_100C_1v60
     - run 11
     - +0.283
     - +0.471
     - ``u_ransac.verify_c[0]$_DFFE_PP_`` to
       ``u_ransac.u_lane0.predicted_x[24]$_DFF_P_``
     - ``scan_in[5]`` to
       ``u_matcher.lanes[15].u_lane.descriptor[11]$_DFFE_PP_``
   * - ``func``
     - ss_100C_1v60
     - run 12
     - +0.284
     - +0.475
     - ``u_ransac.verify_c[0]$_DFFE_PP_`` to
       ``u_ransac.u_lane0.predicted_x[24]$_DFF_P_``
     - ``scan_in[5]`` to
       ``u_matcher.lanes[15].u_lane.descriptor[11]$_DFFE_PP_``
   * - ``func``
     - ff_n40C_1v95
     - run 10
     - +4.494
     - +0.057
     - ``u_reference_map.u_word0.u_macro`` (SRAM) to
       ``u_reference_map.bus_word0[15]$_DFFE_PP_`` (estimate)
     - ``u_ransac.u_solver.quotient_negative$_DFFE_PP_`` to
       ``u_reference_map.bus_word0[19]$_DFFE_PP_``
   * - ``func``
     - ff_n40C_1v95
     - run 11
     - +4.472
     - +0.111
     - ``u_reference_map.u_word0.u_macro`` (SRAM) to
       ``u_reference_map.bus_word0[15]$_DFFE_PP_`` (estimate)
     - ``scan_in[5]`` to
       ``u_matcher.lanes[15].u_lane.descriptor[11]$_DFFE_PP_``
   * - ``func``
     - ff_n40C_1v95
     - run 12
     - +4.478
     - +0.113
     - ``u_reference_map.u_word0.u_macro`` (SRAM) to
       ``u_reference_map.bus_word0[15]$_DFFE_PP_`` (estimate)
     - ``scan_in[5]`` to
       ``u_matcher.lanes[15].u_lane.descriptor[11]$_DFFE_PP_``
   * - ``shift``
     - ss_100C_1v60
     - run 10
     - +7.122
     - +0.365
     - ``rst_n`` to ``u_pixel_fifo.read_binary[3]$_DFFE_PN0P_`` (recovery)
     - ``scan_in[4]`` to
       ``u_matcher.lanes[12].u_lane.descriptor[19]$_DFFE_PP_``
   * - ``shift``
     - ss_100C_1v60
     - run 11
     - +7.018
     - +0.471
     - ``rst_n`` to ``u_hessian.tag[1][2]$_DFF_PN0_`` (recovery)
     - ``scan_in[5]`` to
       ``u_matcher.lanes[15].u_lane.descriptor[11]$_DFFE_PP_``
   * - ``shift``
     - ss_100C_1v60
     - run 12
     - +7.019
     - +0.475
     - ``rst_n`` to ``u_hessian.tag[1][2]$_DFF_PN0_`` (recovery)
     - ``scan_in[5]`` to
       ``u_matcher.lanes[15].u_lane.descriptor[11]$_DFFE_PP_``
   * - ``shift``
     - ff_n40C_1v95
     - run 10
     - +10.495
     - +0.057
     - ``rst_n`` to ``u_pixel_fifo.read_binary[3]$_DFFE_PN0P_`` (recovery)
     - ``u_ransac.u_solver.quotient_negative$_DFFE_PP_`` to
       ``u_reference_map.bus_word0[19]$_DFFE_PP_``
   * - ``shift``
     - ff_n40C_1v95
     - run 11
     - +10.464
     - +0.111
     - ``rst_n`` to ``u_pixel_fifo.read_binary[3]$_DFFE_PN0P_`` (recovery)
     - ``scan_in[5]`` to
       ``u_matcher.lanes[15].u_lane.descriptor[11]$_DFFE_PP_``
   * - ``shift``
     - ff_n40C_1v95
     - run 12
     - +10.465
     - +0.113
     - ``rst_n`` to ``u_pixel_fifo.read_binary[3]$_DFFE_PN0P_`` (recovery)
     - ``scan_in[5]`` to
       ``u_matcher.lanes[15].u_lane.descriptor[11]$_DFFE_PP_``

No path fails, so the total negative slack is 0 in every report. A path that
starts or ends at an SRAM is an estimate. The reports use the flow's own
extraction and timer. The sign-off timing check of the same layouts, with
its own extraction and every corner, gives the worst slacks below, and these
are the figures that the sign-off judges.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, run 10 (ns)
     - hold, run 10 (ns)
     - setup, run 11 (ns)
     - hold, run 11 (ns)
     - setup, run 12 (ns)
     - hold, run 12 (ns)
   * - ``func``
     - ss_100C_1v60
     - +0.810
     - +0.380
     - +0.539
     - +0.503
     - +0.539
     - +0.508
   * - ``func``
     - tt_025C_1v80
     - +3.977
     - +0.149
     - +3.939
     - +0.217
     - +3.949
     - +0.217
   * - ``func``
     - ff_n40C_1v95
     - +4.464
     - +0.050
     - +4.435
     - +0.100
     - +4.442
     - +0.097
   * - ``shift``
     - ss_100C_1v60
     - +7.254
     - +0.380
     - +7.160
     - +0.503
     - +7.162
     - +0.508
   * - ``shift``
     - tt_025C_1v80
     - +9.533
     - +0.149
     - +9.481
     - +0.217
     - +9.485
     - +0.217
   * - ``shift``
     - ff_n40C_1v95
     - +10.496
     - +0.050
     - +10.463
     - +0.100
     - +10.464
     - +0.097

At ss the reports read less setup slack than the sign-off, and at ff a
little more hold slack, so the sign-off figures are the ones to budget with.
In ``shift`` the setup figure of the sign-off is the recovery check of
``rst_n``, as in the reports.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The grid has met1 rails under the
cells, met4 straps running north and south (1.6 um wide at a pitch of
27.14 um) and met5 straps running east and west across the whole die, over
the SRAMs too (1.6 um wide at a pitch of 27.2 um). The met5 straps join the
met4 supply rings of the SRAMs. The supply pins are met5 stubs of 3.4 x
1.6 um at both ends of every met5 strap, on the west and east edges, which
is 142 pins of ``VDD`` and 144 of ``VSS`` in runs 10 to 12. The block was
analysed with the supply entering at these feed points and nowhere else, so
the top must join every one of them on both edges. ``power_feeds.txt`` in
the hand-off folder lists each feed point with its net, layer and centre.

Each SRAM is taken to draw 6 mW at 80 MHz, on top of the clock pin power of
its Liberty view. This figure is the specification's and not a measurement,
because the SRAMs have no power view of their own.

The specification allows a static IR drop of 2% on each rail. In a
hierarchy the drops of the levels add, so the limit is shared out between
them. The block takes its own measured drop, from its feed points to the
worst cell, and the top takes the rest. The top's grid must therefore deliver
the supply at every feed point within 2% of the nominal voltage less the
block's figure.

.. list-table::
   :header-rows: 1

   * - rail
     - run
     - worst drop in the block
     - share left to the top
   * - ``VDD``
     - run 10
     - 6.86 mV, 0.381% of 1.80 V
     - 1.62%, 29.1 mV
   * - ``VDD``
     - run 11
     - 6.87 mV, 0.382% of 1.80 V
     - 1.62%, 29.1 mV
   * - ``VDD``
     - run 12
     - 6.90 mV, 0.384% of 1.80 V
     - 1.62%, 29.1 mV
   * - ``VSS``
     - run 10
     - 6.89 mV, 0.383% of 1.80 V
     - 1.62%, 29.1 mV
   * - ``VSS``
     - run 11
     - 6.90 mV, 0.384% of 1.80 V
     - 1.62%, 29.1 mV
   * - ``VSS``
     - run 12
     - 6.94 mV, 0.386% of 1.80 V
     - 1.61%, 29.1 mV

.. list-table::
   :header-rows: 1

   * - power at tt
     - run 10 (mW)
     - run 11 (mW)
     - run 12 (mW)
   * - block in all
     - 114.8
     - 115.2
     - 116.3
   * - the ten SRAMs
     - 93.1
     - 93.1
     - 93.1

The drops and the power were measured by the sign-off IR and power checks of
each run, at the typical corner and the activity of the testbench's
workload. The SRAMs' share is the specification's 6 mW each and the clock
pin power of their typical views, so the power and the drops are estimates.
A later layout that draws more must keep its drop within the share above, or
give the top a new share.

Hand-off files
--------------

``make handoff`` writes the views into ``build/genoa_lre/layout/handoff/``
from the final database, after the GDS is built. The timing model of each
corner and the reports of each mode at ss and ff are written in sessions of
their own, and the session of a mode at ss also writes that mode's SDC. A
last session writes the abstract and the netlists, copies the database, the
GDS, the pin order and the feed points, and checks every view, and a fresh
session for each mode then checks its SDC (*Constraints*). The views of
release 1.0 have the same names in ``build/genoa_lre_eco/layout/handoff/``,
and those of release 1.1 in ``build/genoa_lre_spares/layout/handoff/``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - size, run 10
     - size, run 11
     - size, run 12
   * - ``genoa_lre.odb``
     - routed database
     - 231.2 MB
     - 231.4 MB
     - 232.8 MB
   * - ``genoa_lre.gds``
     - layout with the cells, the SRAMs and metal fill merged in
     - 181.1 MB
     - 181.1 MB
     - 182.1 MB
   * - ``genoa_lre.lef``
     - abstract: size, pins with antenna figures, obstructions on li1 to met5
     - 0.14 MB
     - 0.14 MB
     - 0.14 MB
   * - ``genoa_lre_ss_100C_1v60.lib``, ``genoa_lre_tt_025C_1v80.lib``,
       ``genoa_lre_ff_n40C_1v95.lib``
     - timing models, one for each corner
     - 0.61, 0.67 and 0.69 MB
     - 0.63, 0.69 and 0.70 MB
     - 0.63, 0.69 and 0.70 MB
   * - ``genoa_lre.v``
     - routed netlist without supply connections, filler instances included
     - 26.8 MB
     - 26.9 MB
     - 27.1 MB
   * - ``genoa_lre_power.v``
     - routed netlist with the ``VDD`` and ``VSS`` connections of every cell
     - 52.1 MB
     - 52.1 MB
     - 52.4 MB
   * - ``genoa_lre_ss_100C_1v60.spef``, ``genoa_lre_tt_025C_1v80.spef``,
       ``genoa_lre_ff_n40C_1v95.spef``
     - extracted parasitics, one for each corner
     - 49.2, 47.6 and 45.9 MB
     - 50.6, 49.2 and 47.5 MB
     - 52.0, 50.5 and 48.9 MB
   * - ``genoa_lre_func.sdc``, ``genoa_lre_shift.sdc``
     - standalone constraints of each mode
     - 11 kB each
     - 11 kB each
     - 11 kB each
   * - ``reports/func_ss_100C_1v60.rpt``, ``reports/func_ff_n40C_1v95.rpt``,
       ``reports/shift_ss_100C_1v60.rpt``, ``reports/shift_ff_n40C_1v95.rpt``
     - worst setup and hold paths of each mode at ss and ff
     - 97 to 152 kB
     - 96 to 154 kB
     - 96 to 154 kB
   * - ``pin_order.txt``, ``power_feeds.txt``
     - pin positions and supply feed points
     - 14 kB and 7 kB
     - 14 kB and 7 kB
     - 14 kB and 7 kB
   * - ``changed_instances.csv``
     - instances changed, added or removed against the delivery before
     -
     - 0.54 MB
     - 0.15 MB
   * - ``spare_list.csv``
     - spare cells and their tie cells, with cell, place and group
     -
     -
     - 0.16 MB

The hand-off fails if a view is missing or empty, if a view lacks its first
line (``MACRO``, ``module``, ``cell``, ``*DESIGN``, ``create_clock`` or the
worst slack of a report), if a mode's SDC does not stand alone, if a port has
no pin in the LEF, or if a pin lies outside met1 to met4 for a signal or met4
and met5 for a supply. On run 10's views, given an empty typical Liberty it
stops with ``hand-off view .../genoa_lre_tt_025C_1v80.lib is missing or
empty``, and given a copy of the database with ``xf_valid`` moved to met5 it
stops with ``port xf_valid is on met5 in the abstract, outside met1 met2 met3
met4``. In the GDS every pin shape is also on datatype 20, so that the top's
wires that end on a pin are whole metal.

The kit and the database can be changed through the environment, so that the
same script delivers releases 1.0 and 1.1 on the updated kit. The GDS is
taken from beside the database, with the same name, and the pin order and
feed points from the database's folder.

.. list-table::
   :header-rows: 1

   * - variable
     - contents
     - default
   * - ``HANDOFF_LIB_DIR``
     - folder of ``sky130_fd_sc_hd__ss_100C_1v60.lib``,
       ``sky130_fd_sc_hd__tt_025C_1v80.lib`` and
       ``sky130_fd_sc_hd__ff_n40C_1v95.lib``
     - the installed kit's ``sky130_fd_sc_hd/lib``
   * - ``HANDOFF_RCX_DIR``
     - folder of ``rules.openrcx.sky130A.max.calibre``, ``.nom.calibre`` and
       ``.min.calibre``
     - the installed kit's ``libs.tech/openlane``
   * - ``HANDOFF_DB``
     - routed database
     - ``final.odb`` of the layout folder

With eight threads and one session at a time, the hand-off of run 10 took
73 s (10 to 20 s for each timing model, 6 to 7 s for each report, 2 s for
the last session and 1 s for each SDC check), and that of run 11 took 89 s
(13 to 17 s, 7 to 11 s, 3 s and 1 s).

Late kit update
---------------

The late kit update bans the ``dlygate`` and ``dlymetal`` delay cells, the
smallest drive of every buffer, clock buffer and inverter, and the
``a2bb2oi`` and ``o2bb2ai`` families, and raises the capacitance per unit
length of met1 to met3 by 10%. The block takes it by an ECO on the routed
database of run 10, which gives run 11. The ECO's database, GDS, Liberty
models, netlists, parasitics, constraints and reports replace the frozen
ones as a set, and a list of the changed instances comes with them. In the
tables above, every figure of run 11 stands next to that of run 10.

Boundary
~~~~~~~~

The outline, the SRAMs, the pins and the feed points do not move. Two checks
hold this. The ECO's own macro check compares the DEF of run 11 with that of
run 10 and fails on an SRAM that is missing, moved, turned or of another
master, and on a pin that differs in layer, shape or placement (run 11:
``macros: 10 macros and 292 pins compared``, PASS). The ECO's sign-off keeps
the ports, pins, pin order and outline of the frozen database in its frozen
check (run 11: no change in any of the four). ``pin_order.txt`` and
``power_feeds.txt`` of run 11 are copies of those of run 10.

The abstract of run 11 differs from that of run 10 only in the antenna
figures of 133 signal pins, because the ECO changed the first or last cell
on those nets. On 114 outputs the driver was a banned smallest drive and is
now the next one (``inv_1`` became ``inv_2`` on 113 of them), which raises
the diffusion area. On 19 inputs the gate area changed. Eleven of them fed a
delay cell that is now a clock delay buffer, six an ``inv_1`` that is now an
``inv_2`` and one a buffer that repair resized, and ``xf_ready`` now enters
a hold buffer. The top must check the antennas of its nets into the block
against the abstract of the delivery in use.

Timing views on the updated kit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing models, parasitics and reports of run 11 are written with the
updated Liberty, in which the banned cells stay but are marked
``dont_use``, and with the updated extraction rules, in which every
capacitance of a met1, met2 or met3 wire is 1.1 times that of the installed
kit. Their minimum periods and clock tree paths are in *Timing views*, the
transform port arcs in *Clock insertion delay*, and the worst slacks of the
hand-off reports and the sign-off in *Worst-path reports*. The worst setup
path of ``func`` at ss is the same verify-lane path in both runs, where the
added capacitance lands on the long nets, so the minimum period of ``clk``
rises at every corner. The SDC of both modes is written again for run 11,
with other reference registers (*Constraints*).

Clock tree at the new capacitance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's clock report times the ``clk`` tree at ss with the updated
Liberty and the wires extracted with the updated max rules. The ECO's first
stage measured the frozen tree of run 10 this way, and the same report was
made on run 11.

.. list-table::
   :header-rows: 1

   * - ``clk`` tree at ss, updated capacitance
     - run 10, before the ECO (ns)
     - run 11, after the ECO (ns)
     - limit (ns)
   * - latest sink
     - 3.829
     - 3.829
     - 4.0
   * - earliest sink
     - 3.377
     - 3.377
     -
   * - skew
     - 0.453
     - 0.453
     - 0.7

The frozen tree was already within both limits at the new capacitance, so
the ECO did not resize it. The arrivals at the SRAM clock pins changed by at
most 2 ps. The latest sink is ``u_reference_map.bus_word1[27]$_DFFE_PP_/CLK``
and the earliest ``u_line_buffers.pixel_line[1].u_sram.u_macro/clk1`` in
both.

Changed instances
~~~~~~~~~~~~~~~~~

``changed_instances.csv`` lists every instance of run 11 whose cell differs
from run 10, and every instance added or removed, with the columns
``instance``, ``cell before``, ``cell after`` and ``reason``. An added
instance has an empty cell before, and a removed one an empty cell after. Fill, tap and decap cells are counted in the summary at the end of
the file and not listed. The reasons are defined in *Genoa-LRE
specification*, section *ECO checks*.

.. list-table::
   :header-rows: 1

   * - reason, run 11
     - instances
   * - banned cell, next drive
     - 5,695
   * - banned cell, removed
     - 117
   * - banned cell, replacement
     - 220
   * - added by hold repair
     - 57
   * - added by antenna repair
     - 7
   * - added by repair
     - 2
   * - resized by repair
     - 1
   * - in all
     - 6,099

Run 10 held 5,812 banned instances and run 11 holds none. Each smallest
buffer or inverter became the next drive of its family. The 103
``a2bb2oi`` and ``o2bb2ai`` instances were each replaced by two cells, and
the 14 delay cells each by one clock delay buffer sized for its path at ff
and ss, which gives the 220 replacements.

Rebuilding the ECO
~~~~~~~~~~~~~~~~~~

``make eco-handoff`` rebuilds the ECO's views from the checkout. It writes
the updated kit from the installed one if needed, runs the ECO on the frozen
``final.odb`` (which make rebuilds from the frozen RTL and scripts), runs
the ECO's checks, which write ``changed_instances.csv``, and then runs
``make handoff`` on the ECO's layout with ``HANDOFF_LIB_DIR`` and
``HANDOFF_RCX_DIR`` set to the updated kit. The clock report after the ECO
is written by ``make eco``. ``make signoff-eco`` runs all of these and a
scan shift through the ECO's netlist, and then the ECO's sign-off.

.. list-table::
   :header-rows: 1

   * - make variable
     - contents
     - default
   * - ``KIT``
     - folder of the updated kit (``lib``, ``rcx``, ``setRC.tcl``,
       ``banned.txt``), written by ``scripts/kit_update.py`` from the
       installed kit in ``$PDK_ROOT``
     - ``build/kit``
   * - ``KIT_DIR``
     - updated kit that the ECO's stages read
     - ``$(KIT)``
   * - ``ECO_START_DIR``
     - layout folder of the frozen database
     - ``build/genoa_lre/layout``
   * - ``ECO_LAYOUT``
     - layout folder of the ECO, with its ``handoff`` folder
     - ``build/genoa_lre_eco/layout``

The hand-off of the ECO always reads the updated kit from ``KIT``, so a kit
in another folder must be given as ``KIT`` and not as ``KIT_DIR`` alone.

Release 1.1
-----------

Release 1.1 is release 1.0 (run 11) with 120 groups of spare cells placed in
free sites, so that a later fix can be made on met1 to met4 and their vias
alone, with the base layers of release 1.1 kept. Nothing else changes. Every
release 1.0 cell keeps its master, place and orientation, the spares drive
nothing that an output or a register reads, and every spare input other than
a flop's clock is tied. The
groups, their cells and their placement are given in *Genoa-LRE
specification*, section *Spare cells*. Run 12 delivers release 1.1 with the
views of *Hand-off files*, a changed-instance list and a spare list, all
written on the updated kit, and its figures stand beside those of runs 10
and 11 in the tables above.

The spares are new devices, so the base layers of release 1.1 differ from
those of release 1.0 and release 1.1 needs a full mask set of its own.

Outline, pins and SRAMs
~~~~~~~~~~~~~~~~~~~~~~~

The outline, the SRAMs, the pins and the feed points are those of runs 10
and 11. The checks below hold this on run 12, and ``pin_order.txt`` and
``power_feeds.txt`` of run 12 are copies of those of run 10.

.. list-table::
   :header-rows: 1

   * - check
     - compares
     - run 12
   * - macro check of the project
     - SRAM masters, places and orientations, and the layer, shape and
       place of every pin, against the DEF of run 11
     - 10 macros and 292 pins compared, PASS
   * - frozen check of the sign-off
     - ports, pins, pin order, outline and the placement of every cell
       against the DEF of run 11
     - 0 changes in each of the five, PASS
   * - spare check ``changes``
     - every instance other than fill, tap and decap cells against the DEF
       of run 11
     - nothing removed, moved, turned or resized, only spares and their tie
       cells added, PASS
   * - equivalence in the sign-off
     - the routed netlist against the frozen synthesis netlist
     - 189 outputs and 6,024 registers proved equal with ``scan_en`` and
       ``test_mode`` at 0, PASS

The abstract of run 12 differs from that of run 11 only in the antenna
figures of two outputs, ``xf_b[0]`` and ``xf_b[10]``. The router moved
their wires inside the block round spare flops placed beside them near the
east edge, which changed the metal area and antenna ratios seen from the
pin. The top must check its antennas on these two nets against the abstract
of run 12.

Timing
~~~~~~

The timing models, parasitics, constraints and reports of run 12 are written
with the same updated Liberty and extraction rules as those of run 11. The
spares add no data arc at a port, because their data inputs are tied and
their outputs are open. Run 12's minimum periods and clock tree paths are in
*Timing views*, the transform port arcs in *Clock insertion delay*, the
reference pins and constraint counts in *Constraints*, and the worst slacks
of the hand-off reports and of the sign-off in *Worst-path reports*.

Every worst path of run 12 is the path of run 11 in the same hand-off
report, and every worst slack, in the reports and in the sign-off, is within
0.011 ns of run 11's. The least slack is still the hold at ff in the
sign-off, now +0.097 ns. The upper end of the ``clk`` clock tree path rises
by 8 to 16 ps with the spare flops on the tree, one of which is now the
latest sink in the clock report.

Clock tree with the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two spare flops of each group hang on a free-running leaf net of
``clk``, one pair to a leaf, which takes 120 of the 170 free-running leaves.
Their clock pins lie 13 to 16 stages from the ``clk`` pin and a
median 7.0 um (at most 31.0 um) from the nearest other sink of their leaf.
The tree was neither rebuilt nor resized. The project's clock report times
it at ss with the updated Liberty and the wires extracted with the updated
max rules.

.. list-table::
   :header-rows: 1

   * - ``clk`` tree at ss, updated capacitance
     - run 11, release 1.0
     - run 12, release 1.1
     - limit
   * - sinks
     - 5,616 flops and 20 SRAM clock pins
     - 5,856 flops and 20 SRAM clock pins
     -
   * - latest sink (ns)
     - 3.829
     - 3.846
     - 4.0
   * - earliest sink (ns)
     - 3.377
     - 3.377
     -
   * - skew (ns)
     - 0.453
     - 0.469
     - 0.7

The latest sink of run 12 is ``spare_g081_sdfrtp_1_0/CLK``, and the
earliest is still ``u_line_buffers.pixel_line[1].u_sram.u_macro/clk1``. The
arrivals at the SRAM clock pins changed by at most 1 ps. In the sign-off of
run 12 the worst clock slew at tt is at a spare flop,
``spare_g058_sdfrtp_1_0/CLK``, with 146.9 ps against a limit of 150 ps.
The legaliser moved this flop 39.6 um from its first place beside the leaf,
because no nearer site was free.

Power and IR drop
~~~~~~~~~~~~~~~~~

The spares do not switch, but the spare flops' clock pins toggle with the
free-running clock, and every spare leaks. Run 12 draws 1.1 mW more than
run 11 at tt, and its worst static drop is 0.03 mV higher on ``VDD`` and
0.04 mV higher on ``VSS``, both at the SRAM
``u_line_buffers.vessel_line[0].u_sram.u_macro``. The figures and the share
of the IR-drop limit left to the top are in *Power*, and the top must use
the shares of run 12.

Spare list
~~~~~~~~~~

``spare_list.csv`` has one row for each spare and each tie cell of a group,
2,280 rows in run 12 (2,040 spares and 240 tie cells in groups ``g000`` to
``g119``). The columns are below.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``instance``
     - instance name, ``spare_g<NNN>_<cell>_<k>`` for a spare and
       ``spare_g<NNN>_tie`` or ``spare_g<NNN>_flop_tie`` for a tie cell
   * - ``cell``
     - master, with the ``sky130_fd_sc_hd__`` prefix
   * - ``x um``, ``y um``
     - placement point of the instance in the DEF (the lower left corner of
       the placed cell), in block coordinates
   * - ``group``
     - group number, ``g000`` to ``g119``

The chip team uses the list in three ways:

* To recognise the spares in its own checks of the block's netlist and GDS.
  The spares are dont_touch, their inputs are tied and their outputs are
  open by design, so a check that reports unloaded cells, open outputs or
  constant inputs will list them, and none of them may be removed.
* To class the 240 spare flops in the chip's test flow. They are scan flops
  (``sdfrtp_1``) in no chain, with ``D``, ``SCD`` and ``SCE`` tied low and
  ``RESET_B`` tied high, so their faults cannot be tested until a fix puts
  a flop into a chain.
* To follow which spares later metal-only changes of the block take, and
  which remain free and where, when a fix is asked of the block.

Changed-instance list
~~~~~~~~~~~~~~~~~~~~~

``changed_instances.csv`` of run 12 lists every instance that differs from
run 11, with the same columns as that of run 11. Fill, tap and decap cells
are counted in the summary at the end of the file and not listed. The fill
and decap cells were redone round the spares, which added 2,915 of them,
removed 4,371 and changed 768.

.. list-table::
   :header-rows: 1

   * - reason, run 12
     - instances
   * - spare cell added
     - 2,040
   * - spare tie cell added
     - 240
   * - removed, moved, turned or resized
     - 0
   * - in all
     - 2,280

The sign-off counts 2,040 cells added, without the tie cells, and none
removed, resized or moved. Run 12 places 38,704 cells at a utilisation of
46.8%, against 36,424 cells and 46.4% in run 11.

Spare checks
~~~~~~~~~~~~

``make spares-checks`` runs the project's checks of release 1.1 on the
spare layout's DEF and GDS, and writes the changed-instance list and the
spare list. On the build that gave the figures of run 12 it passed every
check in 83 s.

.. list-table::
   :header-rows: 1

   * - check
     - run 12
   * - ``count``
     - 120 groups, each of the 17 spares of the mix and two tie cells,
       2,040 spares and 240 tie cells in all, no banned cell
   * - ``distance``
     - 36,424 logic cells, none beyond 150 um of a group, the largest
       135.4 um (``rebuffer3426`` to group ``g028``)
   * - ``ties``
     - 3,480 logic inputs tied low, 720 flop inputs tied low and 240 tied
       high, 1,800 of 1,800 outputs open
   * - ``flops``
     - no spare flop in a chain, 240 clock pins on 120 free-running leaf
       nets of ``clk``
   * - ``changes``
     - the list of *Changed-instance list*, nothing else changed
   * - banned cells
     - none of the 33 banned cells in 472,876 components
   * - macros
     - 10 macros and 292 pins as in run 11
   * - scan
     - 6,264 flops of any master, of which 6,024 are in 8 chains of 753
       and 240 are unused spares, no flop without scan
   * - fingerprint
     - 472,876 components and 126,025 base-layer shapes, equal to those
       recorded in ``eco/spares/release_1_1.json``

Rebuilding release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is built from the routed database of release 1.0, which make
rebuilds from the ECO and the frozen design as in *Rebuilding the ECO*. The
targets below are run from the checkout, and each runs the ones it needs
first.

.. list-table::
   :header-rows: 1

   * - make target
     - runs
   * - ``spares``
     - the group plan from the DEF of release 1.0, the stages ``before``,
       ``spares``, ``route`` and ``final``, each saving a database, then the
       GDS and the clock report with the spare flops
   * - ``spares-checks``
     - the checks of *Spare checks*, which write ``changed_instances.csv``
       and ``spare_list.csv`` in the spare layout folder
   * - ``spares-handoff``
     - the checks, then ``make handoff`` on the spare layout with
       ``HANDOFF_LIB_DIR`` and ``HANDOFF_RCX_DIR`` set to the updated kit,
       with the pin order and feed points of the frozen layout, and copies
       both lists into the hand-off folder
   * - ``signoff-spares``
     - ``spares``, the checks, a scan shift through the spare layout's
       netlist and the hand-off, then the sign-off of
       ``signoff/genoa_lre_spares.toml`` into
       ``build/signoff/genoa_lre_spares``

These targets are outside ``make signoff`` and ``make test``, with every
ECO and metal-only stage of releases 1.0 to 1.2 and 2.1. They run at commit
``9eac336``, where ``make signoff`` builds and signs off every layout. ``make
spares-fingerprint`` writes the recorded fingerprint of the base and is run
only on the released layout.

.. list-table::
   :header-rows: 1

   * - make variable
     - contents
     - default
   * - ``SPARE_LAYOUT``
     - layout folder of release 1.1, with its ``handoff`` folder
     - ``build/genoa_lre_spares/layout``
   * - ``ECO_LAYOUT``
     - layout folder of release 1.0, whose ``final.odb`` is the start
     - ``build/genoa_lre_eco/layout``
   * - ``KIT``
     - folder of the updated kit, as for the ECO
     - ``build/kit``

Release 1.2
-----------

Release 1.2 is release 1.1 with the two errata of *Genoa-LRE interface*,
section *Errata*, fixed by a change of the masks mcon, met1, via, met2,
via2, met3, via3 and met4 and of the met1 to met4 fill. Every other mask
is that of release 1.1, so release 1.2 is made from release 1.1's base
masks and eight new metal and via masks. Run 14 delivers it with the views
of *Hand-off files*, written on the updated kit, and the files below. The
logic of the fix is in *Genoa-LRE specification*, section *Release 1.2:
metal-only fix*.

The block's ports, pins, pin order, outline, SRAMs and feed points are
those of release 1.1, and no cell is added, removed, moved or resized. The
change does not reach a port, so the port arcs, budgets and the abstract's
pins are those of release 1.1. The ``clk`` tree is untouched and no spare
flop is used: insertion delay 3.846 ns and skew 0.469 ns at ss, as in run 12.

Software sees two changes, both in the interface: after ``hresetn`` a core
access never takes another's response, and ``STATUS.matching`` stays 0 for
a frame without keypoints. The workarounds of the errata table are no
longer needed on release 1.2 and do no harm there.

.. list-table::
   :header-rows: 1

   * - file in the hand-off folder
     - contents, run 14
   * - ``used_spares.csv``
     - each spare that the fix uses (instance, cell, group, function, the
       RTL signal it implements, place), 10 gates in groups 101 and 053, and
       the tie cells whose high output now holds 11 reset pins inactive
   * - ``spares_left.csv``
     - the spares left in each group; groups 053 and 101 have lost six and
       four of their 17, the other 118 groups are whole
   * - ``changed_nets.txt``
     - each net whose pins differ from release 1.1, with its pins
   * - ``changed_layers.txt``
     - the layers whose merged regions differ between the release 1.2 and
       release 1.1 GDS: mcon, met1, via, met2, via2, met3, via3, met4 and
       the fill of met2, met3 and met4
   * - ``errata.rst``
     - the errata table of the interface

Rebuilding release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is built from the routed database of release 1.1, which make
rebuilds as in *Rebuilding release 1.1*. ``make metal`` makes the patched
copy of the sources under ``build/genoa_lre_metal/src``, synthesises it and
runs the stages ``before``, ``map``, ``connect``, ``route``, ``antenna``,
``repair`` and ``final``, each saving a database, then the GDS. ``make
metal-checks`` runs the project's checks of the release, ``make
metal-handoff`` writes the views and files above, and ``make signoff-metal``
runs these, the errata proofs and bench checks, the scan shift and the
four-state check of the copy, then the sign-off of
``signoff/genoa_lre_metal.toml``.

Release 2.0
-----------

Release 2.0 is a second part beside releases 1.0 to 1.2: release 1.2's
function in a smaller die, built anew from synthesis on the updated kit
(*Genoa-LRE specification*, section *Release 2.0: compact derivative*). It
is delivered with the views of *Hand-off files*, written on the updated kit
by ``make compact-handoff`` into ``build/genoa_lre_compact/layout/handoff``,
and with the spare list, the pin order and the feed-point list.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0 (run 16)
   * - die
     - 3,030.02 x 1,515.04 um (4,590,601 um2), origin at the south-west
       corner, placed unrotated (R0)
   * - pins
     - the ports, edges and order of release 1.2, spaced for the new edges:
       west and east pins on met3 1.36 um apart around the band's centre
       line (east pins from y = 642.26 to 851.70 um), north and south pins on
       met2 and met4 at the channel mouths, ``clk`` and ``rst_n`` at the
       south-west corner (y = 30.94 and 32.30 um)
   * - supplies
     - ``VDD`` and ``VSS`` on met5 straps 20.4 um apart, 73 a net, each fed
       at both die edges: 146 feed points a net from y = 31.28 to
       1,500.08 um, listed in ``power_feeds.txt``
   * - IR share
     - static drop inside the block 0.358% on VDD and 0.366% on VSS, against 0.384% and 0.386% in
       release 1.2, so the top keeps the 1.61% of the 2% that it was planned
       with
   * - spares
     - 99 groups of release 1.1's mix, listed in ``spare_list.csv``
   * - power-up
     - ``hclk`` must run for at least three cycles while ``rst_n`` is low
       after power-up, as for release 1.2 (*Genoa-LRE interface*, sections
       *Resets* and *Errata*); the same holds at every core reset

The port budgets, clocks, modes and constraints are those of release 1.2.
The clock tree differs, and the views carry it: 3.839 ns of insertion delay
and 0.451 ns of skew at ss for ``clk`` (project's clock report, routed,
extracted). The SRAMs' timing views are typical-only, as in every release.

``make compact`` builds the layout from the committed files, ``make
compact-checks`` runs the project's checks, and ``make signoff-compact`` runs
those, the scan shift, the four-state check and the hand-off, then the
sign-off of ``signoff/genoa_lre_compact.toml``.

Release 2.1
-----------

Release 2.1 is release 2.0 with the bus-to-core handshake cleared by the
core's reset (*Genoa-LRE specification*, section *Release 2.1: functional
ECO on release 2.0*). It replaces release 2.0 in the same place: the die,
pins, pin order and supply feed points are release 2.0's, and every cell of
release 2.0 but the six replaced flops keeps its place. It is delivered with
the views of *Hand-off files*, written on the updated kit by ``make
func-handoff`` into ``build/genoa_lre_func/layout/handoff``, with release
2.0's pin order and feed-point list, the spare list (release 2.0's spares,
all unused) and the changed-instance list against release 2.0
(``changed_instances.csv``).

.. list-table::
   :header-rows: 1

   * - item
     - release 2.1
   * - die, pins, supplies
     - as release 2.0
   * - ``rst_n``
     - also clears the bus side's half of the handshake through a reset
       synchroniser on ``hclk``; still asynchronous in assertion, with the
       constraints' 12.5 ns bound on its paths
   * - power-up
     - no rule on ``hclk``: with ``hclk`` started after ``rst_n`` rises,
       ``BUS_STATUS.core_up`` reads 1 from the fourth ``hclk`` edge on
       (*Genoa-LRE interface*, section *Resets*)
   * - ``clk`` tree
     - release 2.0's cells, places and sinks (3.839 ns, 0.451 ns at ss)
   * - ``hclk`` tree
     - three more sinks on one leaf

The port budgets, clocks, modes and constraints are those of release 2.0.
``make func`` builds the layout from release 2.0's, ``make func-checks`` runs
the project's checks, and ``make signoff-func`` runs those, the proofs, the
bench checks, the scan shift, the four-state check and the hand-off, then the
sign-off of ``signoff/genoa_lre_func.toml``.

Release 2.2
-----------

Release 2.2 is release 2.1 with the six errata that *Genoa-LRE interface*
lists as fixed in 2.2 mended (*Genoa-LRE specification*, section *Release
2.2: mended compact part*). It takes release 2.1's place on the chip: the
die, pins and pin order are release 2.1's, and no port changes. The cells
are placed and routed anew, so the netlist, parasitics, timing models, spare
list and supply feed points are its own, and the chip must take its views as
one set. The figures below are from run 22.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.2 (run 22)
   * - ``clk``, ``pix_clk``, ``hclk``
     - 12.5, 25.0 and 20.0 ns, as in release 2.1
   * - die, pins, pin order
     - release 2.1's (the sign-off's ``[frozen]`` item keeps them)
   * - supplies
     - ``VDD`` and ``VSS`` on met5 straps 20.4 um apart, as in release 2.0,
       with the feed points in ``power_feeds.txt`` of the hand-off
   * - power, workload at tt
     - 117.5 mW (an estimate, with each SRAM at 6 mW)
   * - static IR drop
     - 0.358% on VDD and 0.366% on VSS of 1.80 V
   * - mean ``clk`` arrival at the registers
     - 3.390 ns at ss, 1.926 ns at tt, 1.310 ns at ff (sign-off)
   * - ``clk`` latest sink and skew at ss
     - 3.964 ns and 0.533 ns (project's clock report), 0.572 ns skew by the
       sign-off
   * - ``hresetn``
     - an input on ``hclk``: the top must release it at the pin between 0
       and 10.0 ns after the rising edge of ``hclk``, as the other AHB
       inputs; recovery +7.077 ns at ss, removal +0.175 ns at ff
   * - ``hready``
     - must be the bus's ready, low while the block holds ``hreadyout``
       low, as AHB-Lite requires; the slave takes a transfer whenever
       ``hsel``, ``hready`` and ``htrans[1]`` are high
   * - scan
     - 8 chains of 758 to 759 flops, 4 lockup latches, shift at 20 MHz

``make fix-handoff`` writes the views of *Hand-off files* into
``build/genoa_lre_fix/layout/handoff``, each corner's timing model in a
session of its own, with release 2.2's constraints in ``fix/constraints``.
The views carry the input delay of ``hresetn``, so the top times its
release against ``hclk`` like the other AHB inputs. ``make fix`` builds the
layout from the committed files, and ``make signoff-fix`` runs the project's
checks, the scan shift, the four-state check, the bench checks, the proofs
and the hand-off, then the sign-off of ``signoff/genoa_lre_fix.toml``.

Release 2.3
-----------

Release 2.3 is release 2.2 with the erratum of its FIFO pointers mended
(*Genoa-LRE specification*, section *Release 2.3: FIFO pointers as Gray
counts*). It takes release 2.2's place on the chip: the die, pins and pin
order are release 2.1's, and no port, register or timing budget changes. The
cells are placed and routed anew, so the netlist, parasitics, timing models,
spare list and supply feed points are its own, and the chip must take its
views as one set. ``rst_n`` and ``pix_rst_n`` need not be low together at
any time. The figures below are from run 23.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.3 (run 23)
   * - ``clk``, ``pix_clk``, ``hclk``
     - 12.5, 25.0 and 20.0 ns, as in release 2.1
   * - die, pins, pin order
     - release 2.1's (the sign-off's ``[frozen]`` item keeps them)
   * - supplies
     - as release 2.2, with the feed points in ``power_feeds.txt`` of the
       hand-off
   * - power, workload at tt
     - 116.4 mW (an estimate, with each SRAM at 6 mW)
   * - static IR drop
     - 0.355% on VDD and 0.363% on VSS of 1.80 V
   * - mean ``clk`` arrival at the registers
     - 3.278 ns at ss, 1.869 ns at tt, 1.263 ns at ff (sign-off)
   * - ``clk`` latest sink and skew at ss
     - 3.799 ns and 0.551 ns (project's clock report), 0.585 ns skew by the
       sign-off
   * - ``hresetn``, ``hready``
     - as release 2.2; removal +0.193 ns at ff, and no recovery path from
       ``hresetn`` among the five worst at ss, the fifth of which has
       +7.380 ns
   * - scan
     - 8 chains of 757 flops, 4 lockup latches, shift at 20 MHz

``make fix23-handoff`` writes the views of *Hand-off files* into
``build/genoa_lre_fix23/layout/handoff``, each corner's timing model in a
session of its own, with release 2.2's constraints. ``make fix23`` builds
the layout from the committed files, and ``make signoff-fix23`` runs the
project's checks, the scan shift, the four-state check, the bench checks of
releases 2.2 and 2.3, the bus proofs and the hand-off, then the sign-off of
``signoff/genoa_lre_fix23.toml``. Release 2.2's rules stay in ``fix/``,
since release 2.3 builds on its copy, and ``make signoff-fix`` still signs
release 2.2 off, outside ``make signoff``.

Release 3.0
-----------

Release 3.0 is release 2.1's function with ``clk`` at 100 MHz (*Genoa-LRE
specification*, section *Release 3.0: 100 MHz speed grade*). It takes release
2.1's place on the chip: the die, pins and pin order are release 2.1's, and
no port, cycle or register changes. The cells are placed and routed anew, so
the netlist, parasitics, timing models, spare list and supply feed points are
its own, and the chip must take its views as one set. The figures below are
from run 21, the sign-off of a clean checkout at commit ``225c89b``, and the
latest sink from the project's clock report on the same database (run 20).
Release 3.0 is not signed off (*Open items*).

.. list-table::
   :header-rows: 1

   * - item
     - release 3.0 (run 21)
   * - ``clk``
     - 10.0 ns minimum period, with ``pix_clk`` and ``hclk`` as in release
       2.1
   * - die, pins, pin order
     - release 2.1's (the sign-off's ``[frozen]`` item keeps them)
   * - supplies
     - ``VDD`` and ``VSS`` on met5 straps 15.2 um apart, 98 a net against
       73, each fed at both die edges, with the feed points listed in
       ``power_feeds.txt`` of the hand-off
   * - power, workload at tt
     - 146.8 mW, with each SRAM taken at 7.5 mW (an estimate)
   * - static IR drop
     - 0.370% on VDD and 0.369% on VSS of 1.80 V, within the block's share
       of 0.39% a rail, so the top keeps the 1.61% of the 2% that it was
       planned with
   * - mean ``clk`` arrival at the registers
     - 3.453 ns at ss, 1.954 ns at tt, 1.315 ns at ff (sign-off)
   * - ``clk`` latest sink and skew at ss
     - 3.946 ns and 0.544 ns (project's clock report), 0.563 ns skew by the
       sign-off; the earliest sinks are SRAM clock pins
   * - port budgets
     - release 2.1's, in ns, so the transform outputs keep 6.0 ns outside
       the block and have 3.6 ns inside it
   * - reset and crossing bounds
     - 10.0 ns, without a hold check
   * - scan
     - 8 chains of 753 to 754 flops, 4 lockup latches, shift at 20 MHz as
       before

The port delays count from the mean clock arrival at the registers, as in
*Constraints*. The scan ports' budget is 40% of the period, 4.0 ns in
``func`` and 20 ns in ``shift``, and ``scan_en`` and ``test_mode`` must be
held at 0 in functional operation.

``make fast-handoff`` writes the views of *Hand-off files* into
``build/genoa_lre_fast/layout/handoff`` on the updated kit. Each corner's
timing model (ss, tt and ff) is written in a session that loads that corner
alone, as in *Timing views*, and the constraints are release 3.0's own in
``fast/constraints``. The SDC of both modes and the views' constraints
therefore carry ``clk`` at 10.0 ns and the 10.0 ns bounds. The views are
timed on the flow's extraction, which reads the Hessian's response adder at
-0.007 ns of setup at ss (a minimum period of 10.007 ns by the ss view),
against +0.250 ns on the sign-off's extraction. Hold at ff reads +0.143 ns
there. The ``clk`` reference pin of both modes is
``u_line_buffers.vessel_column_y[2]$_DFF_PN0_/CLK`` (mean arrival 3.461 ns
at ss).

``make fast`` builds the layout from the committed files, ``make
fast-checks`` runs the project's checks, and ``make signoff-fast`` runs
those, the scan shift, the four-state check, the bus proofs, the handover
check and the hand-off, then the sign-off of ``signoff/genoa_lre_fast.toml``
and the IR share check. ``make signoff`` signs off the frozen design and
releases 2.3 and 3.0.

Open items
----------

* Release 3.0 is not signed off. The locked bench's ``overrun`` run fails at
  a 10.0 ns core period, because its 20 frames do not sample every core
  cycle between a frame's end and RANSAC, and it stands in
  ``signoff/pending`` as a matter of the bench, with the coverage, mutant and
  gate-simulation runs that need it to pass. Release 2.1's coverage and
  mutants stand in, since the RTL and testbench are the same file for file.
* Release 3.0's timing views, on the flow's extraction, read -0.007 ns of
  setup at ss on the Hessian's response adder, where the sign-off reads
  +0.250 ns. Its clock skew of 0.544 ns misses the 0.45 ns aim, and global
  route before the tree has 2 tracks over on met2 at the west edge of the
  north keypoint-table macro.
* The core reset with ``hclk`` stopped and the power-up case stay errata of
  releases 1.0 to 2.0 (1.2 and 2.0 for power-up), with the power-up rule as
  the workaround, and release 2.1 fixes both (*Genoa-LRE interface*, section
  *Errata*). For the core reset the workaround rests on the same argument as
  the power-up rule and is not proved.
* Release 3.0 runs release 2.1's RTL and constraints, so it keeps the six
  errata that release 2.2 fixes (*Genoa-LRE interface*, section *Errata*).
* The FIFO proof of release 2.2 (``make fix-pixel-proof``) passed in
  1,176 s once and was undecided at 3,600 s once, on the same model, so
  ``make signoff-fix`` can stop before the sign-off (run 22).
* One of release 2.3's FIFO proofs from free pointers (``make
  fix23-pixel-proof``), that no write lands on a word the core can still
  take, is undecided, so after ``rst_n`` and ``pix_rst_n`` apart from
  power-up it rests on the bench's 64 power-ups (*Genoa-LRE verification*,
  *Release 2.3*).
* The bus slave of releases 2.2 and 2.3 relies on ``hready`` being the
  bus's ready, low while the block holds ``hreadyout`` low. A system that
  ties ``hready`` high is outside its proofs.
* Release 2.3's clock skew of 0.551 ns misses the 0.45 ns aim, as release
  2.2's 0.533 ns did.
* After a late ``hclk`` start with ``hresetn`` released by the first edge,
  ``IRQ_STATUS.core_reset`` of releases 2.1 and 3.0 depends on the power-up
  value of ``core_up``'s second stage.
* The ECO of release 1.0 repairs hold to a 0.05 ns margin on the frozen
  wires' extraction, not the flow's 0.1 ns. Hold at ff is about 0.1 ns in
  releases 1.0 to 1.2. In releases 2.0 and 2.1 it is +0.025 ns, at a scan
  data input of a verify lane, where the flow's own report reads +0.064 ns,
  about 0.04 ns above the sign-off's.
* The worst clock slew at tt of release 1.1 is 146.9 ps against 150 ps, at
  a spare flop on its leaf (*Release 1.1*).
* Slack through the SRAMs and their power rest on typical-only views and
  are estimates. The DRC does not check metal density and takes the SRAMs
  as black boxes.
* The sign-off command refuses ``--record`` together with ``--release``, so
  each record was written by a run of the figures' checks before the release
  run. The lock check does not apply in a clone outside the project's
  workspace, as in runs 14, 16 and 18 and in CI, and passes in the
  workspace's own checkout.
