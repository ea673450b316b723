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
