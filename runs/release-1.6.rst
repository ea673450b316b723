Release 1.6 run
===============

The release 1.6 run is ``make signoff SIGNOFF_RECORD=--record`` in a clone of
2894b5a with an empty build folder, started at 05:08 and ended at 09:51, the flow at 8 threads and
sign-off at ``-j 8``. The clone was not moved while it ran. Its first 30 minutes shared the
machine with a landing check, and its sign-off part with the activity, BIST
netlist and hand-off read-back runs named below. It took 4 h 43 min, of
which the repair stage took 88 minutes in two rounds and sign-off's DRC 67
minutes.

Two earlier starts of this run, at 1e16774 and at ae40836, were stopped in
their placement stages once the trial had shown that each would fail (the
antenna repair on a marked tie net, then the unconnected supplies of the
IDCODE cells; run record "Release 1.6 trials").

What the run has against release 1.5
------------------------------------

* 16 clusters of spares (884 cells, 11,721 um2), made after global placement
  and kept ``dont_touch`` (``flow/spares.tcl``).
* The IDCODE's version and manufacturer fields from 15 kept tie-cell pairs
  (``rtl/idcode_fields.v``, ``flow/keep_cells.tcl``, ``flow/idcode_place.tcl``).
  This is an RTL change after freeze, made for one reason: the review of the
  metal-only plan found that a revision mark needed new base layers (design
  review CR-34). The IDCODE read through the TAP is unchanged (0x1524_3001).
* Heads 20 um off their drivers and a wider spreading of clock buffers
  (``flow/clock_finish.tcl``).
* The lead check of the repair stage trims below the head
  (``flow/eco.tcl``).
* No hold repair at global route (``flow/route_hold.tcl``).

Its tree stage and global route gave the trial's figures exactly.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - notes
   * - tree, after its repair
     - +0.18
     - +0.03
     - 424 clones of 25 gates, 51 buffers ahead of early clones, 99 balancing
       buffers, 876 clock buffers spread; 58 spare registers on 50 leaf nets;
       macro leads 0.100 to 0.168 ns on the flow's estimate
   * - global route, after its repair
     - +0.314
     - -0.045
     - 0 overflow (Metal2 45.4%, Metal3 52.6%, Metal4 23.6%, Metal5 19.4%);
       no hold repair at this stage
   * - routed extraction, before the repair stage
     - +0.288
     - -0.042
     - detailed routing 70 minutes, to 0 violations, with two antenna rounds
   * - repair round 1, routed
     - +0.286
     - -0.003
     - 271 cells added (209 hold buffers), 53 resized, 930 changed or moved,
       1,622 nets changed; no macro lead under 0.03 ns; verdict missed (hold)
   * - repair round 2, routed
     - +0.284
     - +0.032
     - 54 cells added, 4 resized, 268 changed or moved, 443 nets changed;
       verdict met

The repair stage took 88 minutes in two rounds, against 54 in one round for
release 1.5, because the routed layout came to it with hold at -0.042 ns
instead of -0.005 ns. ``scripts/rename_nets.tcl`` renamed no net.

Sign-off
--------

.. code-block:: text

   PASS  lock, design, size, structure, equiv, crossings, placement, antenna,
         grid, bench, parasitics, electrical, corners, slack, power, macros,
         exceptions, clocks, constrained, gatesim, sdc, coverage, routing, rtl,
         ir, mutants, lvs, drc
   SIGNOFF PASS reconstructor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slack of each mode and corner (setup, hold, in ns), from sign-off's
timing tables; TNS is 0 in every one:

.. list-table::
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
   * - func, mbist, capture
     - +0.663, +0.107
     - +2.371, +0.065
     - +3.145, +0.042
   * - shift
     - +7.355, +0.107
     - +8.157, +0.065
     - +8.623, +0.042

The worst setup path is ``u_score_compare.score_7[0]`` to
``u_score_compare.cell_z[0]`` at the slow corner in ``func``, ``mbist`` and
``capture``; the capture mode's recovery of ``rst_n`` at the TAP's core reset
synchronizer has +0.692 ns. The worst hold is ``hit_data[79]`` to
``u_hit_port.bus_data[79]`` at the fast corner. Power 113.78 mW at the typical
corner over the workload's steady window (clock 24.34, macros 64.73 mW). Drop
VDD 5.42 mV at ``clock_split_38`` and VSS 5.39 mV, both in the south strip under
the STS_1 tap. 45,304 cells synthesized (36,025 without buffers and ties).
Coverage 99.4% of lines and 96.2% of branches. Mutants 93.3% (28 of 30, control
100%), with the two survivors of release 1.5: the clock gate's test enable
stuck at 1, which ``make clock-gates`` catches outside sign-off, and
``rtl/waveform.v:263: u_waveform.tail is never reset``, undecided on the
loaded machine. ``equiv``, ``rtl`` and ``structure`` passed with the 58 spare
registers, the spare gates and the IDCODE cells in the final netlist, with no
setting for them.

Own checks
----------

.. code-block:: text

   clock_report: ok   insertion delay 2.286 ns at u_hit_port.bus_data[95]$_DFF_P_/CLK (limit under 3.0 ns)
   clock_report: ok   skew 0.517 ns, earliest 1.769 ns at grid_5.u_macro/A_BIST_CLK (limit under 0.6 ns)
   clock_report: ok   insertion delay 0.976 ns at u_waveform.input_hits_even[14]$_DFF_P_/CLK (limit under 3.0 ns)
   clock_report: ok   skew 0.184 ns, earliest 0.792 ns at grid_5.u_macro/A_BIST_CLK (limit under 0.6 ns)
   check_floorplan: ok   utilization 56.1% (830652 um2 of cells in 1481189 um2 free), target 56%
   check_floorplan: 884 spare cells, 58 spare registers, registers held to dont_touch
   check_floorplan: 58 spare registers left off the chains, since their inputs are tied until a fix uses them
   check_floorplan: passed
   check_idcode: PASS
   clock_drop: 8 of 387 clusters are local hot spots

Every macro was clocked ahead of its output registers at both corners, by
0.065 to 0.205 ns at the slow corner and 0.030 to 0.081 ns at the fast one
(``cal_even`` the least at both). The repair stage found no macro under 0.03
ns, so its lead step changed nothing. The tap check and the drop maps passed.

Drop at the heads and clusters
------------------------------

``make clock-drop`` on this run's drop maps:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - heads more than 20% above their ring
     - 4 (``grid_0``, ``grid_1``, ``grid_4``, ``grid_5``; up to +27%)
     - none (at most +15.3%, ``grid_3``)
   * - drop at the heads
     - 1.75 to 5.07 mV
     - 1.86 to 5.21 mV
   * - clusters of clock cells within 10 um
     - 572, 1,413 cells
     - 387, 989 cells
   * - clusters more than 20% above their ring
     - 17, at most 3.13 mV (+43%)
     - 8, at most 2.30 mV (+30%)

The 8 left are the planned tap buffers with the tree builder's first buffer
or a balancing buffer at the outer ends of the CH1 and CH2 rows, which the
spreading leaves where the plan puts them, at 2.0 to 2.3 mV. The worst drop of
each rail is not at a cluster. It rose from 5.25 to 5.42 mV on VDD with the
power (113.78 against 112.03 mW) and stands at a split buffer in the south
strip, as in release 1.5.

Skew budget
-----------

``make skew-budget`` on the run's tree-stage database (flow's estimate) and
final database (sign-off's SPEF). The per-tap tables are in
``release-1.6-skew-slow.txt`` and ``release-1.6-skew-fast.txt`` beside this
record:

.. list-table::
   :header-rows: 1

   * - part of the window
     - slow (ns)
     - fast (ns)
   * - window, routed
     - 0.517 (1.770 to 2.287)
     - 0.183 (0.792 to 0.976)
   * - registers alone, routed
     - 0.390
     - 0.138
   * - tap-to-tap offsets of the ungated registers' medians
     - 0.216
     - 0.108
   * - largest spread inside one tap
     - 0.296
     - 0.125
   * - clone and leaf chains against their tap
     - +0.023 to +0.131
     - +0.004 to +0.053
   * - routed against the tree stage, 1st to 99th percentile
     - -0.024 to +0.061 (median +0.018)
     - -0.037 to +0.020 (median -0.012)
   * - earliest macro ahead of the earliest register
     - 0.127 (``grid_5``)
     - 0.045 (``grid_5``)

The window grew from release 1.5's 0.458 ns. The latest pins are the gated
registers of tap SPINE_0_2, which routed at 2.073 to 2.287 ns against 1.971 to
2.015 ns in release 1.5. The wider spreading moves each clone's leaf buffer 20
um from its clone, which lengthens those chains; the cause was not traced
further in this run.

Area
----

``make area-table`` on the run's saved stages, standard cells without fill:
47.7% after synthesis and scan replacement (705,963 um2), 49.2% after the
repair before the tree with the spares, 55.1% after the tree and hold repair,
55.6% after global route's repair and 56.1% in the final layout (830,652 um2;
818,931 um2 and 55.3% without the spares). The spares take 11,721 um2. 48,146
standard cells are placed, 884 of them spares.

After the run, on the same database
-----------------------------------

* ``make bist-netlist`` on sign-off's netlist with the slow corner's SDF passed
  all three cases in 1,811 s: clean 0x4000, a stuck bit in ``grid_5`` 0x4020
  and one in ``event_b_high`` 0x6000.
* ``make -j3 handoff-read``: GDS, LEF abstracts at the slow and fast corners,
  Liberty views, netlist, SPEF at three corners and SDC of four modes, each
  read back. The read-back timing is +0.663 ns setup and +0.107 ns hold at the
  slow corner, as sign-off's ``func``.
* ``make integration-tables``: the pin table, the spare table (884 cells in 16
  regions, the IDCODE's version 0x1 and manufacturer 0x000 from 30 tie cells),
  the chain table (eight chains of 759 to 760 flops), the clock
  arrivals at the port registers and the taps. Each rail's five taps carry
  94.8 mA; the centre taps 36.4 (VDD) and 36.6 mA (VSS), the outer ones 13.8 to
  15.3 mA.
* ``make doc/layout.png`` drew the final database with its wires, and the run's
  ``make ir-map`` drew ``doc/ir_after.png`` and ``doc/ir_after_own_scale.png``.
* ``make virus`` at ae40836 (RTL as 2894b5a): VIRUS PASS, grid macros 0.81 to
  0.82 duty, calibration 1.0, event stores 0.52, waveform bins 5.79 of 6 hits
  per realignment beat. The only RTL change since release 1.5 is the IDCODE's
  source, which the workload does not read.
* ``make activity`` on sign-off's netlist: built in 2,699 s on a loaded
  machine, the workload passed, and the traced run wrote a SAIF of 19 MB over
  173,605 to 229,184 ns (not committed).
* ``make power-split`` (typical corner, virus window): macros 64.691, clock
  24.910, registers 20.614, logic 4.063 mW, 114.278 mW in all, 45.7% of the
  plan's 250 mW and +0.44% from sign-off's 113.780 mW (tolerance 5%). The
  clock draws 1.46 mW more than in release 1.5, with 154 more clock cells and
  the 58 spare registers.
* ``make handoff``: ``handoff: PASS``, with the activity of the line above.
