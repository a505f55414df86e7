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
