Wires across the macro rows
===========================

The routing trial left 25,783 of global-routing overflow on Metal2 to
Metal5, nearly all of it on zero-capacity edges over the macros (see the
record of the clock-tree and routing trial). Every change below was judged
by a global route of 30 congestion iterations on a placed database without
a clock tree, run with ``global_route -allow_congestion`` from a run-time
script under ``build/``, with 4 threads for placement and 2 for routing.
The variants were placed side by side from scratch flow variants, so two
of them share one floorplan only where stated. Overflow is the router's
final total, or the sum of the congestion report after the stated number
of iterations where the run was stopped.

Changes
-------

All variants have the two changes that the trial proposed: one Metal5
strap of each net every 40 um over the macros (it was every 20 um), and
layer adjustments of 0.5, 0.4 and 0.1 (they were 0.65, 0.5 and 0.15).

.. list-table::
   :header-rows: 1

   * - variant
     - change on top of that
     - overflow
     - where it stayed
   * - a
     - none
     - 3,628 after 10, stopped
     - vertical over R2 (1,800), over R4 (680) and along CH3
   * - b
     - the column gaps and edge strips beside R1 to R3 keep 20% of their
       area for cells (partial blockages)
     - 1,983
     - vertical over R4 and horizontal in CH3; R2 clear after 10
   * - c
     - column gaps of 100 um instead of 60
     - 2,271 after 10, stopped
     - as a, over R2 and R4
   * - d
     - b, with the strips beside R4 and R5 too
     - 1,438
     - over R2 again after 10 (1,630), then over R4 and in CH3
   * - d, CH3 straps halved
     - d's placement, every other Metal5 channel strap in CH3 removed
     - 358
     - over R4 (187) and in CH3
   * - f
     - d's floorplan with the units moved into their regions, CH3 straps
       halved
     - 344
     - over R4 (156) and in CH3 (148)

The partial blockages emptied the gaps of cells (from 15 to 28% of the
strip area to 6 to 9%), which gave their Metal2 back to the wires that cross
the rows. Wider gaps only moved capacity from the edge strips to the middle
of the die. CH3 had half of its Metal5 under channel straps, and halving
them there removed most of its horizontal overflow.

A region adjustment of 0.2 on Metal2 in the strips beside the macro rows
(``set_global_routing_region_adjustment``), meant to give those tracks
back, made f worse on the same placement: 3,000 against 1,666 after 10
iterations and 914 against 497 after 20. It was taken out again. The
reason was not looked into; the region value may apply on top of the
layer's 0.5 rather than in its place.

Where the units were
--------------------

Run d showed R2 filling again after 10 iterations, and the first base run
with the tree (variant d's settings with the CH3 straps halved) ended its
global route at 2,511, with 2,045 over ``grid_5`` alone after 10
iterations. Its placed cells stood far from the plan:

.. code-block:: text

   u_lane_4 CH1 156   u_lane_4 R2R3/L3 238
   u_lane_5 CH1 128   u_lane_5 R2R3/L3 292
   u_calibration CH2 577   u_calibration CH3 888
   crossing R2: 623 nets, 393 with no gap in bbox

Lanes 4 and 5 sat in L3, above their grid macros, whose pins face CH1, so
every address and data wire of those grids crossed R2. Placement counts a
wire across a macro as short.

Region fences (``odb::dbRegion_create``) with the units' registers stopped
global placement with ``GPL-0301 Utilization 93780.633 % exceeds 100%``,
as inclusive and as exclusive fences, because the cells outside the fences
had only the gaps left. With every cell in a fence, labelled as below,
placement diverged (``GPL-0305``). Holding the named cells in place after
moving them and placing the rest again did not converge (overflow 1.16 after
3,000 iterations, five times the wire length), and moving every cell and
only legalising failed in legalisation (DPL-0036, 36 cells at the east end
of CH1, which stood at 77 to 96%).

``flow/regions.tcl`` now labels every cell with the region of its unit, the
named cells by their instance names and the rest by the labels of their
neighbours, moves each cell that lies outside its region to the nearest
region box at a random height, and places again from there with a high
initial density penalty (``-skip_initial_place -init_density_penalty 0.01``).
The CH3 units outgrew CH3 (about 187,000 um2 of cells in 226,000 um2 free),
so their region also takes column 1 of CH2, beside the calibration tables.
Run f then had lanes 4 and 5 in CH1, and 550 nets crossing R2, 291 of them
with no gap in their box.

With the clock tree
-------------------

The base flow with the regions (commit 6745d98's settings) placed the
regions at 61.9% (CH1), 60.1% (CH2), 57.5% (L3) and 63.8% (CH3). The same
30-iteration route, run by the project's script on its databases, gave:

.. list-table::
   :header-rows: 1

   * - database
     - overflow after 10 iterations (report)
     - final overflow
     - usage
   * - ``3_place.odb``, no tree
     - 2,126
     - 990 (10 iterations)
     - 581,534
   * - ``4_1_cts.odb``, tree and repair
     - 6,097
     - 5,109 (the flow's own route, 30 iterations)
     - 697,401

The tree and its repair added a fifth to the routing usage. The flow's
route then spilled horizontal wires of CH1 over ``grid_1`` on Metal5
(1,479 in its report) and still crossed R2 over ``grid_4`` (938). The
widest clock nets show why: the lanes' registers are spread along CH1, so
single leaf nets of ``u_lane_0.datapath_clk`` and ``u_lane_3.datapath_clk``
span 1.3 to 1.8 mm, and the 1,745 clock nets have 0.30 m of half-perimeter.
The run without the regions had ended its route at 2,511 with the tree.

A variant that moved the drifted cells back once more after spreading
(8,795 of them) was legal at placement but stopped in the tree step's
legalisation (DPL-0036), with CH1 too full for the clock buffers.

Not checked
-----------

Every variant was routed without the clock tree and its repair buffers.
The first base run, which had them, ended at 2,511 on a placement with
variant d's settings, against 358 for d without them, so the tree's share
is not known apart from the placement's. The drop of the thinner macro and
CH3 straps is judged by the sign-off run.
