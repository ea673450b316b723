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
     - -2.240 ns, TNS -5.266; hold +0.009 ns
   * - pins over the slew and capacitance limits after the reroute
     - 123 and 12 (sign-off, slow)
     - 31 and 5 (flow's extraction), among them ``_70412_/Y`` at 4.22 ns (limit 2.51) and the event
       stores' ``A_DIN`` pins at up to 1.00 ns (limit 0.60)

The estimate made the repair work, but its figures did not hold on the
rerouted wires. The worst net of the result, from ``_70412_``
(``sg13g2_nand4_1``, at 1171, 355 um) to the long-wire buffer ``wire18164``
that the repair put at 1308, 144 um, is 349 um apart on the placement
estimate and 0.24 pF extracted, about 1.3 mm of wire: the route goes round
the south stack, which a Steiner tree does not see.

Fix (db99a82): the repair stage routes the block globally first and makes
the global router's estimate under the extraction, so that each changed net
is estimated from a route that goes round the macros. On the same routed
database (6 threads):

.. list-table::
   :header-rows: 1

   * - step
     - global-route estimate under the extraction
   * - design repair
     - 456 slew, 27 fanout, 1 capacitance violations; 322 buffers in 346
       nets, 150 resized
   * - setup repair (estimate)
     - -1.108 to +0.039 ns; 2 buffers, 9 resized, 8 pin swaps
   * - hold repair
     - 8 buffers, +0.050 ns
   * - slews over the limit on the estimate after repair
     - 4 (``cal_odd``'s ``A_BIST_DIN[11]`` to ``[14]``, 0.92 ns, limit 0.60)
   * - setup after the reroute (extracted)
     - -1.480 ns, TNS -4.002; hold +0.018 ns
   * - pins over the slew and capacitance limits after the reroute
     - 7 and 3 (flow's extraction), worst slew ``u_lane_2.grid_din[12]`` D pin 2.91 ns (limit 2.51)

On release 1.0's routed database the estimate still misses what the
reroute gives. The worst path after the reroute is again the collar
compare tree from ``u_collar_grid_0.expected_q``: its placement buffers of
size 1 (``place14696``, ``place14695``) and the repair's own fanout buffer
``fanout18307`` (``sg13g2_buf_1``) drive 0.24 to 0.27 pF each on the
rerouted wires, with slews of 1.5 to 1.7 ns and 1.5 to 1.6 ns of delay a
stage, a path that the repair read with slack. The repair stage routes
every net again after the repair, so the figures it repairs against hold
only as far as the new routes match the old and the estimate. A second
extraction and repair after the reroute is the next step that this record
names; it was not run.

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

A second round on release 1.1's database
----------------------------------------

After the release 1.1 run, its repair stage was run a second time on that
run's final routed database (fillers removed; scratch folder, 8 threads, the
repair stage of db99a82 unchanged), as a trial of the next step above. It is
not part of the flow or of any release.

.. list-table::
   :header-rows: 1

   * - step
     - second round on release 1.1
   * - setup before repair (flow's extraction, slow)
     - -0.491 ns, TNS -1.228 (sign-off read -0.49085 on the same layout)
   * - design repair
     - 103 slew and 21 fanout violations (40% margin); 50 buffers in 72
       nets, 53 resized
   * - setup and hold repair (estimate)
     - +0.043 ns setup (2 buffers, 3 resized), +0.051 ns hold (3 buffers);
       58 cells added, 56 resized, 338 more moved by legalisation
   * - after the reroute of every net (flow's extraction, slow)
     - setup -0.023 ns (TNS -0.023), hold +0.018 ns; 32 pins over the slew
       limit (20 of them cell pins, the rest antenna diodes on the same
       nets) and 7 over the capacitance limit, worst ``fanout18690``
       0.46 pF and 2.98 ns

The second round took setup to within 23 ps, but it made more electrical
misses than it cleared. The worst of them drive ``grid_din`` bits of the
lanes (``u_lane_4`` and ``u_lane_5`` bit 58, ``u_lane_6`` and ``u_lane_7``
bit 47, ``u_lane_0`` and ``u_lane_1`` bit 26) through the round's new fanout
buffers (``fanout18690``, ``fanout18693``, ``fanout18702``), whose wires the
reroute made 0.43 to 0.46 pF: the same kind of net as ``place13593`` in
release 1.1, a ``grid_din`` bit shared by the lanes of one grid column, whose
loads in release 1.1 stand in both of the column's channels. The placement
of the new buffers and their loads was not read in this trial. So the misses
follow the shared ``grid_din`` nets, whose route between a column's channels
the estimate does not fix, and a further round of the same stage would move
them rather than end them. A fix at the cause would give each channel its
own copy of those drivers before routing, so that no net has to cross
between a column's channels; it was not run.
