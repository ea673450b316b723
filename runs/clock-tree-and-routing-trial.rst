Clock tree and global routing trial
===================================

The placed design (48 bins, setup repair at placement) was taken through
the stock clock tree and global routing in the flow variant ``trial``,
started from a copy of the base variant's ``3_*`` results, so that the
committed results stayed as they were. ``flow/trial.mk`` reads
``flow/config.mk`` and adds the trial's settings, and ``flow/trial_route.tcl``
is its ``PRE_GLOBAL_ROUTE_TCL``. Each step was run alone with 8 threads, for
example:

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/trial.mk WORK_HOME=build/flow \
     FLOW_VARIANT=trial TRIAL_ITERATIONS=5 TRIAL_TOP_LAYER=TopMetal1 do-5_1_grt

Neither step repaired timing (``SKIP_CTS_REPAIR_TIMING`` and
``SKIP_INCREMENTAL_REPAIR``), and detailed routing was not started.

Clock tree
----------

The tree was built with leaf clusters of 8 and a buffer every 100 um:

.. code-block:: text

   clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 -sink_clustering_size 8
   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 3109
   [INFO CTS-0102]  Path depth 17 - 18
   [INFO CTS-0098] Clock net "clk"
   [INFO CTS-0099]  Sinks 53
   [INFO CTS-0101]  Average sink wire length 3244.43 um

It took half a minute and added 1,966 clock buffers and 162 delay buffers,
every one a sg13g2_buf_16, and 452 dummy loads. The standard-cell area
rose from 0.728 to 0.831 mm2.

``flow/report_modes.tcl`` reads only ``3_place.odb`` with ideal clocks, so
a run-time copy under ``build/`` read ``4_cts.odb`` and set propagated
clocks. The slow corner with placement parasitics gave:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - hold TNS (ns)
   * - func
     - -0.180
     - -0.634
     - -3.236
     - -1521.7
   * - shift
     - 6.898
     - 0
     - -3.236
     - -1521.7

In func, 286 hold misses start at input ports (TNS -685.1 ns). Their input
delays assume an ideal clock, and the tree now reaches the flops 2.7 to 3.4
ns late (``scan_in[0]`` to ``u_lane_1.grid_din[19]`` misses by 3.236 ns).
The other 1,366 start at registers (TNS -836.6 ns), the worst at the grid
macros, whose clock pins are reached last:

.. code-block:: text

   Clock core_clk
      2.71         network latency u_lane_4.hit_odd[13]$_DFF_P_/CLK
              4.04 network latency event_b_low.u_macro/A_CLK

   Startpoint: u_lane_3.grid_din[47]$_DFF_P_
   Endpoint: grid_3.u_macro (rising edge-triggered flip-flop clocked by core_clk)
      -1.710   slack (VIOLATED)

Global routing
--------------

The first global route, with the layer settings of ``flow/fastroute.tcl``
and five congestion iterations, never finished. Every time its iterations
ended with overflow, the router took the non-default rule off a few clock
nets and started them again, and it was stopped in its seventh round after
ten minutes without a report:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk

``flow/trial_route.tcl`` therefore takes the rules off every net before
routing, in all later runs. The second run then finished in four minutes
with 25,783 of overflow, as much as the estimate at placement. Of the
18,431 overflowed edges in its congestion report, 16,367 have a capacity of
zero, and nearly all of those lie over the macros:

.. code-block:: text

   violation type: Horizontal congestion
   	srcs: net:u_lane_4.point\[4\]
   	comment: capacity:0 usage:1 overflow:1
   	bbox = (986.4000, 727.2000) - (993.6000, 734.4000) on Layer -

The macros block Metal1 to Metal4, and over them the Metal5 straps of the
macro grid (5 um wide, one every 10 um) cover half of Metal5. The
overflowed edges there show a capacity of zero or one. A north-south wire
between CH1 and CH2, L3 or CH3 therefore has only Metal2 and Metal4 in the
two 60 um column gaps and the two 73 um strips at the core edges. Those
gaps also hold standard cells (from 27% of their area in the west gap to
51% in the east strip beside R2 and R3), and they overflowed as well. From
the placed pins, 456 nets cross R2 (54 of them clock nets), 209 cross R3
and 510 cross R4, and for 200, 90 and 330 of them no gap or strip lies
within the net's own bounding box. Most are nets of flat-named gates and
repair buffers, then broadcasts to the lanes (37 of the R2 crossings reach
``u_lane_0`` and ``u_lane_3``, and 17 of those ``u_lane_6`` too), the grid
macros' address and data, and the clock tree, whose register trunk spans
the whole die.

Fixes
-----

Note that the specification allows signals on Metal1 to Metal5 only, with
TopMetal1 kept for the grid. The runs below that route signals on TopMetal1
are therefore measurements of how much north-south capacity is missing, not
candidates for the base flow. The way to a legal route has to come from
the Metal5 strap density over the macros, the gaps and the placement.

TopMetal1 runs north to south over the macros, which do not block it, so
the third run routed signals on Metal2 to TopMetal1. Its adjustment is
0.35, because ``flow/tracks.tcl`` keeps the platform's 2.28 um TopMetal1
tracks while the layer's pitch is 3.28 um, so that the router's raw
count is 44% too high. The overflow fell to 7,082. The fourth run repeated
it with 30 iterations and was stopped after 20, because the overflow in its
intermediate congestion reports had stopped falling (8,586, 6,377, 6,004
and 6,113 after 5, 10, 15 and 20 iterations).

What was left was horizontal over the macros (Metal5) and vertical over
R2 and R4. The fifth run, as a what-if, removed every other pair of Metal5
macro straps (140 straps and their vias) from the database before routing,
which leaves one VDD and one VSS strap every 40 um across the macros'
Metal4 supply pins. The router's Metal5 resource rose from 431,653 to
568,077, the horizontal overflow vanished, and the total fell to 3,263.
Its database has no valid power grid and serves only to judge the routing.

The sixth run repeated the fifth with 30 iterations. It converged slowly
(4,307, 1,485, 1,198, 917 and 616 in the intermediate reports) and ended
after 21 minutes with 466 of overflow, still short of a clean route, with
the wire length grown from 5.22 to 6.02 m as wires were moved round the
macros:

.. code-block:: text

   Metal4          436747        120283           27.54%             1 /  2 / 201
   TopMetal1        61560         11978           19.46%             0 /  1 / 74
   Total          1539891        667409           43.34%             6 /  6 / 466
   [INFO GRT-0018] Total wirelength: 6016586 um
   [ERROR GRT-0116] Global routing finished with congestion.

The seventh run kept TopMetal1 and the thinned straps and lowered the
adjustments to 0.5 on Metal2, 0.4 on Metal3, 0.1 on Metal4 and Metal5 and
0.3 on TopMetal1, the least that the TopMetal1 tracks allow. After five
iterations it left 584 of overflow, against 3,263 with the committed
adjustments, and 5.04 m of wire. Three quarters of it is over R2 (449).
Crowding Metal2 slows detailed routing, which is why 0.65 was committed,
so the lower value can cost run time there.

The eighth run repeated the seventh with 30 iterations. Its intermediate
reports fell to 1,043, 162, 33, 45 and 18 after 5 to 25 iterations, and it
was stopped in its thirtieth iteration at the trial's deadline, so it left
no final table. The trial's ``5_1_grt.odb`` is therefore the seventh run's.
Its settings are the ones to route first at the next stage.

.. list-table:: Overflow per layer
   :header-rows: 1

   * - layer
     - Metal2 to Metal5, 5 iterations
     - TopMetal1 added, 5 iterations
     - and half the Metal5 macro straps, 5 iterations
     - the same, 30 iterations
     - lower adjustments, 5 iterations
   * - Metal2
     - 4,737
     - 523
     - 304
     - 25
     - 30
   * - Metal3
     - 6,012
     - 303
     - 42
     - 46
     - 20
   * - Metal4
     - 11,640
     - 2,459
     - 2,052
     - 201
     - 319
   * - Metal5
     - 3,394
     - 3,217
     - 172
     - 120
     - 53
   * - TopMetal1
     - 
     - 580
     - 693
     - 74
     - 162
   * - total
     - 25,783
     - 7,082
     - 3,263
     - 466
     - 584

By place, from the congestion reports (two-dimensional, so the sums differ
from the table above):

.. list-table::
   :header-rows: 1

   * - place
     - Metal2 to Metal5, 5 iterations
     - TopMetal1 added, 5 iterations
     - and half the Metal5 macro straps, 5 iterations
     - the same, 30 iterations
     - lower adjustments, 5 iterations
   * - over R2
     - 10,886
     - 3,731
     - 2,277
     - 194
     - 449
   * - over R4
     - 1,757
     - 856
     - 581
     - 89
     - 36
   * - over R1, R3 and R5
     - 6,181
     - 1,530
     - 158
     - 30
     - 4
   * - column gaps and edge strips
     - 690
     - 238
     - 118
     - 27
     - 42
   * - channels and L3
     - 2,039
     - 727
     - 129
     - 126
     - 53

After five iterations the overflow that stays lies over columns 2 and 3
of R2 (1,362 and 874), where wires between CH1 and L3 or CH2 have only the
east gap and the TopMetal1 tracks between the power straps, and over all
of R4 between CH2 and CH3. It is vertical, on Metal4 and TopMetal1. After
30 iterations the same places lead, with the rest spread over the
channels.

Next stage
----------

The placed design came within 18 of a clean global route only with
TopMetal1, a sparser macro grid and lower adjustments. TopMetal1 is not
available for signals, so the missing north-south capacity (about the
TopMetal1 share of runs 3 to 8) must be found on Metal2 to Metal5. These
changes are proposed for the base flow, to be judged at global route:

- Adjustments of 0.5 on Metal2, 0.4 on Metal3 and 0.1 on Metal4 and Metal5
  at global route, with the detailed router's run time watched.
- One Metal5 strap of each net every 40 um in the macro grids of
  ``flow/pdn.tcl``, once the drop on the macros' supply pins has been
  checked.
- No non-default rule on the clock nets at global route, or on the root
  only.
- Wider column gaps beside R2 and R4, or logic moved so that fewer nets
  cross them, since R2 and R4 hold most of what is left. Partial placement
  blockages in the gaps at the channel mouths are the cheaper variant, and
  are untested.
- A clock tree that reaches the macros no later than the flops, smaller
  clock buffers than sg13g2_buf_16 only, and port budgets that follow the
  tree, before any hold repair.

Not checked
-----------

No timing repair ran after the tree, so the hold figures are before any
repair, and the port budgets do not yet follow the tree. Timing at global
route, detailed routing, antennas on TopMetal1 and the drop of a sparser
macro grid were not looked at. The derated Metal5 resource also rose by 40%
(from 307,644 to 431,653) once TopMetal1 was routable, with the straps
unchanged, and the reason was not found. The base variant's results were rebuilt
while the trial ran, and the trial kept the earlier copy.
