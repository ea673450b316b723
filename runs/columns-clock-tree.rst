Clock tree of the columns floorplan
===================================

The tree is the project's own down to 38 taps (``flow/clock_tree.tcl``): a
root beside the ``clk`` pin in the south-west strip, two trunk buffers up to
the spine's centre, an H to the spine's west and east edges at mid-height,
four mouth buffers and four quadrant buffers, and the taps along each
channel, in a 4 x 4 grid over the open spine and in the strips. The tree
builder adds leaves of at most 8 sinks within 100 um below each tap, each
gated clock and ``tck``, and ``flow/clock_finish.tcl`` balances the groups
and hangs the macros on the tree. The step took about five minutes with 8
threads on each run. The figures are from ``scripts/clock_report.tcl`` on
``4_cts.odb`` with placement parasitics, so they are the tree stage's, not
the sign-off's.

.. list-table::
   :header-rows: 1

   * - tree
     - latest group before balancing (ns)
     - balancing buffers
     - insertion slow / fast (ns)
     - skew slow / fast (ns)
     - macro clocks late
   * - clock gates on the taps, macros two levels above their registers
     - 2.824
     - 258
     - 2.944 / 1.610
     - 0.419 / 0.272
     - 10, up to 0.122 ns at fast
   * - gates fed one level above the taps, macros three levels above
     - 2.770 (``u_waveform.u_gate_stream``)
     - 281
     - 2.838 / 1.553
     - 0.483 / 0.287
     - 2, up to 4 ps at fast
   * - wide clock nets split, gates spread over 1,000 um fed from the centre
     - 2.443 (``u_waveform.u_gate_bins``)
     - 125
     - 2.534 / 1.445
     - 0.501 / 0.392
     - 1, 8 ps at fast

Clock gates
-----------

With a gate among the sinks of a tap, the gate's registers were clocked a
whole tap tree later than the ungated ones, and the balancing then delayed
every other group to match: one grid macro's clock passed five balancing
buffers of 0.13 ns each. Each gate now takes its clock from a feed buffer
that the tap's mouth or quadrant buffer drives, at the tap's own level. The
waveform's stream gate, whose registers spread over 1,931 um from the south
stack's channel to the north one's, still ended 0.32 ns after every other
group, so a gate whose registers spread over more than 1,000 um hangs its
feed on the centre buffer, two levels higher. That took the latest group
from 2.770 to 2.443 ns and halved the balancing buffers.

Fanout
------

The tree builder's first level below a tap or a gate drove 16 or 32 loads
on 24 nets, among them ``clknet_0_tck``, against the kit's fanout limit of 8,
which holds on clocks too:

.. code-block:: text

   clock tree: clknet_0_tck drove 16 loads, now 2 buffers
   clock tree: clknet_0_clk_tap_SPINE_3_1_net drove 32 loads, now 4 buffers
   clock tree: 56 buffers split the wide clock nets

``flow/clock_finish.tcl`` now cuts such a net's loads by position into
groups of at most 8, each behind a buffer of the driver's size, before the
balancing.

Macro clocks
------------

Hung two levels above its output registers' leaf, a macro's clock was up to
0.122 ns after those registers at the fast corner, and the read path has
only about 1 ns of slack. Three levels up, one macro (``event_b_low``) is
still 8 ps late at the fast corner at the tree stage, and the earliest macro
clock now sets the low end of the skew at the slow corner (``grid_1``,
2.033 ns). The routed figures are in the sign-off record.
