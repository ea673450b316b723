Runs
====

Every run is of the full design on the flow in ``flow/``, with 64 waveform
bins until the RTL went to 48 in the last two rows. Slack is the func mode
at the slow corner with ideal clocks, from ``flow/report_modes.tcl``, and
hold is the worst hold slack before any hold repair. Overflow is global
placement's weighted routing congestion, or the global router's total
overflow where it ran. Area is the standard-cell area in mm2, macros aside.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC count
     - area
     - record
   * - synthesis, 64 bins
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 0.654 (0.575 without ABC buffers)
     - `Outline from the measured cell area <outline-from-cell-area.rst>`_
   * - first outline
     - global placement (DPL-0036)
     - 
     - 
     - 
     - 1.20
     - 
     - 0.746
     - `Outline from the measured cell area <outline-from-cell-area.rst>`_
   * - recomputed outline
     - placement
     - 0.065
     - 0
     - -0.689
     - 1.19
     - 
     - 0.744
     - `Macro output registers at their pins <grid-read-registers.rst>`_
   * - output registers at the pins
     - placement
     - -0.554
     - -6.527
     - -0.668
     - 1.15
     - 
     - 0.749
     - `Macro output registers at their pins <grid-read-registers.rst>`_
   * - global route estimate
     - global route, two iterations
     - 
     - 
     - 
     - 26,367
     - 
     - 0.749
     - `Global routing estimate at placement <routing-estimate.rst>`_
   * - 48 bins, clean build to the landing checks
     - placement
     - -0.584
     - -0.584
     - -0.671
     - 1.17
     - 
     - 0.726 (0.641 at synthesis)
     - `Setup repair at placement <placement-setup-repair.rst>`_
   * - 48 bins, setup repair at placement
     - placement
     - -0.011
     - -0.011
     - -0.663
     - 1.17
     - 
     - 0.728
     - `Setup repair at placement <placement-setup-repair.rst>`_
   * - clock tree, trial variant, propagated clocks
     - clock tree, no repair
     - -0.180
     - -0.634
     - -3.236
     - 
     - 
     - 0.831
     - `Clock tree and global routing trial <clock-tree-and-routing-trial.rst>`_
   * - trial global route, clock rules kept
     - global route, stopped in its seventh round
     - 
     - 
     - 
     - 
     - 
     - 0.831
     - `Clock tree and global routing trial <clock-tree-and-routing-trial.rst>`_
   * - trial global route, Metal2 to Metal5, 5 iterations
     - global route, GRT-0116
     - 
     - 
     - 
     - 25,783
     - 
     - 0.831
     - `Clock tree and global routing trial <clock-tree-and-routing-trial.rst>`_
   * - trial global route, TopMetal1 added, 5 iterations
     - global route, GRT-0116
     - 
     - 
     - 
     - 7,082
     - 
     - 0.831
     - `Clock tree and global routing trial <clock-tree-and-routing-trial.rst>`_
   * - trial global route, TopMetal1 added, 30 iterations
     - global route, stopped after 20 iterations
     - 
     - 
     - 
     - 
     - 
     - 0.831
     - `Clock tree and global routing trial <clock-tree-and-routing-trial.rst>`_
   * - trial global route, TopMetal1 and half the Metal5 macro straps, 5 iterations
     - global route, GRT-0116
     - 
     - 
     - 
     - 3,263
     - 
     - 0.831
     - `Clock tree and global routing trial <clock-tree-and-routing-trial.rst>`_
   * - trial global route, TopMetal1 and half the Metal5 macro straps, 30 iterations
     - global route, GRT-0116
     - 
     - 
     - 
     - 466
     - 
     - 0.831
     - `Clock tree and global routing trial <clock-tree-and-routing-trial.rst>`_
   * - trial global route, as above with lower adjustments, 5 iterations
     - global route, GRT-0116
     - 
     - 
     - 
     - 584
     - 
     - 0.831
     - `Clock tree and global routing trial <clock-tree-and-routing-trial.rst>`_
   * - trial global route, as above with lower adjustments, 30 iterations
     - global route, stopped in its last iteration
     - 
     - 
     - 
     - 
     - 
     - 0.831
     - `Clock tree and global routing trial <clock-tree-and-routing-trial.rst>`_
   * - crossings variant a, thinner macro grid and lower adjustments
     - global route at placement, stopped after 10 iterations
     - 
     - 
     - 
     - 3,628 (report, 10 iterations)
     - 
     - 
     - `Wires across the macro rows <macro-row-crossings.rst>`_
   * - crossings variant b, cells thinned beside R1 to R3
     - global route at placement, 30 iterations
     - 
     - 
     - 
     - 1,983
     - 
     - 
     - `Wires across the macro rows <macro-row-crossings.rst>`_
   * - crossings variant c, 100 um column gaps
     - global route at placement, stopped after 10 iterations
     - 
     - 
     - 
     - 2,271 (report, 10 iterations)
     - 
     - 
     - `Wires across the macro rows <macro-row-crossings.rst>`_
   * - crossings variant d, cells thinned beside every macro row
     - global route at placement, 30 iterations
     - 
     - 
     - 
     - 1,438
     - 
     - 
     - `Wires across the macro rows <macro-row-crossings.rst>`_
   * - crossings variant d, CH3 straps halved
     - global route at placement, 30 iterations
     - 
     - 
     - 
     - 358
     - 
     - 
     - `Wires across the macro rows <macro-row-crossings.rst>`_
   * - base flow, own tree, first run
     - clock tree, DPL-0036 (tree buffers off the die)
     - 
     - 
     - 
     - 
     - 
     - 
     - `Own clock tree <own-clock-tree.rst>`_
   * - base flow, own tree, second run
     - global route, GRT-0116 in the incremental pass
     - 0.00 at the tree
     - 
     - 0.02 at the tree
     - 2,511
     - 
     - 
     - `Own clock tree <own-clock-tree.rst>`_
   * - crossings variant f, units in their regions
     - global route at placement, 30 iterations
     - 
     - 
     - 
     - 344
     - 
     - 
     - `Wires across the macro rows <macro-row-crossings.rst>`_
   * - base flow, regions, own tree
     - global route, 30 iterations; stopped in the antenna repair's incremental route after 35 minutes
     - -0.01 at the tree
     - 
     - 0.02 at the tree
     - 5,109
     - 
     - 0.832
     - `Wires across the macro rows <macro-row-crossings.rst>`_
   * - base flow, regions, own tree, bounded routing (the layout of the full sign-off run)
     - GDS
     - 
     - 
     - 
     - 4,268 (10 iterations)
     - 2,232 (router, after 5 iterations)
     - 0.832
     - `First full layout <first-full-layout.rst>`_
   * - columns floorplan, no regions
     - placement, global route of 10 iterations
     - 1.019
     - 0
     - -0.669
     - 1,716
     - 
     - 0.720
     - `Columns floorplan, placement and global route <columns-floorplan.rst>`_
   * - columns, units moved into their areas
     - placement, global route of 10 iterations
     - 0.078
     - 0
     - -0.676
     - 1,550
     - 
     - 0.720
     - `Columns floorplan, placement and global route <columns-floorplan.rst>`_
   * - columns, macro straps out of the pin bands, hit registers at the spine
     - placement, global route of 10 iterations
     - 0.210
     - 0
     - -0.669
     - 1,388
     - 
     - 0.720
     - `Columns floorplan, placement and global route <columns-floorplan.rst>`_
   * - columns, global router with TopMetal1 at no capacity
     - placement, global route of 10 iterations
     - 0.210
     - 0
     - -0.669
     - 211
     - 
     - 0.720
     - `Columns floorplan, placement and global route <columns-floorplan.rst>`_
   * - columns, channel straps of both nets
     - placement, global route of 10 iterations
     - -0.326
     - -0.326
     - -0.670
     - 17
     - 
     - 0.720
     - `Columns floorplan, placement and global route <columns-floorplan.rst>`_
   * - columns, own tree, spine logic in the stack channels
     - global route
     - -6.391 at global route
     - 
     - -0.109
     - 0
     - 
     - 
     - `Columns floorplan, placement and global route <columns-floorplan.rst>`_
   * - columns, stack channels cleared
     - global route
     - -0.749 at global route
     - -1.676
     - -0.272
     - 0
     - 
     - 
     - `Columns floorplan, placement and global route <columns-floorplan.rst>`_
   * - columns, repair at global route
     - global route, then detailed routing
     - -0.211 at global route
     - -0.381
     - 0.024
     - 0
     - 
     - 
     - `Columns floorplan, placement and global route <columns-floorplan.rst>`_
   * - columns, first grid, repair after routing with the extraction in the stage's own session
     - repair after routing, stopped in the reroute
     - -1.356 extracted, +0.010 after repair
     - -11.650 extracted
     - -0.112 extracted
     - 
     - 109,869 at 30% of the reroute's first iteration
     - 
     - `Columns floorplan, placement and global route <columns-floorplan.rst>`_
   * - columns, first grid, drop check of the routed database
     - routing (drop check only)
     - 
     - 
     - 
     - 0
     - 
     - 
     - `Drop of the columns power grid <columns-power-grid.rst>`_
   * - columns, first grid, extraction in its own process, changed nets rerouted
     - repair after routing, stopped after eight reroute iterations
     - +0.010 after repair
     - 
     - +0.050 after repair
     - 
     - 1,073 after eight iterations
     - 
     - `Columns floorplan, placement and global route <columns-floorplan.rst>`_
   * - columns, wide TopMetal1 straps, four-cut stacks, spread clock buffers
     - global route, detailed routing
     - -0.510 at global route, -2.492 extracted
     - -1.019 at global route, -15.082 extracted
     - -0.020 at global route, -0.139 extracted
     - 0
     - 1 short after routing and antenna repair
     - 
     - `Release run <release-run.rst>`_
   * - columns, wide grid, nominal RC, second clean release attempt (d440223)
     - repair stage's reroute, stopped after its second iteration
     - -0.510 at global route, -2.492 extracted, -0.366 after repair
     - -1.019 at global route
     - -0.020 at global route, +0.050 after repair
     - 0
     - 11,482 in the reroute when stopped
     - 
     - `Flow and sign-off on the routed wide grid <flow-signoff-correlation.rst>`_
   * - the same routing stage's database, fill and GDS without the repair stage, judged by sign-off (``--only``)
     - sign-off, eleven checks
     - -3.694 (sign-off, slow)
     - 
     - -0.136 (sign-off, slow)
     - 
     - 0 router; 169 DRC (TopVia1 overlaps), none after ``flow/pdn_vias.tcl``
     - 0.825
     - `Flow and sign-off on the routed wide grid <flow-signoff-correlation.rst>`_
   * - release 1.0: maximum RC in the flow, guides made again, reroute in its own process (853cf5d)
     - sign-off, whole: SIGNOFF OPEN (slack, electrical)
     - -0.439 at global route, -2.261 extracted, -1.122 at sign-off
     - -0.993 at global route, -3.266 at sign-off
     - +0.010 at sign-off (capture, fast)
     - 0
     - 0 router, DRC and LVS pass
     - 0.836
     - `Release run <release-run.rst>`_
   * - release 1.0's flow with slew and load margins in design repair (cc662dd), in the working build
     - global route
     - -0.09 after the tree, -0.410 at global route
     - -1.052 at global route
     - +0.012 at global route
     - 0
     - 
     - 
     - `Repair margins and estimates before and after routing <repair-margins-and-estimates.rst>`_
   * - a second repair at global route with 0.3 ns of margin (71d4140), in the working build
     - global route
     - +0.154 at global route
     - 0
     - +0.031 at global route
     - 0
     - 
     - 
     - `Repair margins and estimates before and after routing <repair-margins-and-estimates.rst>`_
   * - repair stage with the placement estimate under the extraction, on release 1.0's routed database
     - repair after routing, rerouted
     - -2.261 extracted, +0.027 after repair, -2.240 rerouted
     - -9.360 extracted, -5.266 rerouted
     - +0.009 rerouted
     - 
     - 0 router
     - 
     - `Repair margins and estimates before and after routing <repair-margins-and-estimates.rst>`_
   * - repair stage with the global router's estimate under the extraction, on release 1.0's routed database
     - repair after routing, rerouted
     - -2.261 extracted, +0.039 after repair, -1.480 rerouted
     - -9.360 extracted, -4.002 rerouted
     - +0.018 rerouted
     - 
     - 0 router
     - 
     - `Repair margins and estimates before and after routing <repair-margins-and-estimates.rst>`_
   * - release 1.1: margins, second repair at global route, global-route estimate in the repair stage (db99a82)
     - sign-off, whole: SIGNOFF OPEN (slack, electrical)
     - +0.154 at global route, -0.552 extracted, -0.491 at sign-off
     - -2.685 extracted, -1.228 at sign-off
     - +0.012 at sign-off (capture, fast)
     - 0
     - 0 router, DRC and LVS pass
     - 0.839
     - `Release 1.1 run <release-1.1.rst>`_
   * - a second round of the repair stage on release 1.1's database (trial, not in the flow)
     - repair after routing, rerouted
     - -0.491 extracted, +0.043 after repair, -0.023 rerouted
     - -1.228 extracted, -0.023 rerouted
     - +0.018 rerouted
     - 
     - 0 router; 20 cell pins over the slew limit, 7 over capacitance
     - 
     - `Repair margins and estimates before and after routing <repair-margins-and-estimates.rst>`_
   * - release 1.2: repair stage legalises and routes again only around the changed cells (1c217cc)
     - sign-off, whole: SIGNOFF OPEN (slack, electrical)
     - +0.154 at global route, -0.552 extracted, +0.033 after repair, -0.619 at sign-off
     - -2.685 extracted, -1.229 at sign-off
     - +0.004 at sign-off (capture, fast)
     - 0
     - 0 router, DRC and LVS pass
     - 0.838
     - `Release 1.2 run <release-1.2.rst>`_
   * - a second repair round on release 1.2's routed database (trial, not in the flow)
     - repair after routing, route stopped unconverged
     - -0.619 extracted, +0.024 after repair; route not finished (7 violations after 100 minutes)
     - -1.229 extracted
     - +0.052 after repair
     - 
     - 7 router, stopped
     - 
     - `Repair rounds after routing (trial) <repair-rounds.rst>`_
   * - release 1.3: repair stage in up to three rounds, port buffers on the scan ports (b919dfb)
     - sign-off, whole: SIGNOFF FAIL (stale pending row; electrical passes), OPEN from f242f10 (slack)
     - +0.262 at global route, -1.038 extracted; -0.197, -0.168, -0.051 after each round's route; -0.051 at sign-off
     - -0.527 and -0.290 on the flow constraints after rounds 1 and 2
     - +0.021 at sign-off (capture, fast)
     - 0
     - 0 router, DRC and LVS pass
     - 0.837
     - `Release 1.3 run <release-1.3.rst>`_
   * - a second repair round at a setup margin of 0.2 ns on release 1.3's first-round result (trial, not in the flow; 8999095)
     - repair after routing and its route
     - -0.197 extracted, +0.037 after repair (margin not reached), -0.216 routed
     - -0.527 extracted, -0.425 routed
     - +0.049 routed
     - 
     - 0 router, 0 antennas
     - 
     - `Setup margins in the repair stage <repair-margins.rst>`_
   * - the repair stage with a first-round setup margin of 0.3 ns and 0.2 ns after (78657da; stages before it as release 1.3)
     - repair after routing, stopped in round 2's route (48 violations at iteration 21)
     - -1.038 extracted; +0.190 after round 1's repair, -0.245 routed; +0.201 after round 2's repair, not routed
     - -0.428 after round 1's route
     - +0.023 after round 1's route
     - 
     - 0 router, 0 antennas after round 1
     - 
     - `Setup margins in the repair stage <repair-margins.rst>`_
   * - collar registers kept apart in synthesis and placed beside their macros (2d0250f)
     - placement
     - +0.166 (capture -0.133)
     - 0 (capture -0.154)
     - -0.676
     - 1.10
     - 
     - 0.742
     - `Collar registers kept apart <collar-registers.rst>`_
   * - clock gates cloned at the taps, macro leads set at the tree stage (3976a3d; stages before it as release 1.3)
     - global route
     - -0.011 after the second repair (``u_waveform.bin_hit[2]``); -0.29 at the tree stage
     - -0.011
     - +0.031
     - 0
     - 
     - 
     - `Clock gates cloned at the taps <clock-gate-clones.rst>`_
   * - closure run: collar registers apart, bin compare retimed, repair before routing (300 um repeaters, 0.35 ns setup margin), release 1.3's tree (c2c4e55)
     - repair after routing, stopped on RSZ-0074 in its first design repair
     - -0.17 at the tree stage, +0.202 at global route, -1.197 extracted (``bin_hit[3]``)
     - -2.641 extracted
     - -0.009 extracted
     - 0
     - 0 router, 0 antennas
     - 
     - `Closure run with the wire-length repair <closure-wire-length.rst>`_
   * - the same with the gate clones and macro leads from 0.05 ns (1b6e7c2, moved to e8c20a5 before the repair stage)
     - repair after routing, stopped in round 1's route
     - +0.20 at the tree stage, +0.328 at global route, -0.751 extracted (``bin_hit[5]``), +0.038 on round 1's estimate
     - -2.523 extracted
     - -0.042 extracted
     - 0
     - 0 router
     - 
     - `Closure run with the wire-length repair <closure-wire-length.rst>`_
   * - the compare box on the first closure run's floorplan (trial, to global route)
     - global route
     - +0.06 at the tree stage, +0.337 at global route (``bin_hit`` +1.101)
     - 0
     - +0.031
     - 0
     - 
     - 
     - `Closure run with the wire-length repair <closure-wire-length.rst>`_
   * - closure run with the compare box (884bb82)
     - sign-off, whole: SIGNOFF FAIL (clock slew at the gate clones; stale pending row for slack)
     - +0.06 at the tree stage, +0.337 at global route, +0.332 extracted, +0.304 at sign-off
     - 0
     - -0.019 extracted, +0.0499 at sign-off (fast)
     - 0
     - 0 router, DRC and LVS pass
     - 0.883
     - `Closure run with the compare box <closure-compare-box.rst>`_
   * - release 1.4: gate clones with leaf buffers, macro leads from 0.1 ns and checked after routing, port nets held in the repair stage (0307e99)
     - sign-off, whole: SIGNOFF PASS; own clock report (skew 0.640 ns) and floorplan check (utilization 60.0%) fail
     - +0.08 at the tree stage, +0.338 at global route, +0.223 extracted, +0.201 after one repair round, +0.190 at sign-off
     - 0
     - -0.023 extracted, +0.039 at sign-off (fast)
     - 0
     - 0 router, DRC and LVS pass
     - 0.889
     - `Release 1.4 run <release-1.4.rst>`_
   * - release 1.4 rebuilt to global route (291cd36), to measure its area by class and tree stage
     - global route
     - +0.08 at the tree stage, +0.338 at global route
     - 0
     - +0.035 at global route
     - 0
     - 
     - 0.880 at the tree stage, 0.886 at global route
     - `Skew budget and area by class of release 1.4 <skew-area-budget.rst>`_
   * - trials A to D: clock wire values, spare-slack nets held from the length repair, lane registers kept, lead trims (B from synthesis; A cut off at global route by the machine's end)
     - tree stage (A, C, D), global route (B)
     - +0.20 at the tree stage (A, B), +0.332 at global route (B)
     - 0
     - +0.032 at global route (B)
     - 0 (B)
     - 
     - 0.835 (A), 0.837 (B) at the tree stage
     - `Release 1.5 trials <release-1.5-trials.rst>`_
   * - trial E: heads, trims settled again, shared tie cells
     - global route
     - +0.20 at the tree stage, +0.344 at global route
     - 0
     - +0.031 at global route
     - 0
     - 
     - 0.797 at the tree stage, 0.806 at global route
     - `Release 1.5 trials <release-1.5-trials.rst>`_
   * - release 1.5 (6f645ba)
     - sign-off, whole: SIGNOFF PASS; every own layout check passes (skew 0.458 ns, utilization 54.8%)
     - +0.20 at the tree stage, +0.344 at global route, +0.227 extracted, +0.235 after one repair round, +0.471 at sign-off (capture; func +0.643)
     - 0
     - -0.005 extracted, +0.024 at sign-off (fast)
     - 0
     - 0 router, DRC and LVS pass
     - 0.812
     - `Release 1.5 run <release-1.5.rst>`_
   * - macro lead check below the heads, on a copy of release 1.5's routed database with ``event_a_low`` made late
     - the repair stage's lead step alone
     - 
     - 
     - 
     - 
     - 
     - 
     - `Macro lead check below the heads <macro-lead-check.rst>`_
   * - drop at the clock cells of release 1.5
     - release 1.5's drop maps read at every clock cell
     - 
     - 
     - 
     - 
     - 
     - 
     - `Drop at the clock heads and clusters of release 1.5 <clock-drop-release-1.5.rst>`_
   * - release 1.6 trial (053d7da): spares, IDCODE cells, heads off their drivers; global route 1
     - global route, stopped by DRT-9419 in its hold pass
     - +0.18 at the tree stage
     - 0
     - +0.03 at the tree stage
     - 
     - 
     - 0.816 at the tree stage
     - `Release 1.6 trials <release-1.6-trials.rst>`_
   * - release 1.6 trial, global route 2 (no hold pass)
     - global route, stopped by ODB-0373 in its antenna repair
     - +0.331 after its repair
     - 
     - 
     - 
     - 
     - 
     - `Release 1.6 trials <release-1.6-trials.rst>`_
   * - release 1.6 trial, global route 3 (tie nets unmarked)
     - global route
     - +0.314
     - 0
     - -0.045 (no hold repair at this stage)
     - 0
     - 
     - 
     - `Release 1.6 trials <release-1.6-trials.rst>`_
   * - release 1.6 (2894b5a)
     - sign-off, whole: SIGNOFF PASS; every own layout check passes (skew 0.517 ns, utilization 56.1% with the spares)
     - +0.18 at the tree stage, +0.314 at global route, +0.288 extracted, +0.286 and +0.284 after two repair rounds, +0.663 at sign-off
     - 0
     - -0.045 at global route (no hold repair there), -0.042 extracted, -0.003 and +0.032 after the rounds, +0.042 at sign-off (fast)
     - 0
     - 0 router, DRC and LVS pass
     - 0.831
     - `Release 1.6 run <release-1.6.rst>`_
   * - release 1.7 start (e81790a)
     - tree stage, then stopped in global route: ``rst_n`` through the reset tree at -0.13 ns against the flow's maximum delay
     - -0.11 at the tree stage
     - 
     - +0.03 at the tree stage
     - 
     - 
     - 
     - `Release 1.7 run <release-1.7.rst>`_
   * - release 1.7, first layout (flow cfb799c, sign-off e2dddbc)
     - sign-off, whole: SIGNOFF FAIL, ``electrical`` alone (``event_a_high`` ``A_ADDR[5]`` slew 0.607 ns against 0.5952 ns)
     - +0.40 at the tree stage, +0.341 at global route, +0.026 extracted, +0.403 after three repair rounds, +0.382 at sign-off (capture)
     - 0
     - -0.006 at global route, -0.035 extracted, +0.016 after the rounds, +0.035 at sign-off (fast)
     - 0
     - 0 router, DRC and LVS pass
     - 0.830
     - `Release 1.7 run <release-1.7.rst>`_
   * - release 1.7 (142cab5; repair and final stages on the first layout's routed database)
     - sign-off, whole: SIGNOFF PASS; every own layout check passes (skew 0.589 ns, utilization 56.1% with the spares)
     - +0.409, +0.388 and +0.388 after three repair rounds, +0.369 at sign-off (capture; func +0.452)
     - 0
     - -0.010, +0.018 and +0.029 after the rounds, +0.049 at sign-off (fast)
     - 0
     - 0 router, DRC and LVS pass
     - 0.830
     - `Release 1.7 run <release-1.7.rst>`_

Two floorplan stages were settled before these runs: `Macro placer and halo
blockages <macro-placer-blockages.rst>`_ and `Metal5 straps in the channels
<power-grid-channels.rst>`_.
