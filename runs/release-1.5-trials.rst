Release 1.5 trials
==================

Five trials judged the fixes of `Skew budget and area by class of release 1.4
<skew-area-budget.rst>`_ at the tree stage and at global route, each from a saved
stage at 8 threads, before the release run. The clock arrivals below are
``scripts/clock_arrivals.tcl`` on each trial's tree-stage database (``4_1_cts``)
with the flow's placement estimate, read by ``scripts/clock_budget.py``. No trial
was routed in detail.

.. list-table::
   :header-rows: 1

   * - trial
     - changes against release 1.4
     - from
     - result
   * - A
     - clock wire values, no repeater on nets that keep 2.5 ns, ``buf_4`` clone
       leaves, a first lead trim by the leaf's master
     - release 1.4's global placement
     - tree stage 56.4% (834,854 um2), setup +0.20 ns, hold +0.02 ns; window
       0.444 ns slow, 0.170 ns fast. Global route was cut off with the machine
       and not repeated.
   * - B
     - A's changes and the lane registers kept apart in synthesis
     - synthesis
     - tree stage 56.5%, window 0.544 ns slow; global route 0 overflow (after 12
       extra iterations), setup +0.332 ns, hold +0.032 ns, 57.1%
   * - C
     - B, with every lead choice (leaf master and a small buffer ahead) timed on
       a fresh estimate
     - B's placement
     - ``event_a_high`` left 0.007 ns ahead of its registers
   * - D
     - C, with each macro's leaf beside the driver it hangs on
     - B's placement
     - window 0.386 ns slow; ``cal_even``'s leaf 538 um from its pins, 0.200 ns
       slew at the slow corner
   * - E
     - D reworked: a ``buf_16`` head beside the driver, the leaf at the macro, the
       level loop run again after the trim; tie cells shared
     - B's floorplan (global placement again)
     - tree stage 53.8% (797,485 um2), setup +0.20 ns, hold +0.02 ns; window
       0.387 ns slow, 0.174 ns fast; global route 0 overflow (Metal2 44.6%,
       Metal3 52.1%), setup +0.344 ns and hold +0.031 ns after its repair, 54.4%

Trial B
-------

Trial B was the first run of every change from synthesis. Its length repair held
2,467 nets over 200 um and limited 510, and added 1,899 buffers on 476 nets, where
release 1.4 added 5,126. Its tree-stage window, 0.544 ns at the slow corner, was
worse than trial A's, for two reasons in the per-tap table:

.. code-block:: text

   STN_0 | 53 | 2.239 to 2.244 | - | ... | event_a_high 2.096 | 2
   STS_0 | 52 | 2.118 to 2.124 | - | ... | event_b_low 1.977 | 2
   window: 1.700 to 2.244 ns, skew 0.544 ns
   earliest macro: cal_odd at 1.700 ns, 0.178 ns ahead of the earliest register

``cal_odd`` and ``cal_even`` led their registers by 0.266 ns, because the lead
trim by the leaf's master alone moves a lead by at most about 0.04 ns. STN_0's
registers came 0.12 ns later than those of STS_0, their mirror. The balancing had
both at about 2.09 ns, but ``event_b_high``'s leaf was then hung on the balancing
buffer ahead of STN_0 with 240 um of wire, which made that buffer 0.06 ns slower
than its mirror (0.213 against 0.154 ns), and ``event_a_high``'s leaf on the tap
net itself.

Trials C and D
--------------

Trial C timed nine choices of each macro's leaf (``buf_2``, ``buf_4``, ``buf_8``,
with none, one ``buf_1`` or one ``buf_2`` ahead of it) and took the smallest lead
of at least 0.1 ns. Thirteen macros were trimmed to 0.105 to 0.148 ns, but
``event_a_high``, whose registers hang under the buffer that ``event_b_high``'s
trim changed, was left 0.007 ns ahead of them. Trial D put each leaf beside its
driver to keep the long wire off the shared net. STN_0 then came 0.02 ns after
STS_0, and the window fell to 0.386 ns, but the leaves of the six event and cal
macros now drove 210 to 538 um, and ``cal_even``'s slew at its pins was 0.200 ns
at the slow corner and 0.150 ns at the typical one, where sign-off's limit is
150 ps.

Trial E
-------

Trial E keeps the leaf at its macro and puts a ``buf_16`` head beside the driver,
which takes the long wire, and runs the level loop again once all trims are in
place. It also shares the tie cells, so global placement was run again from trial
B's floorplan. The leads came to 0.103 to 0.169 ns and no macro leads by less than
0.1 ns. The three reviews of these trials are rows CR-6 to CR-21 of the design
review.

.. code-block:: text

   window: 1.757 to 2.144 ns, skew 0.387 ns
   registers alone: 1.874 to 2.144 ns, 0.271 ns
   spread inside one tap, largest: 0.183 ns
   tap-to-tap offsets of the ungated registers' medians: 0.195 ns
   clone and leaf chains against their tap's ungated registers: +0.001 to +0.143 ns
   earliest macro: cal_even at 1.757 ns, 0.116 ns ahead of the earliest register

.. list-table::
   :header-rows: 1

   * - class (um2)
     - release 1.4, tree stage
     - trial E, tree stage
   * - length-limit repeaters
     - 64,177
     - 25,177
   * - tie cells
     - 45,592
     - 8,687
   * - hold buffers
     - 19,400
     - 19,416
   * - all standard cells
     - 880,091 (59.4%)
     - 797,485 (53.8%)

Release 1.4's column comes from a build of 291cd36 to the tree stage, made during
these trials with the same thread count, whose placement gave release 1.4's
figures (5,126 length-limit repeaters on 2,187 nets, 53.4% before the tree,
59.4% after it). On its own estimate, with the platform's clock wire values,
that tree stage had a window of 0.439 ns at the slow corner (registers alone
0.310 ns, tap-to-tap 0.300 ns) and 0.240 ns at the fast one, where routing then
gave 0.640 and 0.252 ns.

Lane registers merged by synthesis
----------------------------------

The pass control broadcasts the same values to all eight lanes, so synthesis
merged several lane registers into one flop that drove lanes in both grid
columns. Release 1.4's routed database and sign-off's slow-corner timing give:

.. list-table::
   :header-rows: 1

   * - register
     - lanes driven
     - routed net
     - crosses the spine
     - worst slack (ns)
   * - ``address_eread``
     - all 8
     - 2,774 um
     - yes
     - +1.566
   * - ``realign_pass``
     - all 8, through a shared ``nand2`` on a 2,897 um net
     - 2,897 um
     - yes
     - +2.979
   * - ``input_realign``
     - all 8
     - 1,862 um
     - yes
     - +3.862
   * - ``point[2:0]`` (y and z)
     - the lanes of both columns, split by column, about 1,000 um each
     - about 1,000 um
     - yes
     - +5.1 to +5.6
   * - ``point[4:3]`` (x)
     - the lanes of one column
     - within the column
     - no
     - not a risk

Registers such as ``address_last`` exist only in lane 0, because in the other
lanes they feed only assertions, and are not merges. ``flow/synth_collars.tcl``
now keeps the 48 flops of the first four rows in every lane (24 pass flags and
24 y and z bits), which adds 39 flops to the 6,139 of release 1.4. ``point[4:3]``
stays merged, since its nets stay inside one column.
