Skew budget and area by class of release 1.4
============================================

Release 1.4 (layout of 0307e99) missed two of the specification's targets on the
project's own checks: skew at the slow corner (0.640 ns against under 0.6 ns) and
utilization (60.0% of the free area against 56%). This record splits both misses
into their parts on that run's databases, before any fix. The clock arrivals come
from ``scripts/clock_arrivals.tcl``, on the tree stage's database (``4_1_cts``) with
the flow's placement estimate and on the final database with sign-off's SPEF of
the same corner, and ``scripts/clock_budget.py`` sets one against the other
(``make skew-budget``). The area classes come from ``scripts/area_classes.tcl`` on
each saved stage (``make area-table``).

The per-pin files of this measurement were written on a build machine that has
since been replaced, and the figures below are the ones read from them at the
time. A build of 291cd36 to the tree stage, made again for the release 1.5 trials,
gave the same placement and area (5,126 length-limit repeaters on 2,187 nets,
53.4% before the tree and 59.4% after it) and a tree-stage window of 0.439 ns at
the slow corner on the flow's estimate.

Skew budget
-----------

.. list-table::
   :header-rows: 1

   * - part of the window
     - slow (ns)
     - fast (ns)
   * - routed window over every register and macro clock pin
     - 1.618 to 2.258 (0.640)
     - 0.734 to 0.987 (0.252)
   * - registers alone
     - 1.831 to 2.258 (0.427)
     - 0.166
   * - tap-to-tap offsets of the ungated registers' medians
     - 0.376
     - 0.158
   * - largest spread inside one tap
     - 0.164
     - 0.074
   * - clone and leaf chains against their tap's ungated registers
     - -0.001 to +0.120
     -
   * - waveform registers (the crowded box)
     - 1.991 to 2.258
     -
   * - routed against the tree stage's estimate, 1st to 99th percentile
     - -0.369 to -0.086 (median -0.164)
     - -0.344 to -0.155
   * - earliest macro ahead of the earliest register
     - 0.213 (``event_a_low``)
     -

The macros led their output registers by 0.078 ns (``event_a_high``) to
0.240 ns (``event_a_low``), because the tree stage set each lead in whole levels or
buf_4 delays of about 0.13 ns from 0.1 ns up. So a macro set the earliest pin, and
the registers alone spread 0.43 ns.

The largest single part is the error of the tree stage's estimate. The far taps
(STS, STN and the strips) routed about 0.35 ns earlier than estimated, the spine
taps about 0.10 ns, because the platform times every clock wire at Metal2's
resistance (2.49 ohm/um) while release 1.4's trunk, H and tap wires routed 15% on
Metal2, 31% on Metal3, 30% on Metal4 and 24% on Metal5. The balancing therefore
worked on offsets that routing then changed. Timing the same tree database again
with 1.2 ohm/um put the routed shift at -0.067 to +0.083 ns, and each tap within
0.08 ns of its routed arrival.

Area by class
-------------

.. list-table::
   :header-rows: 1

   * - class
     - final (um2)
   * - flops
     - 388,385
   * - logic
     - 267,317
   * - length-limit repeaters (5,126 buffers on 2,187 nets)
     - 65,309
   * - clock buffers, with the clones' leaves
     - 53,231
   * - tie cells
     - 45,592
   * - other design repair
     - 28,668
   * - hold buffers (1,333)
     - 21,760
   * - clock gates and clones
     - 13,849
   * - upsizing for setup
     - about 4,200
   * - standard cells
     - 888,865 (60.0% of 1,481,189 um2)

By stage, the cells took 652,246 um2 (44.0%) at synthesis, 53.4% after the repair
before the tree, 59.4% after the tree and hold repair, 59.8% after global route's
repair and 60.0% in the final layout. Release 1.4 grew by 51,710 um2 over release
1.3, and 50,905 um2 of that were the length-limit repeaters that release 1.4 put
on every net over 300 um, 3,402 of them buf_4. About four in five of the long nets
kept more than 2.5 ns of setup slack at placement. scan_en's fanout tree (1,127
buffers) is counted with them. The 6,282 tie cells give each flop without a reset
its own cell on its reset pin.

``repair_timing -recover_power`` on release 1.4's tree-stage database was tried
at three settings. At 100% it resized 2,697 cells for 14.9k um2 but took setup
from +0.08 to +0.039 ns and ignored the setup margin; at 30% and 60% it resized
57 and 301 cells for 0.4k and 1.4k um2. Upsizing is only about 4,200 um2 in all,
so power recovery is not used.

Causes and fixes
----------------

* Clock wires are estimated at the routed layer mix, 1.21 ohm/um and 0.153 fF/um
  (``flow/layer_rc.tcl``).
* Nets over 200 um whose driver keeps 2.5 ns of setup slack at placement get no
  length-limit repeater (``flow/place_repair.tcl``).
* Tie cells are shared by up to 8 pins in one 40 um square
  (``flow/tie_share.tcl``).
* Each macro's lead is trimmed by its leaf buffer and one small buffer ahead of
  it, and the leaf starts beside the driver that it hangs on
  (``flow/clock_finish.tcl``).

The trials and the release run that judge these are in `Release 1.5 trials
<release-1.5-trials.rst>`_ and `Release 1.5 run <release-1.5.rst>`_.
