Repair margins and estimates before and after routing
=====================================================

Release 1.0 missed setup by 1.122 ns and the slew and capacitance limits at
its slow corner, and it started detailed routing at -0.439 ns, outside the
0.1 ns start criterion. This record gives the three causes read from that
run's logs and databases, the fix of each, and the runs that judged them.
Every run here has 8 threads for the flow unless it says otherwise.

Cause 1: the repair after routing had no estimate for the nets it makes
-----------------------------------------------------------------------

The repair stage (``flow/eco.tcl``) read the extraction of the routed
wires and then repaired. Its log in the release run shows ``EST-0027 no
estimated parasitics. Using wire load models.`` before each repair
command, and ``RSZ-0075 makeBufferedNet failed`` on every driver that
setup repair tried to rebuffer. The resizer builds a buffered net only from
a placement or global-route estimate, and it re-estimates each net it
changes from the same source; with none, its new buffers were sized on pin
loads alone and it could only resize gates. Its estimate after repair was
-0.481 ns, and the rerouted layout read -1.122 ns.

Fix (cc662dd): the placement estimate is made first and the extraction
read over it, so every routed net is timed on its extracted wires, and
each net that the repair splits, adds or moves is estimated again from its
Steiner tree at the corner's own wire values.

Judged on the release's own routed database (``5_2_route.odb`` of the
release run, copied to a scratch folder, 6 threads):

.. list-table::
   :header-rows: 1

   * - step
     - release 1.0 (no estimate source)
     - with the placement estimate under the extraction
   * - setup before repair (slow, extracted)
     - -2.261 ns, TNS -9.360
     - -2.261 ns, TNS -9.360
   * - design repair
     - 334 buffers in 345 nets, 169 resized
     - 337 buffers in 345 nets, 157 resized
   * - setup repair, start and end (estimate)
     - -1.685 to -0.481 ns; 41 resized, 31 pin swaps, no buffer
       (``RSZ-0075`` on every driver)
     - -1.049 to +0.027 ns; 3 buffers, 12 resized, 8 pin swaps, 1 buffer
       removed; no ``RSZ-0075``, no ``EST-0027``
   * - hold repair
     - 37 buffers, +0.050 ns
     - 28 buffers, +0.050 ns
   * - setup after the reroute (extracted)
     - -1.122 ns (sign-off -1.1224)
     - see below

Cause 2: long nets were timed light before routing
--------------------------------------------------

The worst path of release 1.0 runs through event_a_high's collar compare
tree. Its net from ``_69853_`` (``sg13g2_o21ai_1``) to ``_69854_`` spans
585 um; on the placement estimate it is 0.117 pF, with a slew of 1.75 ns
and a delay of 0.9 ns, and extracted after routing it is 0.166 pF at the
slow corner, with a slew of 2.50 ns (limit 2.51) and a delay of 2.0 ns.
Design repair before routing only acts on nets over their limits, and such
a net sat just inside them until it was routed. Before the repair stage,
476 nets broke 60% of the slew limit on the routed wires.

Fix (cc662dd): ``SLEW_MARGIN = 40`` and ``CAP_MARGIN = 20`` in
``flow/config.mk``, read by design repair at placement and global route.
Placement's design repair then found 426 slew, 36 fanout and 5 capacitance
violations and inserted 1,582 buffers in 424 nets (release 1.0: 119, 36 and
10; 1,216 buffers in 161 nets). The tree stage then read -0.09 ns setup
(release 1.0: -0.22 ns), and the global-route stage, after its own repair,
-0.410 ns (release 1.0: -0.439 ns), both in the trial of cc662dd in the
working build.

Cause 3: the global-route stage's repair is undone by its own legalisation
--------------------------------------------------------------------------

In that trial the global-route stage's setup repair ended at +0.043 ns on
its own estimate (19 resized, 7 buffers), and the legalisation of its
buffers and the incremental route of the moved nets took the slow corner
back to -0.410 ns at ``u_waveform.bin_hit[0]``. The path (26 stages from
``u_waveform.result_time[1]``) reads +1.013 ns on the placement estimate of
the same database: its weak gates drive nets that the global router routes
longer than their Steiner trees, such as ``_42207_`` (``sg13g2_nand2_1``,
four loads, 0.126 pF).

Fix (71d4140): a second setup and hold repair in the stage's closing hook
(``flow/route_report.tcl``), on the rerouted estimate, with 0.3 ns of margin
for the drift of the first round, then legalisation and the incremental
route again. Trial of 71d4140 in the working build, from the global-route
stage:

.. code-block:: text

   route report: global route after the stage's repair
   worst slack max -0.410
   worst slack min 0.012
   tns max -1.052
   ... second repair: 54 endpoints, 15 buffers, 23 resized, 17 pin swaps,
       7 hold buffers; legalisation at most 94.5 um
   route report: global route after the second repair
   worst slack max 0.154
   worst slack min 0.031
   tns max 0.000

No overflow before or after (Metal2 45.1%, Metal3 49.1%, Metal4 23.5%,
Metal5 18.6% after the stage's own route). Detailed routing now starts
inside the start criterion. The release run of 71d4140 repeated these
figures to the picosecond (run record "Release run").
