Global routing estimate at placement
====================================

To see whether the channels and column gaps can carry the traffic, the
placed design (output registers at the pins) was globally routed as it
stands, without a clock tree, with the layer adjustments of
``flow/fastroute.tcl`` and two congestion iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          174157         94590           54.31%             1 /  3 / 3258
   Metal3          299350        200223           66.89%             5 /  2 / 6072
   Metal4          436747         98433           22.54%             1 /  6 / 12751
   Metal5          307644        135316           43.98%             5 /  1 / 4286
   Total          1217898        528562           43.40%            12 / 12 / 26367

Sorted by place, 19,600 of the 22,400 overflowed edges in the congestion
report lie over the macro rows, in cells of zero capacity, most of them
vertical over R2 and R3. Those are wires between CH1 and CH2 or L3 that the
router had not yet moved into a column gap or a margin. The overflow in
the channels themselves is 1,500 in CH1, 400 in CH2 and 300 in CH3.

A run with 50 congestion iterations was stopped after 15 minutes in its
sixth iteration. Whether the gaps hold the north-south traffic is therefore
still open, and it is the first thing to settle at global routing, with the
Metal2 derating of 0.65 as the first setting to revisit.
