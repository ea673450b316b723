Drop of the columns power grid
==============================

The first grid of the columns floorplan was analysed by sign-off's drop
check (``signoff run ... --only power,ir``) on its routed database before the
repair after routing, with the supply pins joined by ``global_connect`` (the
router's antenna diodes are left off the supply nets until the repair stage
joins them). The configuration was the project's with that database and the
first grid's five tap points a rail. The workload run is the power virus, over
its steady window of 173,605 to 229,184 ns, at the typical corner.

.. code-block:: text

   PASS  power        4 of 4 items passed
   drop/VSS 0.49225 % (at most 1.6), 5.91 mV at clkbuf_0_clk_tap_NW_net (890.16, 1409.55)
   drop/VDD 0.47867 % (at most 1.6), 5.74 mV at clkbuf_2_3_0_u_lane_4.datapath_clk (1772.88, 521.132)
   figures: power_mw=111.95

The virus draws 111.95 mW, 93 mA a rail. The taps' currents come from the
check's current file (the current through the edge of each 20 um source box):

.. list-table::
   :header-rows: 1

   * - tap
     - VDD (mA)
     - VSS (mA)
   * - quarter height, quarter width
     - 13.6
     - 13.8
   * - quarter height, three quarters width
     - 14.1
     - 14.2
   * - centre
     - 37.2
     - 37.5
   * - three quarters height, quarter width
     - 13.9
     - 13.4
   * - three quarters height, three quarters width
     - 14.2
     - 13.8

Reading the map
---------------

``doc/ir_before.png`` shows the drop by position on the limit's scale. The
channels sit at 1.6 to 2.5 mV, close to the corner taps over the grid columns.
The open spine sits at 4.5 to 5.5 mV almost everywhere, with its median at
4.45 mV, and is lowest (4.5 mV) around the centre tap, so most of the spine's
drop is not lateral. On top of that, each worst spot stands about 1 mV above
the median of the cells 60 to 150 um around it:

.. list-table::
   :header-rows: 1

   * - rail
     - spot
     - drop (mV)
     - surroundings (mV)
     - what is there
   * - VDD
     - 1,773, 521
     - 5.74
     - 4.75
     - lane 4 and 5 clock buffers at the CH1E mouth
   * - VDD
     - 886, 167
     - 5.73
     - 4.70
     - ``clk_tap_SW`` with the first buffer of its tree and a balancing buffer
   * - VDD
     - 1,795, 1,142
     - 5.52
     - 4.42
     - the CH2E mouth
   * - VSS
     - 908, 1,410
     - 5.91
     - 4.61
     - ``clk_tap_NW`` with the first buffer of its tree and a balancing buffer
   * - VSS
     - 1,761, 526
     - 5.74
     - 4.68
     - the CH1E mouth
   * - VSS
     - 1,806, 827
     - 5.46
     - 4.68
     - ``clk_arm_E``

To find the cause of the spine-wide part, the VDD analysis was repeated
outside sign-off (the check's own PDNSim script, each time with one layer's
resistance halved) on the same database:

.. list-table::
   :header-rows: 1

   * - resistance halved
     - worst drop (mV)
     - change (mV)
   * - none
     - 5.74
     -
   * - TopMetal1
     - 4.48
     - -1.26
   * - Via1 to Via4 (rail stacks)
     - 4.96
     - -0.78
   * - Metal5
     - 5.27
     - -0.47
   * - TopVia1
     - 5.32
     - -0.42
   * - Metal1
     - 5.42
     - -0.32

TopMetal1 carries the current from the five taps north and south over the
whole die, and the rail stacks take it down to the cells, so these two are
the largest shares.

Fixes
-----

All three are in the grid and clock stages, each with its reason in the
script:

* the TopMetal1 straps go from 10 to 16 um (9 um apart in a pair, the pitch
  unchanged), since TopMetal1 carries no signal (``flow/pdn.tcl``);
* the rail stacks from Metal1 to TopMetal1 go from two to four cuts wide,
  which still leaves Metal2 to Metal4 open under most of each strap
  (``flow/pdn.tcl``); global routing capacity fell by 0.5% on Metal2 and 2.4%
  on Metal4, and the global router still found no overflow;
* a clock buffer that stands within 10 um of another moves up to 20 um
  towards the centre of its loads (``flow/clock_finish.tcl``); the tree stage
  moved 535.

The tap points follow the new strap centres, 2.71 um west of the old ones
for VDD and 3.29 um for VSS, and ``scripts/check_taps.tcl`` passes on the new
floorplan.

After the fixes
---------------

The grid with these fixes is the grid of release 1.0. Sign-off's power and
drop checks in the release run (run record "Release run", at 853cf5d) read
the final routed database with its own extraction, fed only at the five taps
a rail, at the same workload window:

.. code-block:: text

   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=112.92

``make ir-map`` drew ``doc/ir_after.png`` from that run's voltage files. The
worst drop of each rail, and the drop at each spot of the first grid's map,
read from the same files (the largest value within 20 um of the spot, and the
median 60 to 150 um around it):

.. list-table::
   :header-rows: 1

   * - rail
     - place
     - first grid (mV)
     - release 1.0 (mV)
     - surroundings now (mV)
   * - VDD
     - worst of the rail
     - 5.74 at (1,773, 521)
     - 5.43 at (1,274, 144), ``clkbuf_3_3__f_clk_tap_STS_1_net``
     - 5.05
   * - VDD
     - 1,773, 521 (CH1E mouth)
     - 5.74
     - 4.65
     - 4.39
   * - VDD
     - 886, 167 (``clk_tap_SW``)
     - 5.73
     - 4.85
     - 4.37
   * - VDD
     - 1,795, 1,142 (CH2E mouth)
     - 5.52
     - 4.62
     - 4.33
   * - VSS
     - worst of the rail
     - 5.91 at (908, 1,410)
     - 5.16 at (1,063, 125), ``clkbuf_0_clk_tap_STS_0_net``
     - 4.89
   * - VSS
     - 908, 1,410 (``clk_tap_NW``)
     - 5.91
     - 4.65
     - 4.35
   * - VSS
     - 1,761, 526 (CH1E mouth)
     - 5.74
     - 4.46
     - 4.26
   * - VSS
     - 1,806, 827 (``clk_arm_E``)
     - 5.46
     - 4.66
     - 4.33

Each spot of the first grid's map fell by 0.8 to 1.3 mV and stands 0.2 to
0.5 mV above its surroundings now; the spine's median fell from 4.45 to
about 4.2 mV. The worst drop of each rail moved to the south end of the
spine, beside the south stack where the clock trunk's first taps stand
(``clk_tap_STS``), 0.3 to 0.4 mV above its surroundings. Both rails stay
under a third of the limit of 19.2 mV. The two layouts differ in more than
the grid (the repair after routing, the maximum-RC repairs), so the change
is not the grid's alone. The taps carry 94.1 mA a rail at 112.9 mW
(``doc/integration_taps.rst``): 13.2 to 15.1 mA at each outer tap and
37.1 to 37.3 mA at the centre.
