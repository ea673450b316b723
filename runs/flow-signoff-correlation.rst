Flow and sign-off on the routed wide grid
=========================================

A release run of the wide grid (``make signoff`` on a clean checkout of
d440223, 8 threads) rebuilt the layout through detailed routing exactly as the
earlier one had: global route with 0 overflow and -0.510 ns setup, detailed
routing to one violation after 57 iterations, no antenna violation. Its repair
stage then read -2.492 ns setup on its own extraction, repaired to -0.366 ns,
and started to route every net again. That reroute ran at the same slow pace
as before (24,065 violations after a first iteration of 21.5 minutes, 11,482
after the second), and the run was stopped there, so it has no final database.

While it ran, the routed database of its routing stage (``5_2_route.odb``) was
taken through the rest of the flow without the repair stage (fill, final
report and GDS, in a separate checkout, 4 threads) and judged by sign-off with
a copy of the configuration that names it: ``signoff run ... --only
routing,antenna,drc,lvs,electrical,clocks,slack,parasitics,placement,grid,macros
-j 4``. This is not a release figure; it shows what sign-off reads on the
flow's routed wires before any repair.

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   12 of 37 items passed
         slew/func/slow_1p08V_125C: 195 pins over; worst _69879_/A 3.779 ns (at most 2.507)
         capacitance/func/slow_1p08V_125C: 70 pins over; worst place13235/X 527.6 fF (at most 300)
         slew/func/typ_1p20V_25C: 12 pins over; worst grid_6.u_macro/A_BIST_ADDR[6] 0.6928 ns (at most 0.476)
   FAIL  slack        65 of 81 items passed
         setup/func/slow_1p08V_125C: -3.6936 ns, event_a_low.dout_q[30] to u_collar_event_a_low.fail; 39 of 13787 endpoints miss
         hold/func/slow_1p08V_125C: -0.136 ns, u_lane_7.grid_din[63] to grid_7.u_macro/A_DIN[63]; 91 endpoints miss
         hold/func/fast_1p32V_m40C: -0.061324 ns, u_lane_3.grid_din[0] to grid_3.u_macro/A_DIN[0]; 55 endpoints miss
   PASS  routing      6 of 6 items passed
   FAIL  clocks       28 of 32 items passed
         slew/func/typ_1p20V_25C: 176.46 ps (at most 150), u_waveform.bin_index[29]$_DFF_P_/CLK; 1 of 5878 pins over
   PASS  lvs          11 of 11 items passed
   FAIL  drc          3 of 6 items passed
         rule/M5.b: 1, at (907.63, 1357.38)
         rule/TV1.a: 56 (TopVia1 width), x 906 to 909 um
         rule/TV1.b: 112 (TopVia1 space), x 906 to 909 um

Four causes follow from these figures. Each was found by reading the
reports and databases named, and each fix is in the flow from the commit
given.

The slow corner was timed with nominal wires
--------------------------------------------

Sign-off's extraction of this database writes the same capacitances as the
flow's own extraction (653.592 pF over 50,438 nets in all three files), with
the same rules file, but under a unit of 1.12 pF at the slow corner and
0.88 pF at the fast one: maximum RC at the slow corner, minimum at the fast.
The flow read one nominal extraction at both corners, and its estimates used
the platform's nominal layer values, so every repair before sign-off saw the
slow corner's wires 12% light, which on a weak gate at a 2 ns slew is far more
than 12% of its delay. Sign-off's cut resistances (the kit's technology LEF:
20 ohm for Via1 to Via4, 4.0 for TopVia1, 2.2 for TopVia2, where the
platform's LEF gives only Via1's) were tried on the flow's extraction and
changed nothing at three decimals (-2.492 ns).

From 5533b7d, ``flow/layer_rc.tcl`` stands in for the platform's
``setRC.tcl`` and sets each corner's layer and wire values with the
capacitance scaled by ``RC_SCALE_SLOW`` (1.12) and ``RC_SCALE_FAST`` (0.88),
and the repair stage reads its extraction under those units. On this
database the stage then reads -3.694 ns setup and -0.136 ns hold, sign-off's
figures; at placement estimates the worst slack moved from -0.092 to
-0.750 ns.

The global router's estimate also differs from the extraction by net size
(both at nominal units, the same 48,698 nets):

.. list-table::
   :header-rows: 1

   * - estimated wire capacitance
     - nets
     - extracted over estimated, in all
     - median net
   * - under 5 fF
     - 26,402
     - 0.49
     - 0.47
   * - 5 to 20 fF
     - 15,780
     - 0.79
     - 0.73
   * - 20 to 50 fF
     - 3,884
     - 1.03
     - 0.89
   * - 50 to 100 fF
     - 1,602
     - 1.33
     - 1.14
   * - over 100 fF
     - 1,030
     - 1.20
     - 1.14

So the long nets, which carry the worst paths, come out 14 to 33% heavier
after routing than at global route, while the total (616 against 623 pF)
agrees. This is not corrected by a scale; only the repair after routing,
on the extraction, sees it.

The repair stage's reroute started from stale guides
-----------------------------------------------------

The slow reroute was not the session: the same guides routed by a fresh
process at 6 threads had reached only 40% of the first iteration after
8.8 minutes. The repair had moved 2,349 cells (1,673 by legalisation), and
the global router's incremental update kept the pin access and the guides of
the first route. With pin access found again and every net routed again by
the global router with the global route stage's arguments (0 overflow,
4,641,991 um), the same repair's first iteration took 5.1 minutes at 6
threads to 18,909 violations, and the second reached 5,544 (from 639eca9).

The grid's TopVia1 arrays overlap
---------------------------------

All 169 DRC violations lie at the spine's west TopMetal1 strap (x 905.19 to
921.19 um), on seven rail rows beside the end stacks (y 11, 177, 215, 261,
1319, 1402 and 1568 um). There a Metal1 rail ends at x 910.08 um, inside the
strap, and the grid generator's via stack from the rail to TopMetal1, clipped
to the 4.89 um overlap (``via5_6_4890_440_1_4_840_840``), lies inside the
TopVia1 array that joins a Metal5 strap to the same TopMetal1 strap
(``via5_6_16000_5000_5_18_840_840``). The two arrays' cuts merge and crowd;
the Metal5 notch is the clipped stack's enclosure 0.21 um short of a strap.

From de75d84, ``flow/pdn_vias.tcl`` removes the smaller of two overlapping
TopVia1 arrays of a net on the routed database before the final report. On
this database it removed 2,041 arrays, all rail stacks inside a strap's array
(which carries the same net on the same metal), and a second pass found none.

One register hangs on an upper level of a clock tree
----------------------------------------------------

``u_waveform.bin_index[29]`` is clocked from
``clknet_3_7_0_u_waveform.stream_clk``, a net of the gated waveform clock's
tree that drives five leaf buffers and this one register: a ``buf_16`` at
(1541, 1261) um with 0.169 pF of wire to loads up to (1787, 1540), and the
register 250 um from it at (1393, 1499). Its clock slew at the typical corner
is 176.46 ps against 150. The tree builder left it there; the tree stage has
no clock-slew target of its own. Not yet fixed.

Spread between global route and the routed extraction (release 1.3)
--------------------------------------------------------------------

Release 1.3's layout (layout of b919dfb, its release build) reached the repair
stage at -1.038 ns setup at the slow corner, while its global route had
estimated +0.262 ns. Its three databases were timed again, each in a session
of one thread that reads them as the flow does: both corners with the
platform's and the SRAMs' Liberty views, ``flow/layer_rc.tcl`` with
``RC_SCALE_SLOW`` 1.12 and ``RC_SCALE_FAST`` 0.88, and the stage's own SDC.
The tree stage (``4_cts.odb``) is timed on the placement estimate and the
global route (``5_1_grt.odb``) with ``estimate_parasitics -global_routing``,
both under ``4_cts.sdc``. The routed database (``5_2_route.odb``) reads
``5_2_route_slow.spef`` and ``5_2_route_fast.spef`` with ``read_spef
-corner``, after ``constraints/flow.sdc`` is read again with the tree's
latencies as ``flow/eco.tcl`` does. Every slack below is therefore under the
flow's constraints (``flow.sdc``, test ports free), not under ``func.sdc``.
The sessions give back the flow's own figures: +0.262 ns at global route,
-1.038 ns routed (TNS -2.066 ns), and -0.009 ns at the tree stage, where the
stage's log reads -0.01 ns.

.. code-block:: sh

   # in the flow's environment (CORNERS, SLOW_LIB_FILES, FAST_LIB_FILES,
   # RC_SCALE_SLOW, RC_SCALE_FAST, PLATFORM_DIR and FLOW_SDC as make exports them)
   export SPREAD_RESULTS=<release build>/flow/results/ihp-sg13g2/reconstructor/columns
   export SPREAD_OUT=build/spread/out SPREAD_PATHS=build/spread/worst_route.txt
   for stage in route grt tree; do
     SPREAD_STAGE=$stage taskset -c 14 openroad -threads 1 -exit -no_splash -no_init \
       scripts/route_spread.tcl
   done

``scripts/route_spread.tcl``, run as committed here on 999408c, writes each
stage's slack at every setup endpoint, the full path to each endpoint in the
list, one line per signal net (half perimeter, driver, region, estimated or
extracted wire capacitance, worst slew) and the chain of every hit and result
port. The list holds the 100 endpoints with the least routed slack, taken
from a first routed run without ``SPREAD_PATHS``. The percentiles below were
taken over those files.

Setup slack by endpoint
~~~~~~~~~~~~~~~~~~~~~~~

Of the 100 endpoints with the least routed slack, 37 are timed against
``core_clk`` and 63 are reset releases (``set_max_delay`` from ``rst_n`` to
``RESET_B`` pins). The difference is the estimate's slack minus the routed
slack, so a positive value is what the route took away.

.. list-table::
   :header-rows: 1

   * - endpoints
     - global route minus routed (50%, 90%, max)
     - tree stage minus routed (50%, 90%, max)
     - tree stage minus global route (50%, 90%, max)
   * - all 100
     - -0.033, 0.350, 1.543 ns
     - -0.347, 0.343, 1.348 ns
     - -0.231, 0.027, 0.315 ns
   * - 37 ``core_clk``
     - 0.266, 0.827, 1.543 ns
     - 0.238, 0.506, 1.348 ns
     - 0.011, 0.058, 0.315 ns
   * - 63 reset releases
     - -0.109, -0.029, 0.047 ns
     - -0.395, -0.327, -0.325 ns
     - -0.255, -0.210, -0.208 ns

The worst 27 endpoints, all ``core_clk``, and the rest in groups:

.. list-table::
   :header-rows: 1

   * - endpoint
     - tree stage (ns)
     - global route (ns)
     - routed (ns)
     - difference (ns)
   * - ``u_collar_event_a_high.fail$_DFFE_PN0P_/D``
     - 0.310
     - 0.505
     - -1.038
     - 1.543
   * - ``u_waveform.bin_hit[4]$_DFF_PN0_/D``
     - 0.189
     - 0.262
     - -0.688
     - 0.950
   * - ``u_waveform.bin_hit[5]$_DFF_PN0_/D``
     - 0.170
     - 0.525
     - -0.305
     - 0.830
   * - ``u_waveform.bin_hit[0]$_DFF_PN0_/D``
     - 0.434
     - 0.352
     - -0.035
     - 0.387
   * - ``u_lane_3.stream_data[8]$_DFFE_PP_/D``
     - 0.364
     - 0.571
     - 0.001
     - 0.570
   * - ``u_collar_event_a_low.fail$_DFFE_PN0P_/D``
     - 0.969
     - 0.933
     - 0.019
     - 0.914
   * - ``u_waveform.bin_hit[2]$_DFF_PN0_/D``
     - 0.047
     - 0.483
     - 0.100
     - 0.383
   * - ``u_score_compare.half_z_odd$_DFFE_PN0P_/D``
     - 0.365
     - 0.351
     - 0.133
     - 0.218
   * - ``u_score_compare.half_z_even$_DFFE_PN0P_/D``
     - 0.372
     - 0.332
     - 0.134
     - 0.198
   * - ``u_score_compare.winner_point[1]$_DFFE_PN0P_/D``
     - 0.371
     - 0.341
     - 0.138
     - 0.203
   * - ``u_score_compare.cell_z[0]$_DFFE_PN0P_/D``
     - 0.379
     - 0.352
     - 0.152
     - 0.200
   * - ``u_waveform.bin_hit[3]$_DFF_PN0_/D``
     - 0.089
     - 0.633
     - 0.171
     - 0.463
   * - ``u_lane_3.event_time[8]$_DFFE_PP_/D``
     - 0.528
     - 0.717
     - 0.175
     - 0.542
   * - ``u_score_compare.half_y_even[1]$_DFFE_PN0P_/D``
     - 0.448
     - 0.458
     - 0.245
     - 0.212
   * - ``u_score_compare.cell_y[2]$_DFFE_PN0P_/D``
     - 0.510
     - 0.467
     - 0.297
     - 0.170
   * - ``u_lane_3.stream_data[4]$_DFFE_PP_/D``
     - 0.644
     - 0.608
     - 0.302
     - 0.306
   * - ``u_waveform.bin_count[413]$_DFF_PN0_/D``
     - 0.624
     - 0.309
     - 0.313
     - -0.004
   * - ``u_score_compare.half_y_even[0]$_DFFE_PN0P_/D``
     - 0.525
     - 0.514
     - 0.321
     - 0.194
   * - ``u_score_compare.cell_y[1]$_DFFE_PN0P_/D``
     - 0.541
     - 0.536
     - 0.335
     - 0.201
   * - ``u_score_compare.winner_point[4]$_DFFE_PN0P_/D``
     - 0.543
     - 0.529
     - 0.342
     - 0.188
   * - ``u_lane_3.stream_data[2]$_DFFE_PP_/D``
     - 0.673
     - 0.701
     - 0.355
     - 0.346
   * - ``u_score_compare.cell_y[0]$_DFFE_PN0P_/D``
     - 0.559
     - 0.594
     - 0.357
     - 0.236
   * - ``u_score_compare.cell_x[2]$_DFFE_PN0P_/D``
     - 0.567
     - 0.546
     - 0.367
     - 0.179
   * - ``u_collar_event_b_high.fail$_DFFE_PN0P_/D``
     - 0.929
     - 1.203
     - 0.377
     - 0.826
   * - ``u_score_compare.winner_point[0]$_DFFE_PN0P_/D``
     - 0.603
     - 0.598
     - 0.380
     - 0.218
   * - ``u_score_compare.half_x_even[1]$_DFFE_PN0P_/D``
     - 0.615
     - 0.620
     - 0.383
     - 0.237
   * - ``u_lane_3.stream_data[3]$_DFFE_PP_/D``
     - 0.746
     - 0.720
     - 0.387
     - 0.333
   * - 10 more ``core_clk`` endpoints (``u_lane_3`` 5, ``u_score_compare`` 3,
       ``u_waveform`` 2)
     - 0.624 to 0.817
     - 0.475 to 0.787
     - 0.402 to 0.487
     - 0.059 to 0.343
   * - 63 reset releases (``u_waveform`` 17, ``u_result_port`` 13,
       ``u_pass_control`` 10, and 23 in six more units)
     - -0.009 to 0.115
     - 0.294 to 0.483
     - 0.399 to 0.493
     - -0.176 to 0.047

The reset releases are the tightest endpoints at the tree stage and gain
after routing, because their nets are short and short nets route lighter than
estimated. The ``core_clk`` endpoints lose, and every one of the 37 has at
least one net over 50 fF on its routed path, 32 with a size-1 gate driving
it. Only 7 of them have a net longer than 500 um (the three collar compares,
1,176 um, and four ``bin_hit`` paths, 506 to 595 um). The routed paths of
88 endpoints start where their global-route paths do, and on those the delay
can be compared gate by gate. On the 37 ``core_clk`` paths, 18.5 ns were
added in all, and 17.4 ns of it on the gates of size 1 that drive more than
50 fF (20 to 50 fF added 7.2 ns, nets under 20 fF gave back 7.1 ns). The
clock moved little (launch -0.025 ns, capture +0.025 ns on average). Two
examples: ``_64561_`` (``a221oi_1``, 60 fF estimated, 90 fF routed) added
1.06 ns to ``u_lane_3.stream_data[8]``, and ``_69879_`` (``nor2_1``, 75 fF,
126 fF) added 0.51 ns to the collar compare of ``event_a_high``.

Estimated and extracted capacitance by net
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Wire capacitance at the slow corner, global route against extraction, for the
same 49,274 signal nets. The length is the half perimeter of the pins, and
the region is the driver's, from ``floorplan::plan_regions`` (spine, the
four grid channels, the two end-stack channels with the four strips beside
them as stacks, and other, mostly ports at the die edges). The ratio is per
net, routed over estimated.

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - estimated (pF)
     - routed (pF)
     - ratio of totals
     - ratio, 50%
     - ratio, 90%
   * - under 100 um
     - 43,464
     - 273.2
     - 189.6
     - 0.69
     - 0.59
     - 0.94
   * - 100 to 300 um
     - 3,265
     - 126.7
     - 129.8
     - 1.02
     - 0.93
     - 1.51
   * - 300 to 500 um
     - 1,130
     - 89.3
     - 111.5
     - 1.25
     - 1.16
     - 1.98
   * - 500 to 1000 um
     - 1,269
     - 166.6
     - 222.0
     - 1.33
     - 1.31
     - 2.18
   * - over 1000 um
     - 146
     - 34.4
     - 44.9
     - 1.31
     - 1.32
     - 1.69
   * - spine, over 300 um
     - 1,513
     - 170.4
     - 213.3
     - 1.25
     - 1.14
     - 2.00
   * - channels, over 300 um
     - 657
     - 75.9
     - 101.5
     - 1.34
     - 1.39
     - 2.15
   * - stacks, over 300 um
     - 230
     - 28.1
     - 36.7
     - 1.31
     - 1.37
     - 1.74
   * - other, over 300 um
     - 145
     - 15.9
     - 26.9
     - 1.69
     - 1.94
     - 2.75
   * - over 50 fF estimated
     - 2,933
     - 322.3
     - 407.6
     - 1.26
     - 1.14
     - 1.96

Up to 200 um the estimate holds (nets over 20 fF: 90% within 1.08 of it).
From 200 um on, 10% of the nets route 1.7 to 2.1 times their estimate at any
length, while the median rises from 1.02 (200 to 300 um) to 1.26 (400 to
500 um) and 1.34 (500 to 700 um). In the channels and the end stacks the
median is already 1.32 to 1.33 at 300 to 400 um. A net a third heavier than
its estimate is the median of the long nets, not their worst tenth: 34% of
the nets over 50 fF (the port nets left out) route more than 1.33 times
their estimate, and their total capacitance at 90% is 1.74 times.

The heaviest misses are wires on Metal5. ``hit_data[0]`` routes 865.5 um,
829.7 um of it on Metal5, and the port nets, which run on Metal5 over the
columns beside each other, extract at 0.211 fF/um at the median against the
global router's 0.096 fF/um (the platform's Metal5 value under the slow
corner's scale), up to three times their estimate. Where a long net in the
spine or a channel routes twice its estimate, its wire per um of half
perimeter rises in the same way (``net13822``, ``buf_4``, 1,790 um: 0.114
against 0.267 fF/um). The layers of the other nets were not counted.

Slew and load against the limits at the slow corner (each net by its worst
pin, slew limit 2.507 ns and 0.595 ns at the macro inputs):

.. list-table::
   :header-rows: 1

   * - stage
     - slew over 60%
     - over 75%
     - over 100%
     - load over 60%
     - over 75%
     - over 100%
   * - tree stage
     - 78
     - 4
     - 1
     - 125
     - 7
     - 1
   * - global route
     - 12
     - 1
     - 0
     - 154
     - 8
     - 0
   * - routed
     - 192
     - 25
     - 1
     - 430
     - 152
     - 10

Nets over 20 fF whose load routed 1.25 to 1.45 times the estimate have their
worst slew at 1.33 times at the median and 1.42 times at 90%. The ten routed load
violations (301 to 336 fF against 300) had estimates of 46 to 90% of the
limit, eight of them under 75%: seven ``buf_1`` or ``dlygate4sd3_1`` drivers
and three register outputs (``event_a_low.dout_q[19]``,
``event_a_low.dout_q[39]``, ``event_a_high.din[45]``).

The port nets
~~~~~~~~~~~~~

The 198 nets that cross a column (132 at the west column, the hit bus and
``hit_ready``, 66 at the east column, the result bus and ``res_ready``) route
807 to 1,247 um (888 um at the median) with 75 to 313 fF of wire (188 fF at
the median, 261 fF at 90%). 79 carry over 200 fF and 40 over 250 fF. Their
estimate was about half of that (about 90 fF at the median). Every hit input
ends on one ``buf_1`` and every result output is driven by a ``buf_1``
(``hit_ready`` by a ``buf_2``), so the port net itself crosses the column.
The first or last buffer stands 10.5 to 114 um from the column's inner edge
(west column x 10.0 to 794.5 um, east column x 1,830.2 to 2,614.6 um), 118 of
the 198 within 50 um, and ``hit_ready``'s driver stands 313 um away. No
buffer on these nets, nor on the nets of their buffer chains, stands inside
a column's x-range. The result outputs routed to slews of 1.28 ns at the
median and 1.80 ns at worst (0.68 and 1.27 ns estimated).

What the spread gives
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - wire length for design repair in the spine, channels and end stacks
     - 300 um
     - below 300 um the median net routes at 1.02 of its estimate or less,
       above it at 1.10 to 1.34, and in the channels and end stacks at 1.32 to
       1.63 from 300 to 700 um
   * - ``SLEW_MARGIN``
     - 40% (at least 30%)
     - a net that routes 1.25 to 1.45 times heavier has 1.42 times the slew
       at 90%, and 1 - 1/1.42 is 30%
   * - ``CAP_MARGIN``
     - 25%
     - 0.75 times 1.33 is 1.00
   * - ``SETUP_SLACK_MARGIN`` at the tree stage
     - 0.35 ns
     - on the ``core_clk`` endpoints within 1 ns at the tree stage the route
       took 0.35 ns at 90% (0.36 ns at 99% without the collar compares and
       ``bin_hit``)
   * - ``SETUP_SLACK_MARGIN`` at global route
     - 0.35 ns
     - on the ``core_clk`` endpoints within 1 ns at global route the route
       took 0.26 ns at 90%, 0.36 ns at 99% without the collar compares and
       ``bin_hit``

The port nets stay out of the length limit, as the plan says, but their
buffer must be sized for about 0.3 pF rather than 0.2 pF (261 fF at 90%,
313 fF at worst), and their wires cannot meet a margin set for a third,
since they route up to three times their estimate.

The margins cover a net that routes a third heavier, which is the median of
the long nets. Nets that route twice their estimate, one in ten from 200 um
on, still break them: with a 25% load margin, eight of the ten routed load
violations would have stood, and a margin that covers the nets over 50 fF at
90% (1.86 times, port nets included) would be 46%. The wire length limit moves the median, not that
tenth, since the tenth comes from the capacitance per um of the wire (the
port nets on Metal5), not from its length. The collar compares (1.54 ns) and
the ``bin_hit`` paths (0.95 ns) lose more than any margin covers. They are
left to the collar registers and the bin compare of the plan. The two setup
margins are what the spread asks for, and no flow run has tried them.

Not run: the fast corner, hold, the mode SDCs (``func.sdc``), the layers of
the nets other than the port nets, and any flow run with these settings.
