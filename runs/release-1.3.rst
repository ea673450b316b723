Release 1.3 run
===============

The release 1.3 run is ``make signoff SIGNOFF_RECORD=--record`` in a clone
of 822f32e with an empty build folder, started at 15:14 and run without a
stop to 20:24: the flow at 8 threads on 7 of the machine's 15 cores
(``taskset -c 8-14``), sign-off at ``-j 8``. At 15:25, while the global
router ran, the clone was moved forward to b919dfb, whose only change is
``flow/eco.tcl``; the run read that file first when the repair stage began
at 16:04. Every stage is therefore what a clean run of b919dfb makes. Beside
it, on the other cores, ran the trial of run record "Repair rounds after
routing (trial)" until 17:03, then a CI dry run of b919dfb (``.ci/run`` in a
clean clone with an empty home: 8 of 8 test steps passed, 12 min 27 s), and
two OpenSTA sessions reading the rounds' routed databases. The clone stands
beside the specification's locked limits, so sign-off's ``lock`` check ran.
``SIGNOFF_RECORD`` made sign-off write the run's figures to
``runs/signoff.csv``, committed with this record.

What 822f32e and b919dfb change
-------------------------------

* The repair stage after routing (``flow/eco.tcl``, ``flow/eco_again.tcl``,
  ``flow/eco_route.tcl``) repairs in rounds. The first is release 1.2's
  round; while its routed result misses setup, hold, slew, capacitance or
  fanout, a further round repairs again on the extraction of that result,
  in a process of its own, at most three rounds in all. A later round
  estimates the nets that it changes from the placement and only resizes
  and swaps pins for setup (run record "Repair rounds after routing
  (trial)" for why). Design repair keeps capacitance 10% inside the limit.
* The scan stitching (``flow/scan_stitch.tcl``) gives every scan port that
  meets the chain directly a port buffer at its pin: all eight ``scan_in``
  and all eight ``scan_out`` ports in this run.

Flow figures
------------

Global route after the stage's second repair: 0 overflow (Metal2 45.1%,
Metal3 49.0%, Metal4 23.6%, Metal5 18.7%), setup +0.262 ns and hold
+0.032 ns on the flow's constraints. Detailed routing: 1,295 s, 0
violations, then the routing stage's antenna rounds.

The repair stage, from its logs (setup and hold in ns, on the flow's
constraints at the slow and fast corners):

.. list-table::
   :header-rows: 1

   * - round
     - before
     - after, on the estimate
     - changes
     - cells moved by legalisation, nets routed again
     - detailed route
     - routed
   * - 1
     - -1.038, -0.050
     - +0.025, +0.052
     - 91 added, 117 resized, 3 pin swaps
     - 559 (at most 196.6 um), 1,527 nets changed
     - 9,060 violations after the first iteration, 0 after about 35 minutes; 3 antenna rounds
     - -0.197, +0.024; one pin over capacitance (``event_a_low.dout_q[19]``, 0.34 pF)
   * - 2
     - -0.197, +0.031
     - +0.025, +0.053
     - 44 added, 17 resized, 4 pin swaps
     - 236 (at most 142.4 um), 645 nets changed
     - 5,537 after the first, 0 after 20 iterations (about 60 minutes); 2 antenna rounds
     - -0.168, +0.030; no slew, capacitance or fanout miss
   * - 3
     - -0.168, +0.030
     - +0.027, +0.054
     - 6 added, 6 resized, 7 pin swaps
     - 87 (at most 41.6 um), 241 nets changed
     - 3,338 after the first, 0 after 12 iterations (about 35 minutes); 3 antenna rounds
     - -0.051, +0.024; no slew, capacitance or fanout miss

Each round's repair met its estimate, and each route of the changed nets
among the kept wires gave back part of it; the rounds narrowed the miss
and their changes, from 1,527 changed nets to 241. The whole stage took
about 215 (16:04 to 19:40) minutes.

Read with OpenSTA in the functional mode at the slow corner on the flow's
extraction, round 1's worst path was a BIST collar compare
(``u_collar_grid_0.expected_q`` to ``u_collar_event_a_low.fail``,
-0.174 ns), which round 2 mended; after round 2 the worst was the waveform's
bin compare again (``u_waveform.result_time[1]`` to
``u_waveform.bin_hit[0]``, -0.088 ns in that mode; the flow's -0.168 ns
is on its own constraints, which leave the test inputs free).

Sign-off
--------

From the run's log (``build/signoff/reconstructor/report.json``):

.. code-block:: text

   PASS  lock, design, size, structure, bench, crossings, antenna, equiv,
         coverage, placement, grid, parasitics, corners, macros, gatesim,
         clocks, constrained, power, sdc, exceptions, routing, rtl, ir,
         mutants, lvs, drc (2090 s), goals
   FAIL  electrical   37 of 38 items passed
         fail pending/*: nothing fails under the pending row
           reconstructor:electrical: remove the row
   OPEN  slack        78 of 81 items passed
         setup/{func,capture,mbist}/slow_1p08V_125C: -0.0511 ns,
           u_waveform.result_time[1] to u_waveform.bin_hit[0]; 1 of 13787
           endpoints misses
   SIGNOFF FAIL reconstructor (not signed off): 27 passed; failed:
     electrical; open: slack; not applicable: frozen, rebuilt, levels,
     faults, record
   figures: placed_cells=51189 cell_area_um2=837155 wire_length_um=3678121
     power_mw=112.94 ir_drop_mv=5.451 setup_slack_ns=-0.0511
     hold_slack_ns=0.0207 clock_skew_ns=0.4723 port_skew_ns=0.2613
     clock_slew_ps=111.4 router_violations=0 drc_violations=0

Every electrical item of the layout passed, the scan ports' buffers and
capacitance included. The verdict is FAIL only because ``signoff/pending``
of b919dfb still held the electrical row of release 1.2, which sign-off
fails when nothing misses under it. f242f10 removes that row and changes
nothing else; a second whole ``signoff run`` of the same layout from a
clone of f242f10 (``--out`` apart, ``-j 4``, started at 19:50) gives the
verdict that the row left out: SIGNOFF OPEN, 28 passed (electrical among them), open: slack, with the same 16 recorded figures as the first run; it ended at 20:28.

Worst slack of each mode and corner (setup, hold, in ns), from the run's
figures:

.. list-table::
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
   * - func
     - -0.051, +0.106
     - +2.617, +0.081
     - +3.280, +0.024
   * - shift
     - +7.166, +0.106
     - +8.031, +0.081
     - +8.538, +0.024
   * - capture
     - -0.051, +0.106
     - +2.617, +0.081
     - +3.280, +0.021
   * - mbist
     - -0.051, +0.106
     - +2.617, +0.081
     - +3.280, +0.024

Power 112.94 mW at the typical corner over the workload's steady window
(macros 64.73, clock 25.14, sequential 19.49, combinational 3.58 mW).

Own layout checks
-----------------

The tap check, the floorplan check (eight chains of 722 to 723 flops,
18 scan pins on the south edge), the drop map (VDD 5.45 mV, VSS 5.17 mV),
the scan shift on the final database (2,202 shift cycles), the turnaround
probe (6 cycles) and the four-state check on the RTL and on the final
netlist passed. The clock report failed on the slow corner's skew, 0.613 ns
(earliest ``event_b_low.u_macro/A_CLK`` at 1.872 ns, latest 2.484 ns at
``u_lane_2.grid_addr[1]``), with insertion 2.484 ns slow and 1.071 ns fast
and 0.227 ns of skew fast. So ``make signoff`` ended with an error.

Read on release 1.2's database with sign-off's extraction (OpenSTA, every
register clock pin): the latest sinks are the 56 registers of one group in
the channel CH2W (``grid_2`` and ``grid_3`` output registers, lanes 2 and 3
address registers), behind five balancing buffers that
``flow/clock_finish.tcl`` puts ahead of the group at the tree stage on the
placement's estimate; routed, that group ends about 0.27 ns after the
median register. Not changed in this run.

After the run, on the same database: ``make doc/layout.png`` drew the
layout picture, and ``make bist-netlist`` ran the March test through the
TAP on the final netlist with the slow corner's SDF from sign-off's
extraction (998 s): clean 0x4000, ``grid_5`` fault 0x4020, ``event_b_high``
fault 0x6000, each as expected (BIST PASS). The power split by the
project's script, the activity file, the hand-off views and the
integration tables were not made in that session; they follow.

Hand-off on the release 1.3 layout
----------------------------------

In a later session, in the same clone and build folder (the release run's
database, netlist and sign-off results, unchanged), ``make activity``,
``make power-split``, ``make -j6 handoff`` and ``make integration-tables``
ran one after another from 21:09 to 22:16, on 7 cores beside other runs.
Each ended with status 0.

* Activity: the bench's ``workload`` run on the final netlist passed (BENCH
  PASS; build 999 s), and its steady window, 173,605 to 229,184 ns, was
  written as a SAIF file of 243,916 nets (19 MB,
  ``build/handoff/activity.saif``, not committed).
* Power split by ``scripts/power_split.tcl`` at the typical corner with
  that activity: macros 64.691 mW (14 instances, 57.1%), clock 25.673 mW
  (2,161, 22.7%), registers 19.262 mW (5,878, 17.0%), logic 3.717 mW
  (114,161, 3.3%); total 113.342 mW, 45.3% of the plan's 250 mW, and
  +0.36% from sign-off's 112.940 mW (tolerance 5%): POWER SPLIT PASS.
* Hand-off views: GDS, netlist, LEF abstract, Liberty models at the slow
  and fast corners (one corner a session), SPEF at three corners and the
  SDC of the four modes, written and each read back: the GDS by KLayout
  (2,624.64 x 1,640.52 um, 272 cells), the abstract with each model in
  OpenROAD (225 pins), and the netlist, SPEF and SDC of every mode at the
  slow and fast corners and of func at typical in OpenSTA (370 drivers
  without a load have no parasitics in every read). The read-backs' worst
  setup slack was -0.051 ns in func, capture and mbist at the slow corner,
  as sign-off's. The other read-backs differ from sign-off's figures by a
  few picoseconds (fast setup +3.294 against +3.280 ns, typical +2.622
  against +2.617 ns), and capture's hold at the fast corner read +0.008 ns
  against sign-off's +0.021 ns; the read-back times the views as a chip
  would read them, and is not a sign-off figure. ``handoff: PASS``.
* Integration tables: the pin table (19 groups) and the chain table (eight
  chains) came out equal to release 1.1's; the clock arrivals at the port
  registers (slow corner, core clock 1.902 to 2.416 ns at the port
  registers, mean 2.154 ns; fast 0.868 to 1.038 ns, mean 0.942 ns) and the
  tap currents (each rail's five taps carry 94.12 of 94.17 mA) changed by
  a few picoseconds and hundredths of a milliampere, and were committed.
