Outline from the measured cell area
===================================

The first placement used the first outline: a die of 2509.92 x 1568.70 um
with CH1 at 160 um and CH2 and CH3 at 110 um, sized for about 0.56 mm2 of
cells as placed. Synthesis gave 46,689 cells, of which 9,057 are ABC
buffers that the floorplan removes, so 37,632 cells and 0.575 mm2 before
scan. Scan flops, port buffers and repair then brought the placed cell area
to 0.75 mm2.

Global placement could not spread the cells, and detailed placement failed
on one register at the west end of CH3, where the hit bus and the
calibration memories' output registers meet:

.. code-block:: text

   [INFO GPL-1003] Available Free Area         1034400.3264
   [INFO GPL-1004] Minimum Feasible Density        0.7300 (cell_area / free_area)
   [INFO DPL-0035]  cal_odd.dout_q\[0\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

The outline was recomputed from the measured area. The die keeps 1.6:1, the
column gaps go to their limit of 60 um, and the channels grow where the
densities were highest: CH1 to 170 um, CH2 to 170 um (it also takes what L3
leaves over) and CH3 to 125 um. The width that the aspect ratio adds goes to
the margins east and west of the macro columns, beside the hit and result
pins. The free area is sized for 56% once the clock tree and the hold repair
have added their cells, so the placed design stands a few points below the
target.

.. list-table::
   :header-rows: 1

   * - figure
     - first outline
     - recomputed outline
   * - die (um)
     - 2509.92 x 1568.70
     - 2644.96 x 1653.10
   * - CH1, CH2, CH3 (um)
     - 160, 110, 110
     - 170, 170, 125
   * - free area (mm2)
     - 1.034
     - 1.464
   * - cell area (mm2)
     - 0.746 (global placement)
     - 0.744
   * - utilization
     - 72.1%
     - 50.8%
   * - CH1, CH2, L3, CH3 density
     - 65, 75, 80, 78%
     - 56, 59, 56, 55%
   * - detailed placement
     - DPL-0036
     - legal

The densities are by ``flow/report_regions.tcl``, the utilization by
``scripts/check_floorplan.tcl``.

The waveform then went from 64 to 48 bins. Synthesis now gives 44,943
cells (35,805 without the 9,138 ABC buffers, 0.559 mm2), and the same
outline holds 0.726 mm2 of placed cells at 49.6%, with CH1, CH2, L3 and CH3
at 53, 56, 57 and 52%. The outline is kept, because the clock tree and the
hold repair still come: the macros' data inputs need about 1 ns of hold,
and before repair the worst hold slack is -0.67 ns with -328 ns in total.
Utilization must be measured again after that repair.
