Metal5 straps in the channels
=============================

The grid of the floorplan has Metal1 rails, TopMetal1 straps north to south,
and Metal5 straps east to west both over the macros (macro grids) and
through the channels and L3. The first grid asked pdngen for all of it, with
the Metal5 channel straps in the core grid and a 10 um halo on the macro
grids. pdngen stopped in its channel repair:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (12.4800, 366.4400) - (2632.3200, 510.5200) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

The reported channel is the whole of CH1. pdngen joins the followpin rails
to the next strap layer above them, and Metal5 runs parallel to the rails,
so no rail counted as connected. A core grid of Metal1 and TopMetal1 alone
built cleanly, and so did macro grids with Metal5 straps once their halo and
``-grid_over_boundary`` options were dropped. With those two options the
macro grids raised the same error on their own.

The channel straps are therefore drawn after pdngen by
``flow/pdn_finish.tcl``. Each is 5 um wide and centred on a Metal1 rail of
its own net, one rail in six, so that it never covers a rail stack of the
other net, and it takes the macro grids' TopMetal1 via wherever it crosses a
TopMetal1 strap of its net.

The short rows in the column gaps and in the strips east and west of the
macro columns reach TopMetal1 only through straps directly above them. With
a plain 50 um pitch and the first outline, check_power_grid found the
rails of the 7.7 um strips floating (``PSM-0038 Unconnected shape on net
VDD ... layer: Metal1``). The core now starts 12.48 um inside the die, which
left no rows in those strips; the recomputed outline later widened them to
63 um, with straps of both nets above. The TopMetal1 pitch is the column
step divided by 17 (49.675 um), with the offset chosen so that one VDD and
VSS pair sits in each column gap. pdngen needs a pitch of at least twice the
width plus spacing, so the spacing of a pair is 14.42 um (``PDN-0175 Pitch
49.4200 is too small``).

.. list-table::
   :header-rows: 1

   * - grid
     - pdngen
     - check_power_grid
   * - Metal5 in the core grid, halo on the macro grids
     - PDN-0179
     - not run
   * - Metal1 and TopMetal1 in pdngen, Metal5 channel straps drawn after
     - 72 channel straps
     - VDD and VSS connected

The grid's drop has not been analysed yet. The taps are listed by the PDN
stage in ``power_sources.toml`` of the flow's reports.
