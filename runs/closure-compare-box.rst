Closure run with the compare box
================================

The third whole run of the closure changes is ``make signoff
SIGNOFF_RECORD=--record`` in a clean clone of 884bb82 with an empty build
folder, 8 threads on cores 0 to 7, from 09:09 to 11:30 with its own checks.
It has every change of run record "Closure run with the wire-length repair"
and the compare box (``flow/waveform_compare.tcl``). It is the first run of
this floorplan in which setup and hold pass in every mode and corner.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - notes
   * - tree, after its repair
     - +0.06
     - +0.03
     - 424 gate clones, 38 buffers ahead of early clones, 86 balancing buffers
   * - global route, after its second repair
     - +0.337
     - +0.031
     - 0 overflow
   * - routed extraction, before the repair stage
     - +0.332
     - -0.019
     - 12 slew violations (``_59383_`` at 2.77 ns, 6 macro pins of the south stack), 1 fanout
   * - repair round 1, routed
     - +0.340
     - +0.030
     - 121 cells added, 29 resized, 576 moved, 1,189 nets changed; 2 nets held for RSZ-0074
   * - repair round 2, routed
     - +0.308
     - +0.050
     - 17 added, 3 resized, 164 nets changed
   * - repair round 3, routed
     - +0.304
     - +0.050
     - 1 added, 20 nets changed

The routed database reached the repair stage 0.005 ns below global route,
against 1.3 ns in release 1.3, so item 3's gate held. Rounds 2 and 3 ran only
because the repair stage counted an antenna diode on ``clk_quadrant_NW_net``
as a ninth load; sign-off does not count it, and its electrical check passed.
The stage took 51 minutes against 3 h 12 min in release 1.3. Stage times:
placement 4 min, tree 4 min, global route 10 min, detailed route 24 min,
final report 4 min.

Sign-off
--------

.. code-block:: text

   FAIL  slack        81 of 82 items passed
         fail pending/*: nothing fails under the pending row reconstructor:slack: remove the row
   FAIL  clocks       28 of 32 items passed
         fail slew/func/typ_1p20V_25C: 267.88 ps (at most 150), u_centroid.sum_z[19]$_DFF_P_/CLK; 2522 of 6139 pins over
   SIGNOFF FAIL reconstructor (not signed off): 27 passed; failed: slack, clocks

Setup was +0.304 ns at the slow corner in func, capture and mbist
(``u_mbist.bist_active`` to ``u_lane_5.grid_addr[4]``), +2.343 typical and
+3.118 fast; hold +0.0499 ns at the fast corner. Electrical, DRC, LVS,
antenna, equivalence, gate-level simulation, mutants (96.7%, control 100%)
and coverage (lines 99.4%, branches 96.2%) passed. Power 113.11 mW, drop VDD
5.41 mV and VSS 5.24 mV. 54,031 cells placed, 882,559 um2 (59.6% of the free
area).

The clock slew fails because each gate clone drove its eight registers
itself: an ``sg13g2_slgcp_1`` gives them up to 268 ps at the typical corner.
841f594 puts a ``buf_8`` leaf behind every clone; on this run's placement the
worst clock slew at the tree stage then fell from 0.379 to 0.068 ns at the
slow corner.

Own checks
----------

The clock report read 0.497 ns of skew at the slow corner and 0.190 ns at
the fast one, insertion 2.255 and 0.975 ns, but ``event_a_high`` and
``event_b_low`` were clocked 0.064 and 0.020 ns after their output registers
at the slow corner (0.020 and 0.010 ns at the fast one). The tree stage had
set their leads at 0.069 and 0.062 ns with a minimum of 0.05 ns, and
routing took more. dd5b546 sets the minimum back to 0.1 ns, and 99ad00c
hangs a late macro's leaf one level up in the repair stage.

The floorplan check failed on six hold buffers that the repair stage put on
hit nets and legalisation placed in CH1W and CH2W, at x = 380 to 445 um over
the west column. 0307e99 holds the 198 port nets during the repairs. The tap
check, drop map, scan shift (eight chains of 754 to 755 flops, 2,298
cycles), turnaround (6 cycles) and four-state checks passed.
