Release run
===========

``make signoff`` was started at 15:54 on a clean checkout of d271a7a, with an
empty build folder, 8 threads for the flow and ``-j 8`` for sign-off. It rebuilt
synthesis, floorplan, placement, the clock tree and global and detailed routing
with the wider TopMetal1 straps, the four-cut rail stacks and the spread clock
buffers. The repair stage after routing (``flow/eco.tcl``) failed on the way in
three ways, each found on this run or on the first grid's routed database, and
the run was stopped and resumed from that stage three times. Each time the
checkout was fast-forwarded to the commit with the fix, and the stages before the
repair were kept, since none of their scripts changed between d271a7a and the
last of these commits, 4f6632e. So this is not one uninterrupted run of one
commit: its stages up to detailed routing ran from d271a7a's scripts, which are
the same as 4f6632e's, and the repair stage onwards from 4f6632e.

.. list-table::
   :header-rows: 1

   * - commit
     - repair stage
     - outcome
   * - 302b978
     - extraction in its own process, changed nets rerouted
     - stopped before it started: the first grid's test of the same script
       ran its reroute at two of eight threads
   * - cb56caa
     - every signal wire removed before the global router's update
     - stopped after 25 minutes in the global router's update, on one thread
   * - 4f6632e
     - wires removed after the update, slews kept 40% inside the limit
     - completed

Flow figures
------------

Placement took 6 minutes and the tree stage 4. The tree stage split 48 wide
clock nets, added 129 balancing buffers and moved 535 clock buffers away from
their neighbours; its latest group before balancing was
``u_waveform.u_gate_bins`` at 2.454 ns.

Global routing with the tree and its repair in found no overflow:

.. code-block:: text

   Metal2          237316        106380           44.83%             0 /  0 /  0
   Metal3          349246        168532           48.26%             0 /  0 /  0
   Metal4          432657        102959           23.80%             0 /  0 /  0
   Metal5          649987        120651           18.56%             0 /  0 /  0
   worst slack max -0.510
   worst slack min -0.020
   tns max -1.019

Setup at the slow corner was -0.510 ns, outside the 0.1 ns at which detailed
routing should start. Detailed routing went from 16,455 violations after its
first iteration to one Metal5 short beside the south stack (``net17497`` and
``net14753`` at 1,027.36, 316.58 um), which 64 iterations and two antenna rounds
left in place. Antenna repair ended with no violation.

On the extracted routed wires the repair stage read -2.492 ns setup (TNS
-15.08 ns) and -0.139 ns hold. The worst path ran from
``event_a_low.dout_q[30]`` through six size-1 gates of the collar's compare
tree, each driving about 0.1 pF at about 2 ns slew, to
``u_collar_event_a_low.fail``. With slews kept 40% inside the limit, design
repair inserted 323 buffers in 314 nets and resized 145 cells; setup repair
resized 51 more and reached -0.366 ns (three endpoints, the worst
``u_waveform.bin_hit[4]``), and hold repair inserted 162 buffers to +0.050 ns.
Legalisation moved 1,673 more cells, and all 46,965 signal nets were routed
again.

The reroute went from 24,065 violations after its first iteration to 11,482
and 9,396 after the next two, about 10 to 25 minutes an iteration, more slowly
than the routing stage's (16,455, 5,550, 4,639). The run had not reached fill,
the GDS or sign-off when this record was written, so no sign-off figure of this
layout exists yet.

Checks on the way
-----------------

The routed netlist before the repair stage (written from ``5_2_route.odb``)
was used to try the project's own netlist runs on a columns layout:

* ``tests/bist/run.sh`` at zero delay passed all three cases in 75 s: the clean
  memories, a stuck bit in ``grid_5`` (status 0x4020) and one in
  ``event_b_high`` (status 0x6000), each flagged by the right macro;
* the same BIST run at the slow corner, with an SDF from the flow's extraction
  of that database, failed all three cases in 22 minutes: the clean case read
  status 0x6c00 instead of 0x4000, with ``event_a_low``, ``event_a_high`` and
  ``event_b_high`` flagged, and the fault cases flagged the same three memories
  beside the right one. That netlist carried the -2.49 ns setup miss through
  ``event_a_low``'s collar compare tree, so the false flags point at the
  collars' compare paths, which the repair stage works on; the run is to be
  repeated on the final netlist;
* ``tests/virus/activity.sh`` built the bench on that netlist in 35 minutes and
  wrote the steady window's activity (243,114 nets over 55,579 ns, 19 MB of
  SAIF).
