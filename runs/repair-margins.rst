Setup margins in the repair stage
=================================

Release 1.3's repair stage met its own estimate in each of its three rounds
(+0.025, +0.025 and +0.027 ns at a setup margin of 0.02 ns) and read
-0.197, -0.168 and -0.051 ns once each round's changed nets were routed
(run record "Release 1.3 run"). This record is the fifth attempt at setup
after routing on the columns floorplan: a wider setup margin in the
repair, to cover what the route gives back. It holds the reading of the
cause on release 1.3's databases, a trial of one later round, and a run of
the whole repair stage. Neither margin closed setup, and both made the
routed result worse than release 1.3's at the same round, so the flow was
set back to release 1.3's margin (0.02 ns) after the runs; no release
figure comes from this record.

Where the estimate falls short
------------------------------

Four OpenROAD sessions of one thread each read release 1.3's databases
with the flow's constraints, all clocks propagated, and the extraction
that the repair stage made of each database (scaled to the slow and fast
corners as the stage does); a scratch script, not committed.

* The routing stage's result (``5_2_route.odb``), before any repair:
  ``u_waveform.bin_hit[5]`` read -0.305 ns, on a path from
  ``u_waveform.result_time[0]`` through 24 gates. Its last gate,
  ``_64368_`` (nor4_2), drives 0.096 pF to the register (1.30 ns slew,
  1.145 ns of delay, and 0.611 ns of setup time at that slew). Endpoints
  below 0, 0.1, 0.2, 0.3 and 0.4 ns: 4, 6, 13, 15 and 28.
* The same database with the first round's own steps repeated (global
  route, the global router's estimate, the extraction read over it, design
  repair, then setup repair at 0.02 ns): design repair left that path as
  it was, and setup repair resized ``_64362_`` from nor3_1 to nor3_2. The
  path then read +0.043 ns. The three nets at that gate read 0.014, 0.013
  and 0.014 pF.
* The first round's routed result (``5_3_eco_routed.odb``): the same path
  read -0.197 ns, with the same nor3_2, and those three nets routed at
  0.022, 0.022 and 0.017 pF. The three gates took 1.038 ns against 0.759
  ns on the estimate.

So a net that the repair changes is estimated from the global router well
below its detailed route among the kept wires (here 40% low), and the
repair's gain on a path is overstated by about the delay of those nets:
0.24 ns on this one.

Trial: a second round at a margin of 0.2 ns
-------------------------------------------

Commit 8999095 sets a later round's setup margin to 0.2 ns. The trial ran
that round alone on release 1.3's first-round result
(``5_3_eco_routed.odb``, copied with the stage's constraints into a build
folder of its own) through ORFS's ``make run`` with
``RUN_SCRIPT=flow/eco_again.tcl``, ``ECO_ROUND=2``, at 6 threads on 6
cores, from 21:24 to 00:35.

.. code-block:: text

   before repair            setup -0.197  hold +0.031  TNS -0.527
   design repair            55 slew, 5 fanout violations; 13 resized,
                            42 buffers in 47 nets
   setup repair (resize, swap pins), margin 0.2 ns:
                            12 endpoints under the margin; 10 resized,
                            9 pins swapped; -0.197 -> +0.037 (RSZ-0062,
                            could not reach the margin)
   hold repair              4 endpoints, +0.031 -> +0.053
   changes                  44 cells added, 23 resized; 349 more cells
                            moved by legalisation; 416 cells changed or
                            moved, 886 nets changed
   route                    4 antenna rounds, 0 violations, 0 antennas
   routed                   setup -0.216  hold +0.049  TNS -0.425

Release 1.3's second round, at 0.02 ns, on the same database: +0.025 ns on
its estimate, 297 cells changed or moved, 645 nets changed, -0.168 ns
routed. A round that may only resize could take the estimate 0.012 ns
further, and the larger change cost more on the route than it gained.

Run: the first round at a margin of 0.3 ns
------------------------------------------

Commit 78657da sets the first round's setup margin to 0.3 ns, above the
0.24 ns that its estimate of the ``bin_hit[5]`` path was short by. The run
was ``make signoff SIGNOFF_RECORD=--record`` in a clean clone of 8999095
with an empty build folder, at 8 threads on 8 cores, from 21:09. The
stages up to detailed routing ran as in the release 1.3 run (global route
at 21:22, detailed route done at 21:57), and the first repair round made
exactly release 1.3's changes (767 cells changed or moved, 1,527 nets
changed): the flow repeats at a fixed thread count. At 22:10, in that
round's route, the run was stopped; the clone was moved forward to
78657da, whose only change against 8999095 is ``flow/eco.tcl``, the
repair stage's outputs were removed, the stage records of the stages done
were written as the flow writes them at the end of a run, and ``make
signoff SIGNOFF_RECORD=--record`` was started again at 22:12, from the
repair stage.

.. code-block:: text

   round 1, margin 0.3 ns
   before repair            setup -1.038  hold -0.050  TNS -2.066
   design repair            185 slew, 21 fanout violations; 114 resized,
                            72 buffers in 93 nets (as release 1.3)
   setup repair             18 endpoints under the margin; 11 resized,
                            2 buffers, 9 pins swapped; -> +0.190
                            (RSZ-0062)
   hold repair              23 endpoints, -> +0.052
   changes                  93 cells added, 124 resized; 717 more cells
                            moved by legalisation; 934 cells changed or
                            moved, 1,835 nets changed
   route                    22:26 to 00:17, 3 antenna rounds,
                            0 violations, 0 antennas
   routed                   setup -0.245  hold +0.023  TNS -0.428;
                            event_a_low.dout_q[19] output at 0.34 pF
                            (limit 0.30)

   round 2, margin 0.2 ns
   before repair            setup -0.245 (u_collar_event_a_low.fail)
   setup repair             3 endpoints under the margin; 4 resized,
                            6 pins swapped; -> +0.201
   hold repair              6 endpoints, 1 buffer, -> +0.050
   changes                  45 cells added, 19 resized; 307 more cells
                            moved by legalisation; 371 cells changed or
                            moved, 802 nets changed
   route                    from 00:19; at 02:00 still in its first
                            pass, iteration 21, 48 violations (7,731 after
                            iteration 0, 101 after iteration 14), with the
                            antenna rounds still to come

Release 1.3's first round, at 0.02 ns: 767 cells changed or moved, 1,527
nets changed, -0.197 ns routed. The run was stopped at 02:00, in the second
round's route, since it could not have reached sign-off before the session's
end; the second round's routed figure and a sign-off verdict were not
reached.

What the runs show
------------------

A wider margin makes each round change more cells and nets (1,835 nets
against 1,527 in the first round, 886 against 645 in the second), and
legalisation moves more of their neighbours (717 against 559, 349 against
236). Their new routes among the kept wires give back more than the margin
gained: 0.435 ns in the first round against 0.222, and 0.253 ns in the
second against 0.193. In these two readings the give-back grew with the
size of the change, so the margins tried did not close setup, and a wider
one would change more again. The cause is the estimate of changed nets,
and the number of nets that a round disturbs. Fixes at that cause, not run:

* repair the known paths before routing, so that the routed layout needs
  fewer changes: the first round's worst paths were the collar compare of
  ``event_a_low`` (-0.947 ns after design repair) and the
  waveform's ``bin_hit`` registers, whose last gate drives a 0.1 pF wire;
* keep the cells around a change from moving (legalisation moved about 3 to 7
  neighbours for each changed cell), so that fewer kept wires are routed
  again;
* scale the repair's estimate of a changed net to what the detailed
  router gave the nets of the round before.
