Own clock tree
==============

The stock tree of the first routing trial clocked the grid macros 1.3 ns
after the earliest flops and left 3.2 ns of hold to repair (see the record
of the clock-tree and routing trial). The flow now builds the trunk itself
(``flow/clock_tree.tcl``) and hands only the region taps, the gated nets
and ``tck`` to the tree builder (``-clk_nets``). ``flow/clock_finish.tcl``
then balances the groups and hangs the macros on the tree before repair.

Each step below was run as ``make ... do-4_1_cts`` in a scratch flow
variant on the trial's placement, with 3 threads, except the last, which is
the base flow on its own placement with 8 threads. Latencies are at the
slow corner with placement parasitics, from a run-time script that grouped
the register clock pins by the tap and the clock gate above them.

First trunk
-----------

The taps stood on the trunk in the east column gap, and the tree builder
clustered leaves of 8 with a buffer every 200 um:

.. code-block:: text

   clock tree: 775 sinks on the L3 tap
   clock tree: 812 sinks on the CH3 tap
   clock tree: 614 sinks on the CH1 tap
   clock tree: 661 sinks on the CH2 tap
   latency clk_L3         n=  767 min 1.646 p10 1.764 p50 1.786 p90 1.809 max 1.822
   latency clk_L3_gated   n= 1310 min 1.779 p10 1.996 p50 2.229 p90 2.407 max 2.862
   latency clk_CH1_gated  n= 1034 min 2.403 p10 2.439 p50 2.547 p90 2.952 max 3.064

The spread was 1.42 ns (1.646 to 3.064 ns). Each tap's tree was balanced
alone, and behind each clock gate the builder grew a tree of its own, so
the ungated registers of compact L3 came early and the gated lanes late.
The CH1, CH2 and CH3 trees also spanned the whole channel from a tap at
its east end.

Taps at the region centres
--------------------------

A branch buffer on the trunk at each region's height now drives a tap at
the region's centre. The middles of the tap ranges then lay within
0.27 ns (CH1 2.006 to 2.856 ns, L3 1.812 to 3.029 ns), so the spread was
inside each region, between the gated and ungated groups.
``-balance_levels`` changed no figure. A first balancing loop that used
``insert_buffer`` ahead of each tap buffer crashed the tool (signal 11), and
it would not have helped, for the same reason.

Balancing by group
------------------

The finishing script now gives every register the first clock gate above
it, or else the first buffer below its tap, as its group, and puts
``sg13g2_buf_4`` cells ahead of that group's input until the middle of
its arrival range is within 0.08 ns of the latest. A group may not end
later than the latest register did before balancing, and a buffer that
also feeds a clock gate is left alone. On the trial placement, after
legalisation and hold repair:

.. list-table::
   :header-rows: 1

   * - tree
     - registers clocked (ns)
     - spread (ns)
     - hold buffers
     - setup / hold after repair (ns)
   * - first trunk
     - 1.646 to 3.064
     - 1.42
     - 1,977
     - -0.00 / 0.03
   * - balanced groups
     - 2.656 to 3.039
     - 0.38
     - 1,647
     - -0.02 / 0.03

Base flow
---------

On the base placement (with the partial blockages beside the macro rows)
the first run stopped in legalisation (DPL-0036): the tree builder took
the partial blockages for obstructions and moved 37 clock buffers out of
the column gaps to y = -198 to 0 um, off the die. The tree script now drops
the partial blockages first, since they serve global placement only.

The second run balanced 29 groups with 240 buffers, from 1.792 to
3.435 ns down to 3.016 to 3.428 ns, and repair added 1,845 hold buffers
(setup 0.00 ns, hold 0.02 ns at placement parasitics). The project's
clock report on that database (``make clock-report``) gave:

.. code-block:: text

   clock_report: FAIL insertion delay 3.466 ns at u_lane_1.hit_odd[8]$_DFF_P_/CLK (limit under 3.0 ns)
   clock_report: ok   skew 0.438 ns, earliest 3.028 ns at u_score_compare.score_4[1]$_DFF_P_/CLK (limit under 0.6 ns)
   clock_report: FAIL grid_4.u_macro A_CLK at 3.335 ns, its 64 output registers from 3.209 ns, 0.125 ns late

The latest group set the ceiling. It was ``u_lane_4.u_gate_write``, whose
65 registers the placer had spread from x = 921 to 2,448 um and from CH1 to
CH3, so that its gated tree alone spanned 0.38 ns. The worst register
then sat behind twelve balancing buffers, and the trunk took 0.78 ns to
reach the CH1 tap (root, a repair buffer, branch and tap). Thirteen of the
fourteen macros were clocked up to 0.13 ns after their output registers,
with the macro leaf one level above the registers' leaf. It now hangs two
levels up.

Not checked
-----------

The fast corner was read only by the clock report. No figure here is from
extracted parasitics.
