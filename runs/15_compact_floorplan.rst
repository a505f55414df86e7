Run 15: release 2.0 floorplan and clock tree trials
===================================================

Release 2.0 was built from synthesis on the updated kit in the workspace,
with the outline fixed at 3,030.02 x 1,515.04 um from the first full pass.
The synthesised netlist has 23,062 cells, 6,024 of them registers; at the
floorplan its cells at 1.40 times their area, the taps and the macros fill
58.5% of the core. Each stage takes under two minutes on 8 threads, so each
trial was taken to detailed routing and its clock report, and judged first at
global route. The overflow below is the router's final table of the first
global route after the tree, in tracks over all gcell edges; detailed routing
ended with 0 violations in every trial.

Floorplan
---------

The trials with other gap widths used a trial setting of the floorplan
script for each gap and for the west channel, which was not kept.

.. list-table::
   :header-rows: 1

   * - floorplan
     - overflow
     - where
   * - released gaps of 60 um, side channels 120 um, screen 70%
     - 4
     - mouth of the north gap between keypoint and map columns, east channel
       at the band's top
   * - gaps of 80 um, side channels 80 um
     - 13
     - the east channel's mouths at the band's corners
   * - gap between keypoint and map 100 um, west channel 40 um, east 161 um
     - 15
     - band in front of that gap's mouth (x 2,173 to 2,277 um)
   * - the same gap 80 um, west 40 um, east 181 um
     - 12
     - the same place
   * - released gaps, screen 60%
     - 2
     - the north gap between keypoint and map columns
   * - screen 60%, placement density 0.55
     - 7
     - the east channel's mouths
   * - screen 60%, that gap 80, 90 or 100 um from the west channel or both
     - 7 to 16
     - the band at that gap's mouth, or the east channel's mouths; the
       fullest 50 um bin of the band rose to 72%
   * - screen 60% over the vessel, keypoint and map columns
     - 6 first, hundreds after repair
     - the north gap between keypoint and map, filled by repair buffers
   * - released gaps, screen 60%, east pins 1.36 um apart
     - 1
     - one met1 edge at the north map's south-west corner

The east pins (155) spanned the band's full height at 2.72 um apart, so the
wires to the end pins turned at the band's corners, where the map's port 0
turns into the east channel. Spreading the pins over 210 um around the
centre line removed the corner overflow in every later trial. The chosen
floorplan keeps the released gaps, gives the side channels the core's extra
width, holds the density screen at 60% and the east pins at 1.36 um. The
congestion map of the chosen floorplan is ``doc/congestion_2_0.png``
(``make compact-congestion``).

Clock tree
----------

The project's clock report (routed, extracted, ss, updated kit) read 3.789,
4.004 and 3.958 ns in three successive builds of the same floorplan, against
the 3.9 ns aim, while the tree stage's own figure on global routes was 3.60
to 3.82 ns. Two causes were found in the paths:

- The balance loop delayed taps whose last sink was 0.2 ns before the
  latest, with a buffer that adds 0.37 ns, so delayed taps overtook the
  latest one. In ten rounds the latest sink rose from 3.81 to 3.94 ns, and
  the routed latest path ran through a balance buffer ahead of a RANSAC
  clock gate (4.004 ns). The balance step is now 0.37 ns.
- A clock gate copy of 64 sinks spread over the lower band got four buffer
  levels below the detector's gate (3.915 ns at the routed ``kp_word0``
  registers). Copies now take 32 sinks.

With both, the tree stage read 3.605 ns and the routed report 3.861 ns, and
after the spare plan change below 3.839 ns, skew 0.451 ns.

Spares
------

The first plan put one group in the middle of each channel between macros.
A slew buffer that routing repair added at the foot of the east channel then
stood 154.4 um from every group. The plan of release 2.0 now sets points
along the length of those channels as well, and release 1.1's plan, written
by the same script without that option, is unchanged. With 99 groups one
spare flop of 198 was left by the tree builder on a leaf of its own, which
the spare check's ``flops`` item failed; the spare-leaves stage after the
tree moves such a flop to the nearest core leaf (5.0 um away) and removes the
emptied leaf buffer.

A sign-off of the layout before that stage gave 30 checks passed and failed
only ``record``, since no figures of release 2.0 had been recorded: setup
+1.192 ns at ss, hold +0.013 ns at ff, IR drop 0.358% and 0.366%, clock slew
112 ps, power 118.4 mW.

The first global route of the final layout has 6 tracks over on 6 met2 edges
in the north gap between the keypoint and map columns; the route after
repair, from which detailed routing starts, stored no overflow.
