Genoa-LRE integration
=====================

Genoa-LRE is delivered to the scanner SoC as one hard macro, ``genoa_lre``, on
sky130hd. The chip receives an abstract LEF, a Liberty timing model for each
corner, the routed netlist, the extracted parasitics, the constraints of both
modes and the GDS, all written from the final routed database. The figures
below name the run that made them, as numbered in the run records (*Runs*).
Run 04 is the 12-lane layout that went through the sign-off timing checks, run
05 is the 16-lane layout that the make flow builds from the current RTL, and
run 06 is the whole sign-off of the run 05 layout. A figure that rests on the
SRAMs' typical-only timing views is marked as an estimate.

Outline
-------

The block is a plain rectangle with its origin at the south-west corner and
no cut-outs. Its size is read from the ``DIEAREA`` of the final DEF.

.. list-table::
   :header-rows: 1

   * - layout
     - width (um)
     - height (um)
     - area (mm2)
   * - run 05, 16 lanes
     - 2,965.16
     - 1,977.44
     - 5.863
   * - run 04, 12 lanes
     - 2,956.42
     - 1,969.28
     - 5.822

The outline follows the placed area of the netlist at RTL freeze, so the
``SIZE`` in the hand-off LEF is the reference for whichever run is delivered.
The block must be placed unrotated (R0), because the clock pin has to face
the clock generator at the south-west corner.

Signals are routed on met1 to met4 inside the block, and met5 carries only
the power straps. The abstract obstructs li1 to met5 over the whole die, so
the top routes nothing across the block and reaches it only at its pins.

Pins
----

Every signal pin sits on the die edge. Pins on the west and east edges are
0.3 x 0.8 um on met3 at a pitch of 2.72 um. Pins on the north and south edges
alternate between met2 (0.14 x 0.49 um) and met4 (0.3 x 0.8 um), about
0.92 um apart. Bus bits run in ascending order from south to north on the
side edges and from west to east on the others. The positions below are
those of run 05. They stay put through the late kit update.

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - ports, in order
     - pins
     - layers
     - position (um)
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
       SRAMs, x 572.0 to 594.8, 1,087.7 to 1,110.9, 1,603.3 to 1,626.1 and
       2,144.8 to 2,165.0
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
     - chain pairs at x 193.9, 561.9, 929.9, 1,297.9, 1,666.4, 2,034.4,
       2,402.4 and 2,770.4, controls at x 1,481.9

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
the mean clock arrival at the block's registers, and every minimum delay is
0. An input delay is the time after the clock edge by which the top must
deliver the signal at the pin, and an output delay is the time that the top
may take from the pin to its own register.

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
take the difference out of the port budgets.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` (ns)
     - ``pix_clk`` (ns)
     - ``hclk`` (ns)
   * - ss_100C_1v60
     - 3.568
     - 2.119
     - 2.468
   * - tt_025C_1v80
     - 2.003
     - 1.181
     - 1.389
   * - ff_n40C_1v95
     - 1.359
     - 0.790
     - 0.931

These are the mean arrivals at the block's registers, measured by the
sign-off clock check in run 06. The mean at the slow corner, 3.568 ns, is the
figure the top must allow for on ``clk``. Run 04, with 12 lanes, gave
3.474 ns. The Liberty models of run 05 give the spread of ``clk`` inside the
block as clock tree paths, 3.325 to 3.685 ns at the slow corner for a sharp
input edge, and the project's clock report puts the latest sink of run 05 at
4.048 ns, which is over the specification's limit of 4.0 ns. The SRAM clock
pins load the tree with the capacitance of their typical view at every
corner.

The Liberty models hold the latency inside their arcs. At the slow corner
the model of run 05 gives ``xf_valid`` 5.83 ns after the edge at ``clk``,
and ``xf_ready`` a setup time of -0.40 ns, so the top is timed right with
them whatever its own tree does. The balancing above decides only how much
of each budget the top keeps.

Timing views
------------

Each corner's Liberty model is written in a session that loads that corner
alone, because with several corners loaded every model takes the slow
corner's clock to output. The session extracts the routed wires with that
corner's rules and the technology LEF's via resistances, as the finish stage
does, and reads them back before the model is written. The constraints are
``constraints/genoa_lre_views.sdc``, which has the functional clock periods
and leaves ``scan_en`` and ``test_mode`` free as layout did, so that the
model holds both the functional and the shift arcs. It reads the common
constraints without their input driving cell, because the model would
otherwise count that cell into every arc, and the top has drivers of its own.

.. list-table::
   :header-rows: 1

   * - corner
     - cell library
     - extraction rules
     - ``clk`` minimum period (ns)
     - ``clk`` clock tree path (ns)
   * - ss_100C_1v60
     - ``sky130_fd_sc_hd__ss_100C_1v60``
     - ``rules.openrcx.sky130A.max.calibre``
     - 11.634
     - 3.325 to 3.685
   * - tt_025C_1v80
     - ``sky130_fd_sc_hd__tt_025C_1v80``
     - ``rules.openrcx.sky130A.nom.calibre``
     - 5.958
     - 1.789 to 2.036
   * - ff_n40C_1v95
     - ``sky130_fd_sc_hd__ff_n40C_1v95``
     - ``rules.openrcx.sky130A.min.calibre``
     - 3.789
     - 1.188 to 1.375

The figures are those of the models written from run 05, with the clock tree
paths at a sharp input edge. The minimum period is the clock period less the
block's worst setup slack on ``clk`` with the uncertainty counted. The SRAMs
have a typical Liberty view only, which every corner uses with the 10% derate,
so at the slow and fast corners every arc and period that passes through an
SRAM is an estimate. The models leave out the exceptions that name an
endpoint. These are the bounds and hold exceptions on the crossings between
the block's own clocks, which reach no port.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The grid has met1 rails under the
cells, met4 straps running north and south (1.6 um wide at a pitch of
27.14 um) and met5 straps running east and west across the whole die, over
the SRAMs too (1.6 um wide at a pitch of 27.2 um). The met5 straps join the
met4 supply rings of the SRAMs. The supply pins are met5 stubs of 3.4 x
1.6 um at both ends of every met5 strap, on the west and east edges, which
is 142 pins of ``VDD`` and 144 of ``VSS`` in run 05. The block was analysed
with the supply entering at these feed points and nowhere else, so the top
must join every one of them on both edges. ``power_feeds.txt`` in the
hand-off folder lists each feed point with its net, layer and centre.

Each SRAM is taken to draw 6 mW at 80 MHz, on top of the clock pin power of
its Liberty view, which makes 60 mW for the ten. This figure is the
specification's and not a measurement, because the SRAMs have no power view
of their own.

The specification allows a static IR drop of 2% on each rail. In a
hierarchy the drops of the levels add, so the limit is shared out between
them. The block takes its own measured drop, from its feed points to the
worst cell, and the top takes the rest. The top's grid must therefore deliver
the supply at every feed point within 2% of the nominal voltage less the
block's figure.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop in the block
     - share left to the top
   * - ``VDD``
     - 6.88 mV, 0.38% of 1.80 V
     - 1.62%, 29.1 mV
   * - ``VSS``
     - 6.89 mV, 0.38%
     - 1.62%, 29.1 mV

The drops were measured by the sign-off IR check in run 06, at the typical
corner and the activity of the testbench's workload. The block drew 115.0 mW
in all, 93.1 mW of it in the SRAMs (the specification's 6 mW each and the
clock pin power of their typical views), so the power and the drops are
estimates. A later layout that draws more must keep its drop within the
figures above, or give the top a new share.

Hand-off files
--------------

``make handoff`` writes the views into ``build/genoa_lre/layout/handoff/``
from the final database, after the GDS is built. It fails if a view is
missing or empty, if a view lacks its first line (``MACRO``, ``module``,
``cell``, ``*DESIGN`` or ``create_clock``), if a mode's SDC still sources the
common file, if a port has no pin in the LEF, or if a pin lies outside met1
to met4 for a signal or met4 and met5 for a supply. Given an empty typical
Liberty it stops with ``hand-off view .../genoa_lre_tt_025C_1v80.lib is
missing or empty``, and given a database with ``xf_valid`` moved to met5 it
stops with ``port xf_valid is on met5 in the abstract, outside met1 met2
met3 met4``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - size, run 05
   * - ``genoa_lre.lef``
     - abstract: size, pins with antenna figures, obstructions on li1 to met5
     - 0.13 MB
   * - ``genoa_lre_ss_100C_1v60.lib``, ``genoa_lre_tt_025C_1v80.lib``,
       ``genoa_lre_ff_n40C_1v95.lib``
     - timing models, one for each corner
     - 0.63, 0.69 and 0.71 MB
   * - ``genoa_lre.v``
     - routed netlist without supply connections, filler instances included
     - 27.0 MB
   * - ``genoa_lre_power.v``
     - routed netlist with the ``VDD`` and ``VSS`` connections of every cell
     - 52.3 MB
   * - ``genoa_lre_ss_100C_1v60.spef``, ``genoa_lre_tt_025C_1v80.spef``,
       ``genoa_lre_ff_n40C_1v95.spef``
     - extracted parasitics, one for each corner
     - 49.9, 48.4 and 46.7 MB
   * - ``genoa_lre_func.sdc``, ``genoa_lre_shift.sdc``
     - constraints of each mode, with the common constraints written in
     - 4 kB each
   * - ``genoa_lre.gds``
     - layout with the cells, the SRAMs and metal fill merged in
     - 180.8 MB
   * - ``pin_order.txt``, ``power_feeds.txt``
     - pin positions and supply feed points
     - 14 kB and 7 kB

On the database of run 05 the three timing sessions took 12 to 14 s each and
the rest 1 to 2 s, about 40 s in all, on four threads. The mode SDCs still
source the sign-off helper that refers the port delays to the mean clock
arrival (``at_mean_arrival``), so a tool without it needs those delays taken
from the table of port budgets. In the GDS every pin shape is also on datatype
20, so that the top's wires that end on a pin are whole metal.

Late kit update
---------------

The block will be taken through the late kit update by an ECO on the frozen
routed database. The update bans the ``dlygate`` and ``dlymetal`` delay
cells, the smallest drive of every buffer, clock buffer and inverter, and
the ``a2bb2oi`` and ``o2bb2ai`` families, and raises the capacitance per
unit length of met1 to met3 by 10%. The SRAMs and the pins stay where they
are, so the outline, the pin list and the feed points above do not change.
The Liberty models, netlists, parasitics and GDS are delivered again after
the ECO, with a list of the changed instances, and the ECO must keep every
port budget above at the new capacitance.

The clock insertion delay will rise. The specification expects about
0.15 ns from the extra capacitance, and the clock tree of run 04, timed on
placement estimates with met1 to met3 at 1.1 times their capacitance, went
from 3.775 to 3.854 ns at the latest sink. The top should leave that margin
when it balances its tree against the block.
