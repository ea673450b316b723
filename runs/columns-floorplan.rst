Columns floorplan, placement and global route
=============================================

The block was laid out again in columns: the eight grid macros in two columns
at the west and east edges, each of two face-to-face pairs around a channel,
the small macros in stacks at the ends of a full-height logic spine, and the
die at 2,624.64 x 1,640.52 um (4,305,774 um2). Every run here was judged at
placement with a global route of its own (four threads, ten congestion
iterations, the flow's layer adjustments) before the clock tree was built.
Slack is func at the slow corner with ideal clocks.

.. list-table::
   :header-rows: 1

   * - placement
     - WNS (ns)
     - global-route overflow
     - where
   * - first columns placement, no regions
     - 1.019
     - 1,716
     - hit bus wires down the west die edge, lanes' and hit port's wires at
       the CH1W and CH1E mouths
   * - units moved into their areas
     - 0.078
     - 1,550
     - hit bus wires only
   * - macro straps cleared from the pin bands, hit registers at the spine's
       west side
     - 0.210
     - 1,388
     - hit bus wires only
   * - global router given TopMetal1 with no capacity
     - 0.210
     - 211
     - two nets across the east column on Metal4

Hit bus
-------

The first two placements put part of the hit port in CH1W and CH2W, and
the congestion report named the hit bus in nearly every overflowed gcell:

.. code-block:: text

   violation type: Horizontal congestion
   	srcs: net:hit_data[98] net:hit_data[106]
   	comment: capacity:1 usage:2 overflow:1
   	bbox = (734.4000, 828.0000) - (741.6000, 835.2000) on Layer -

The macros' Metal5 straps (5 um for each net every 40 um) crossed the pin
band, so the pins under them had no free track. The straps within 75 um of
mid-height over the west column and 45 um over the east column were taken
out with their vias, and the 131 hit bus input registers were placed before
global placement in the band's rows at the spine's west edge. Overflow fell
only to 1,388, and the guides showed why: no hit bus wire crossed a macro on
Metal5 at all. They crossed only in the channels and in the 20 um keep-out
at mid-height, and reached them down the 10 um margin at the west edge.

A route of the hit bus nets alone (every other net made special) gave the
same picture, with zero horizontal capacity in every gcell over a grid
macro, straps or no straps, and none with the macros taken out. The global
router blocks its own top routing layer over the macros, although their LEF
obstructions reach only Metal4. With TopMetal1 as the router's
top layer and an adjustment of 1.0 on it, Metal5's resources over the die
rose from 351,686 to 654,744, the hit bus crossed the west column on Metal5
between 650 and 900 um, no wire used TopMetal1, and the whole design's
overflow fell to 211, all on Metal4:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          238439         97393           40.85%             0 /  0 /  0
   Metal3          349277        158939           45.51%             0 /  0 /  0
   Metal4          443350         84017           18.95%             0 /  1 / 211
   Metal5          654744         99447           15.19%             0 /  0 /  0
   TopMetal1            0             0            0.00%             0 /  0 /  0

``flow/fastroute.tcl`` now sets the signal layers to Metal2 to TopMetal1 for
the global router with no capacity on TopMetal1, and
``flow/route_layers.tcl`` sets them back to Metal2 to Metal5 before detailed
routing. The floorplan check fails on any signal above Metal5.

Regions
-------

``flow/regions.tcl`` labels every cell with its unit's area (a lane pair's
channel and mouth, the hit port's and the result port's sides of the spine,
or anywhere outside the grid channels), moves each cell outside its area
into the nearest box, and lets global placement spread them again. About
as many cells drift out again as were moved, so the areas are kept only
loosely, but the channels then hold only their own lanes.

Stack channels
--------------

The first global route with the clock tree in had no overflow, but setup on
its parasitics was -6.39 ns against +0.01 ns at the tree stage. The worst
path ran from ``u_waveform.result_time[0]`` through gates that the placer had
put in the south stack's channel (y about 130 um) and back to the spine
(y about 950 um):

.. code-block:: text

   1    2.262    5.168 ^ _42239_/X (sg13g2_xor2_1)
   2    1.906    8.573 ^ _42579_/Y (sg13g2_a21oi_1)
   2    2.509   14.690 v _42610_/Y (sg13g2_xnor2_1)
                -6.391   slack (VIOLATED)

A stack's channel reaches the spine only round the stack through the strips,
since the stack's macros block the layers that run north, so each such net
was about twice its placed length. A partial blockage over the channels
broke detailed placement (DPL-0004, the event-store output registers fixed
there were no longer "in rows"), and was taken out again. Instead the
event-store wrappers and collars keep the channel and its strips, and after
global placement every other cell still in a stack's channel (1,518 of them)
is moved to the nearest box of its own area and legalised there. The
collars' stage registers, which synthesis merged into ``u_collar_grid_0``
and drive the BIST ports of all 14 macros, stand in the spine.

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - setup at global route (ns)
     - hold at global route (ns)
   * - logic of the spine in the stack channels
     - 0
     - -6.391
     - -0.109
   * - stack channels cleared
     - 0
     - -0.749 (3 endpoints)
     - -0.272
   * - the same, with repair on the global router's parasitics
     - 0
     - -0.211 (TNS -0.381)
     - 0.024

The usage per layer with the tree, its repair and the repair at global
route in: Metal2 44.6%, Metal3 47.7%, Metal4 22.7%, Metal5 18.0%, no
TopMetal1. Antenna repair at global route left 0 violations. Detailed
routing started from the last row.

Repair after routing
--------------------

Detailed routing reached zero violations in its own iterations (15,853 after
the first, none after antenna repair's reroutes). The repair stage
(``flow/eco.tcl``, run before fill on the saved routed database) then read,
on the extracted wires at the slow and fast corners with the flow's
constraints:

.. code-block:: text

   eco: before repair
   worst slack max -1.356
   worst slack min -0.112
   tns max -11.650

Repair fixed 58 slew, 34 fanout and 27 capacitance misses and brought setup
to +0.010 ns and hold to +0.050 ns (223 cells added, 28 resized). Its first
try locked every unchanged cell while legalising the new ones, and left one
overlap (DPL-0033); the stage now lets every cell move and reroutes the nets
of the 693 cells that moved as well. The second try stopped at the router,
which no longer takes layer options (DRT-0509); the stage now relies on the
layers that ``flow/route_layers.tcl`` sets.

The third try reached the reroute and showed two faults of the stage itself.
First, the router refused 41 of the routed wires on reading them back
(``DRT-1010 Unsupported non-orthogonal wire``), each from a pin-access path
that ends in an extended point, mostly into a macro pin: it joins that point
to the first point of the next path and drops the segment, which would leave
the net open. Every wire that holds an extended point (3,958 nets) is now
routed again with the changed ones. Second, the router's first iteration
counted 109,869 violations at 30% of the die and 217,592 at 60%, against
2,217 and 4,886 in the first routing. The stage had extracted the routed
database in its own session, and extraction drops the router's patches, so
the router found every patched wire short of its minimum area. Extraction now
runs in a separate process on the saved routed database (``flow/extract.tcl``),
and the stage writes its rerouted database before it is extracted for the
final report. With both fixes the first iteration ended at 16,380 violations,
about as many as the first routing's 15,853.
