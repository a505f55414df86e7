Genoa-LRE integration
=====================

Genoa-LRE is delivered to the scanner SoC as one hard macro, ``genoa_lre``, on
sky130hd. The chip receives the routed database, the GDS, an abstract LEF, a
Liberty timing model and the extracted parasitics for each corner, the routed
netlist, the constraints of both modes, the pin order and reports of the
worst paths of each mode, all written from the frozen routed database. The
figures below are read from the hand-off built from run 09, the frozen layout
that passed the whole sign-off (*Runs*). Each table that holds a figure of a
run names that run, so that the tables can be renewed when the hand-off is
built from a later run. A figure that rests on the SRAMs' typical-only timing
views is marked as an estimate.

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
   * - run 09, frozen
     - 2,964.24
     - 1,977.44
     - 5.862

The outline follows the placed area of the netlist at RTL freeze and stays
the same through the late kit update. The block must be placed unrotated
(R0), because the clock pin has to face the clock generator at the south-west
corner.

Signals are routed on met1 to met4 inside the block, and met5 carries only
the power straps. The abstract obstructs li1 to met5 over the whole die, so
the top routes nothing across the block and reaches it only at its pins.

Pins
----

Every signal pin sits on the die edge. Pins on the west and east edges are
0.3 x 0.8 um on met3 at a pitch of 2.72 um. Pins on the north and south edges
alternate between met2 (0.14 x 0.49 um) and met4 (0.3 x 0.8 um), about
0.92 um apart. Bus bits run in ascending order from south to north on the
side edges and from west to east on the others. The pins stay put through
the late kit update.

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - ports, in order
     - pins
     - layers
     - position, run 09 (um)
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
       2,033.4, 2,401.4 and 2,769.4, each ``scan_out[i]`` about 1 um east
       of its ``scan_in[i]``, ``scan_en`` at x 1,481.4 and ``test_mode``
       at 1,482.6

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
     - 80 MHz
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
SRAMs are not in them.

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

Every input, the clock ports included, was driven by
``sky130_fd_sc_hd__buf_4``, and every net was held to a transition of 0.5 ns,
so the top must keep each input pin within 0.5 ns. Each output of the block is
driven by a buffer or an inverter. The three resets have no input delay. They
are bounded instead by 12.5 ns from the pin to the registers, without a hold
check. Setup uncertainty was 0.4 ns on ``clk``, 0.8 ns on ``pix_clk`` and 0.6
ns on ``hclk``, and hold uncertainty 0.05 ns on all three. Cells and nets were
derated by 5% early and late, and the SRAMs by 10%.

Clock insertion delay
---------------------

The block's clock tree adds its insertion delay between the clock pins and
the registers, and the port budgets above count from the end of it. The top
must therefore reach ``clk`` at the block's pin earlier than its own
registers that exchange data with the block, by the mean latency below, or
take the difference out of the port budgets. The mean of ``clk`` at the slow
corner is the figure that the top must allow for.

.. list-table::
   :header-rows: 1

   * - corner, run 09
     - ``clk`` (ns)
     - ``pix_clk`` (ns)
     - ``hclk`` (ns)
   * - ss_100C_1v60
     - 3.482
     - 2.251
     - 2.260
   * - tt_025C_1v80
     - 1.967
     - 1.253
     - 1.285
   * - ff_n40C_1v95
     - 1.339
     - 0.840
     - 0.865

These are the mean arrivals at the block's registers, measured by the
sign-off clock check in run 09. The project's clock report times the routed
``clk`` tree over the flops and the 20 SRAM clock pins together.

.. list-table::
   :header-rows: 1

   * - ``clk`` tree at ss, run 09
     - figure (ns)
     - limit (ns)
   * - latest sink
     - 3.917
     - 4.0
   * - skew
     - 0.407
     - 0.7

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

   * - corner, run 09 models
     - ``xf_valid`` after ``clk`` (ns)
     - ``xf_ready`` setup (ns)
     - ``xf_ready`` hold (ns)
   * - ss_100C_1v60
     - 4.831
     - -0.581
     - 2.719
   * - tt_025C_1v80
     - 2.635
     - -0.443
     - 1.605
   * - ff_n40C_1v95
     - 1.774
     - -0.383
     - 1.124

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

.. list-table::
   :header-rows: 1

   * - corner
     - cell library
     - extraction rules
     - ``clk`` minimum period, run 09 (ns)
     - ``clk`` clock tree path, run 09 (ns)
   * - ss_100C_1v60
     - ``sky130_fd_sc_hd__ss_100C_1v60``
     - ``rules.openrcx.sky130A.max.calibre``
     - 11.777
     - 3.172 to 3.560
   * - tt_025C_1v80
     - ``sky130_fd_sc_hd__tt_025C_1v80``
     - ``rules.openrcx.sky130A.nom.calibre``
     - 6.040
     - 1.711 to 2.010
   * - ff_n40C_1v95
     - ``sky130_fd_sc_hd__ff_n40C_1v95``
     - ``rules.openrcx.sky130A.min.calibre``
     - 3.863
     - 1.139 to 1.375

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
example, the transform port's input in ``func`` reads:

.. code-block:: none

   set_input_delay -clock clk -reference_pin [get_pins {u_core_registers.held_address[2]$_DFFE_PP_/CLK}] -max 6.0 [get_ports {xf_ready}]

The reference register is chosen at the slow corner, because the port
budgets, the insertion delay limit and the setup checks that the budgets
serve are all stated there, and the arrivals spread most there. Only the
choice of register is made at ss. The timer times the reference pin's own
arrival at every corner, so a port delay follows the tree at ff as well.

.. list-table::
   :header-rows: 1

   * - clock
     - reference pin, run 09 (both modes)
     - mean arrival at ss in the hand-off session, run 09 (ns)
   * - ``clk``
     - ``u_core_registers.held_address[2]$_DFFE_PP_/CLK``
     - 3.575
   * - ``pix_clk``
     - ``u_pixel_fifo.entries[15][9]$_DFFE_PP_/CLK``
     - 2.317
   * - ``hclk``
     - ``u_register_file.pixel_drops[4]$_DFF_PN0_/CLK``
     - 2.197

The hand-off session extracts and times the wires with the flow's own tools,
so its means are not those of the sign-off clock check (*Clock insertion
delay*). The reference pins depend on the routed tree. The files must be
written again, by ``make handoff``, whenever the block's clock tree or
netlist changes, since a reference register may then lie away from the mean
or be gone.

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

   * - mode, run 09
     - port delays
     - ports with a delay
     - constraints in all
   * - ``func``
     - 564
     - 282
     - 912
   * - ``shift``
     - 564
     - 282
     - 12,717

With the ``-max 9.0`` output delay of the bus port taken out of the ``func``
file, the check stops with ``genoa_lre_func.sdc gives 70 constraints fewer
and 70 more than the mode's own SDC``. With a ``source`` line put back it
stops with ``genoa_lre_func.sdc still sources a file``, and with a reference
pin that the netlist lacks the read itself stops (``set_input_delay:
-reference_pin names nothing``).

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

   * - mode, run 09
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
     - worst setup path
     - worst hold path
   * - ``func``
     - ss_100C_1v60
     - +0.723
     - +0.485
     - ``u_hessian.dyy[1]$_DFF_P_`` to ``u_hessian.product_low[19]$_DFF_P_``
     - ``scan_in[5]`` to ``u_matcher.lanes[15].u_lane.descriptor[11]$_DFFE_PP_``
   * - ``func``
     - ff_n40C_1v95
     - +4.540
     - +0.082
     - ``u_reference_map.u_word0.u_macro`` (SRAM) to
       ``u_reference_map.bus_word0[15]$_DFFE_PP_`` (estimate)
     - ``hwdata[22]`` to ``u_ahb_slave.access_write_data[22]$_DFFE_PP_``
   * - ``shift``
     - ss_100C_1v60
     - +7.305
     - +0.485
     - ``rst_n`` to ``u_core_registers.cfg_window_y[6]$_DFFE_PN1P_`` (recovery)
     - ``scan_in[5]`` to ``u_matcher.lanes[15].u_lane.descriptor[11]$_DFFE_PP_``
   * - ``shift``
     - ff_n40C_1v95
     - +10.573
     - +0.082
     - ``rst_n`` to ``u_core_registers.cfg_window_y[6]$_DFFE_PN1P_`` (recovery)
     - ``hwdata[22]`` to ``u_ahb_slave.access_write_data[22]$_DFFE_PP_``

No path fails, so the total negative slack is 0 in every report. The
reports use the flow's own extraction and timer. At ss they read less setup
slack than the sign-off timing check of the same layout, whose figures are
in the run record. A path that starts or ends at an SRAM is an estimate.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The grid has met1 rails under the
cells, met4 straps running north and south (1.6 um wide at a pitch of
27.14 um) and met5 straps running east and west across the whole die, over
the SRAMs too (1.6 um wide at a pitch of 27.2 um). The met5 straps join the
met4 supply rings of the SRAMs. The supply pins are met5 stubs of 3.4 x
1.6 um at both ends of every met5 strap, on the west and east edges, which
is 142 pins of ``VDD`` and 144 of ``VSS`` in run 09. The block was analysed
with the supply entering at these feed points and nowhere else, so the top
must join every one of them on both edges. ``power_feeds.txt`` in the
hand-off folder lists each feed point with its net, layer and centre.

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
     - worst drop in the block, run 09
     - share left to the top
   * - ``VDD``
     - 6.89 mV, 0.383% of 1.80 V
     - 1.62%, 29.1 mV
   * - ``VSS``
     - 6.91 mV, 0.384%
     - 1.62%, 29.1 mV

.. list-table::
   :header-rows: 1

   * - power at tt, run 09
     - mW
   * - block in all
     - 114.9
   * - the ten SRAMs
     - 93.1

The drops and the power were measured by the sign-off IR and power checks in
run 09, at the typical corner and the activity of the testbench's workload.
The SRAMs' share is the specification's 6 mW each and the clock pin power of
their typical views, so the power and the drops are estimates. A later
layout that draws more must keep its drop within the figures above, or give
the top a new share.

Hand-off files
--------------

``make handoff`` writes the views into ``build/genoa_lre/layout/handoff/``
from the final database, after the GDS is built. The timing model of each
corner and the reports of each mode at ss and ff are written in sessions of
their own, and the session of a mode at ss also writes that mode's SDC. A
last session writes the abstract and the netlists, copies the database, the
GDS, the pin order and the feed points, and checks every view, and a fresh
session for each mode then checks its SDC (*Constraints*).

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - size, run 09
   * - ``genoa_lre.odb``
     - routed database
     - 231.0 MB
   * - ``genoa_lre.gds``
     - layout with the cells, the SRAMs and metal fill merged in
     - 180.9 MB
   * - ``genoa_lre.lef``
     - abstract: size, pins with antenna figures, obstructions on li1 to met5
     - 0.14 MB
   * - ``genoa_lre_ss_100C_1v60.lib``, ``genoa_lre_tt_025C_1v80.lib``,
       ``genoa_lre_ff_n40C_1v95.lib``
     - timing models, one for each corner
     - 0.61, 0.67 and 0.69 MB
   * - ``genoa_lre.v``
     - routed netlist without supply connections, filler instances included
     - 26.8 MB
   * - ``genoa_lre_power.v``
     - routed netlist with the ``VDD`` and ``VSS`` connections of every cell
     - 52.0 MB
   * - ``genoa_lre_ss_100C_1v60.spef``, ``genoa_lre_tt_025C_1v80.spef``,
       ``genoa_lre_ff_n40C_1v95.spef``
     - extracted parasitics, one for each corner
     - 49.7, 48.1 and 46.4 MB
   * - ``genoa_lre_func.sdc``, ``genoa_lre_shift.sdc``
     - standalone constraints of each mode
     - 11 kB each
   * - ``reports/func_ss_100C_1v60.rpt``, ``reports/func_ff_n40C_1v95.rpt``,
       ``reports/shift_ss_100C_1v60.rpt``, ``reports/shift_ff_n40C_1v95.rpt``
     - worst setup and hold paths of each mode at ss and ff
     - 95 to 144 kB
   * - ``pin_order.txt``, ``power_feeds.txt``
     - pin positions and supply feed points
     - 14 kB and 7 kB

The hand-off fails if a view is missing or empty, if a view lacks its first
line (``MACRO``, ``module``, ``cell``, ``*DESIGN``, ``create_clock`` or the
worst slack of a report), if a mode's SDC does not stand alone, if a port has
no pin in the LEF, or if a pin lies outside met1 to met4 for a signal or met4
and met5 for a supply. Given an empty typical Liberty it stops with
``hand-off view .../genoa_lre_tt_025C_1v80.lib is missing or empty``, and
given a database with ``xf_valid`` moved to met5 it stops with ``port xf_valid
is on met5 in the abstract, outside met1 met2 met3 met4``. In the GDS every
pin shape is also on datatype 20, so that the top's wires that end on a pin
are whole metal.

The kit and the database can be changed through the environment, so that the
same script delivers the ECO on the updated kit. The GDS is taken from beside
the database, with the same name, and the pin order and feed points from the
database's folder.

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

On the database of run 09, with four threads and one session at a time, the
three timing sessions took 12 to 15 s each, the four report sessions 10 to
11 s each, the last session 3 s and each SDC check 1 s, 87 s in all.

Late kit update
---------------

The block will be taken through the late kit update by an ECO on the frozen
routed database. The update bans the ``dlygate`` and ``dlymetal`` delay
cells, the smallest drive of every buffer, clock buffer and inverter, and
the ``a2bb2oi`` and ``o2bb2ai`` families, and raises the capacitance per
unit length of met1 to met3 by 10%. The SRAMs and the pins stay where they
are, so the outline, the pin list and the feed points above do not change.
The database, Liberty models, netlists, parasitics, constraints, reports and
GDS are delivered again after the ECO, with a list of the changed
instances, and the ECO must keep every port budget above at the new
capacitance.

The clock insertion delay will rise. The specification expects about
0.15 ns from the extra capacitance. The flow times the tree of run 09 on
placement estimates with met1 to met3 at both capacitances, and the top
should leave that margin when it balances its tree against the block.

.. list-table::
   :header-rows: 1

   * - ``clk`` tree at ss, run 09 placement estimates
     - latest sink (ns)
     - skew (ns)
   * - met1 to met3 as installed
     - 3.733
     - 0.324
   * - met1 to met3 at 1.1 times their capacitance
     - 3.807
     - 0.306
