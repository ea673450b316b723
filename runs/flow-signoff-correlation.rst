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
