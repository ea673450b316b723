Drop at the clock heads and clusters of release 1.5
===================================================

Release 1.5 hangs each macro on the clock tree through a ``buf_16`` head
placed on the driver of the net it hangs on, and the design review (CR-15)
noted that clock buffers gather there. The drop maps of the release 1.5 run
had been read only for each rail's worst point. ``make clock-drop`` now reads
sign-off's drop results at every clock cell. ``scripts/clock_cells.tcl``
writes each cell on a clock net with its place, and ``scripts/clock_drop.py``
links cells within 10 um of one another into clusters and compares each
cluster's worst drop with the median of the map points 10 to 50 um from it.
The inputs were the release 1.5 run's final database and its ``ir`` folder.

A cluster is called a local hot spot when its drop on either rail is more
than 20% above that ring. On the same map 0.4% of the logic cells stand that
far above their own ring, against 3% of the clusters.

Result
------

::

  clock_drop: VDD 117909 map points, worst 5.253 mV at clkbuf_4_7__f_clk_tap_STS_1_net (1303.4, 144.1), as the check reports
  clock_drop: VSS 117895 map points, worst 5.196 mV at FILLER_29_2676 (1289.3, 117.2), as the check reports
  clock_drop: 2076 clock cells from clock_cells.csv
  clock_drop: 572 clusters of clock cells within 10 um of one another, 1413 cells in them
  clock_drop: ( 1895.6,  1215.3)  4 cells drive  10  VDD 3.126 mV ring 2.180 (+43.4%)  VSS 2.685 mV ring 2.419 (+11.0%)  HOT  clock gate, gate leaf
  clock_drop: 17 of 572 clusters are local hot spots

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - cells
     - worst drop (mV)
     - above the ring
     - count
   * - heads of ``grid_0``, ``grid_1``, ``grid_4``, ``grid_5`` with the tap
       and balancing buffers they stand on
     - 2.35 to 2.60
     - +21 to +27%
     - 4 clusters
   * - a gate clone and its ``buf_4`` leaf on one spot (``u_lane_6`` and
       ``u_lane_2`` at the CH2 mouths, and others)
     - 1.92 to 3.70
     - +23 to +43%
     - 6 clusters
   * - a tree buffer with a balancing, split or tap buffer, or with the
       tree builder's dummy load
     - 1.70 to 2.71
     - +22 to +37%
     - 7 clusters
   * - the other heads (event stores, ``cal_even``, ``cal_odd``,
       ``grid_2``, ``grid_3``, ``grid_6``, ``grid_7``)
     - 1.75 to 5.07
     - -6 to +14%
     - not hot

Every hot spot lies at 1.7 to 3.7 mV around the outer taps, and none sets a
rail's worst drop. Both worst points stand in the south strip under the
STS_1 tap, where the whole area is high (the worst cluster there is only
4.7% above its ring). The biggest cluster, 22 cells of the tree and its
balancing buffers at (1,030, 711) um, is 14 to 16% above its ring.

Causes and changes
------------------

Three causes were read from the clusters and from ``flow/clock_finish.tcl``.

* Each head was placed on its driver, after the spreading step had run. A
  head now stands 20 um from its driver towards its leaf, on its own wire,
  whenever it is placed or moved up the tree.
* The spreading step counted only buffers and inverters as neighbours, so a
  clone's leaf buffer stayed on its clone. Clock gates now count as
  neighbours.
* Two buffers on one spot were moved apart by a single database unit, and a
  buffer beside a neighbour only by the distance between them. Such a buffer
  now moves a whole 20 um away from its neighbour.

These changes are judged in the release 1.6 run, whose drop at the heads and
clusters is in its run record. The ring rule's 20% was set on this map and
has not been tried on another.
