Event reconstructor integration notes
=====================================

The event reconstructor is delivered as one hard block, ``reconstructor``, for the
chip's top level on IHP SG13G2. These notes give what you need to place, supply,
clock and test it in the chip. The ports and their behaviour are defined in *Event
reconstructor interface*; the floorplan and the power grid in *Event reconstructor
specification*.

Outline and pins
----------------

The block is 2,644.96 x 1,653.10 um (1.6:1). The outline is recomputed at RTL
freeze from the measured cell area and may shrink then.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - neighbour
   * - west, beside the top channel
     - ``hit_data[127:0]``, ``hit_valid``, ``hit_last``, ``hit_config``,
       ``hit_ready``
     - the concentrator, which abuts the block
   * - east, beside the north-east logic region
     - ``res_data[63:0]``, ``res_valid``, ``res_ready``
     - the decision logic, across the die
   * - south, east column gap
     - ``clk``, ``rst_n`` in the middle of the gap, then ``tck``, ``tms``,
       ``tdi``, ``trst_n``, ``tdo``
     - clock and reset distribution, test controller
   * - south, west column gap
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - test controller

Pins are on Metal2 (south) and Metal3 (east and west). Signals inside the block use
Metal1 to Metal5 only.

Timing budgets
--------------

The block is timed with the budgets below at the slow corner (1.08 V, 125 C) with
5% on-chip variation, 280 ps of setup and 50 ps of hold uncertainty. Delays count
from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - interface
     - outside the block
     - notes
   * - hit bus
     - 3.8 ns in and out
     - every input is registered at the west edge, ``hit_ready`` leaves a register
   * - result bus
     - 4.7 ns in and out, 20 fF
     - ``res_ready`` drives the result register enables directly
   * - TAP, scan, test mode
     - 40% of the clock period
     - driver ``sg13g2_buf_4``, load 10 fF
   * - ``rst_n``, ``trst_n``
     - asynchronous
     - ``rst_n`` is released through a synchronizer; ``trst_n`` acts at once and
       is released while ``tck`` is low

``core_clk`` runs at 9.433 ns in function, capture and memory BIST, and at 40 ns in
scan shift. ``tck`` runs at 100 ns and is asynchronous to ``core_clk``. The block's
clock tree is built inside it from the south ``clk`` pin, with at most 3.0 ns of
insertion delay and 0.6 ns of skew at every corner.

Power
-----

VDD (with every macro's ``VDDARRAY``) and VSS are drawn on Metal1 rails, Metal5
straps and TopMetal1 straps. Nothing is drawn on TopMetal2, which belongs to the
chip. The chip's TopMetal2 rails cross the block east to west in pairs at one
quarter, one half and three quarters of its height, and each rail must drop vias to
the block's widened TopMetal1 straps at these five points (block coordinates, um):

.. list-table::
   :header-rows: 1

   * - net
     - taps
   * - VDD
     - (659.07, 413.27), (2000.30, 413.27), (1304.85, 826.55), (659.07, 1239.83),
       (2000.30, 1239.83)
   * - VSS
     - (684.33, 413.27), (1975.88, 413.27), (1330.10, 826.55), (684.33, 1239.83),
       (1975.88, 1239.83)

The block's share of the static drop limit is 2% at 1.25 times the power-virus
power, measured from these taps. The chip's own drop down to the taps comes on top.

Test
----

Full scan uses eight chains of equal length, stitched by placement. Drive
``test_mode`` 1 for scan, ``scan_en`` 1 while shifting and ``rst_n`` 1 during
shift. In test mode ``rst_n`` reaches every core flop directly. The TAP registers
are not on the chains. Memory BIST is started and read through the TAP's
BIST_START and BIST_STATUS instructions. The IDCODE manufacturer field is 0 until
the chip assigns one.

Hand-off views
--------------

The make targets of the flow produce the views in ``build/``: GDS, LEF, Liberty
timing views (one session per corner), the final netlist, SPEF per corner, the SDC
of each mode, the power-virus activity and the IR maps. At this point the flow ends
at placement, so only the placed database, the synthesized netlist and the SDC
exist.
