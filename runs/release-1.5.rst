Release 1.5 run
===============

The release 1.5 run is ``make signoff SIGNOFF_RECORD=--record`` in a clone of
6f645ba with an empty build folder, started at 19:38 and ended at 23:24, the flow
at 8 threads and sign-off at ``-j 8``. The clone was not moved while it ran. The
first minutes ran on cores 8 to 14 while trial E finished its global route on
cores 0 to 7, and the run was then pinned to cores 0 to 7. From 22:13 the
activity and BIST netlist runs shared the machine with sign-off.

What the run has against release 1.4
------------------------------------

* Clock wires are estimated at the layer mix on which release 1.4's clock
  routed (``flow/layer_rc.tcl``).
* Each macro hangs on the tree through a ``buf_16`` head beside its driver, and
  its lead is trimmed by the leaf's size and one small buffer ahead of it. The
  clone leaves are ``buf_4``, named apart from their nets
  (``flow/clock_finish.tcl``).
* The length limit leaves out nets whose driver keeps 2.5 ns of setup slack
  (``flow/place_repair.tcl``), and tied pins share tie cells
  (``flow/tie_share.tcl``).
* Synthesis keeps each lane's pass flags and y and z bits of ``point`` apart
  (``flow/synth_collars.tcl``).
* The bench adds ``gridwrite_passes`` and a longer ``realign_reset``.

Its tree stage and global route gave trial E's figures exactly.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - notes
   * - tree, after its repair
     - +0.20
     - +0.02
     - 427 clones of 25 gates, 22 buffers ahead of early clones, 84 balancing
       buffers; macro leads 0.103 to 0.169 ns on the flow's estimate
   * - global route, after its repair
     - +0.344
     - +0.031
     - 0 overflow (Metal2 44.6%, Metal3 52.1%, Metal4 24.0%, Metal5 18.6%)
   * - routed extraction, before the repair stage
     - +0.227
     - -0.005
     - detailed routing 62 minutes, to 0 violations
   * - repair round 1, routed
     - +0.235
     - +0.033
     - 966 cells changed or moved (601 by legalisation), 1,777 nets changed;
       no macro leaf moved; 4 antenna rounds; verdict met

The repair stage took 54 minutes in one round. Its extraction read every clock
net whole (no STA-1652), ``scripts/rename_nets.tcl`` renamed no net, and the
flow's ``6_final.v`` compiles in Icarus (``-DFUNCTIONAL``) and lints in Verilator
with the kit's cell models.

Sign-off
--------

.. code-block:: text

   PASS  lock, design, size, structure, antenna, equiv, crossings, placement,
         grid, bench, parasitics, electrical, corners, slack, coverage,
         exceptions, clocks, constrained, power, macros, gatesim, sdc, routing,
         ir, rtl, mutants, lvs, drc
   SIGNOFF PASS reconstructor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slack of each mode and corner (setup, hold, in ns), from sign-off's
timing tables; TNS is 0 in every one:

.. list-table::
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
   * - func, mbist
     - +0.643, +0.109
     - +2.551, +0.057
     - +3.233, +0.024
   * - capture
     - +0.471, +0.109
     - +2.416, +0.057
     - +3.233, +0.024
   * - shift
     - +6.943, +0.109
     - +7.911, +0.057
     - +8.474, +0.024

The worst setup path is the recovery check of ``rst_n`` at
``u_tap.u_core_reset_sync.stage_2`` in ``capture``, and in ``func``
``u_lane_7.input_odd`` to ``u_lane_7.residual_odd[7]``. The worst hold is
``hit_data[41]`` to ``u_hit_port.bus_data[41]`` at the fast corner. Power
112.03 mW at the typical corner over the workload's steady window. Drop VDD
5.25 mV and VSS 5.20 mV. 812,231 um2 of cells, wire 3,806 mm, 44,931 cells
synthesized. Coverage 99.4% of lines and 96.2% of branches. Mutants 93.3% (28 of
30, control 100%), with two survivors: a clock gate's test enable stuck at 1, and
``rtl/waveform.v:263: u_waveform.tail is never reset``, whose proof stayed
undecided on the loaded machine (release 1.4's run had proved it equivalent and
drawn another). No port shows that mutant (README, known weaknesses).

Own checks
----------

.. code-block:: text

   clock_report: ok   insertion delay 2.224 ns at u_hit_port.bus_data[60]$_DFF_P_/CLK (limit under 3.0 ns)
   clock_report: ok   skew 0.458 ns, earliest 1.765 ns at grid_7.u_macro/A_BIST_CLK (limit under 0.6 ns)
   clock_report: ok   insertion delay 0.973 ns at u_collar_event_b_high.macro_addr[1]$_DFF_PN0_/CLK (limit under 3.0 ns)
   clock_report: ok   skew 0.197 ns, earliest 0.776 ns at cal_odd.u_macro/A_CLK (limit under 0.6 ns)
   check_floorplan: ok   utilization 54.8% (812231 um2 of cells in 1481189 um2 free), target 56%
   TURNAROUND PASS: 6 cycles
   SCAN PASS (8 chains of 759 to 760 flops, 6,077 in all)
   XPROP PASS (RTL and sign-off's netlist)

Every macro was clocked ahead of its output registers at both corners, by
0.049 to 0.192 ns at the slow corner and 0.024 to 0.074 ns at the fast one
(``event_a_low`` the least at both). The tap check and the drop maps passed.

Skew budget
-----------

``make skew-budget`` on the run's tree-stage database (flow's estimate) and
final database (sign-off's SPEF). The per-tap tables, with each tap's registers,
macros and balancing buffers and each macro's lead at both stages, are in
``release-1.5-skew-slow.txt`` and ``release-1.5-skew-fast.txt`` beside this
record:

.. list-table::
   :header-rows: 1

   * - part of the window
     - slow (ns)
     - fast (ns)
   * - window, tree stage
     - 0.387 (1.757 to 2.144)
     - 0.174
   * - window, routed
     - 0.458 (1.766 to 2.224)
     - 0.197 (0.776 to 0.973)
   * - registers alone, routed
     - 0.330
     - 0.141
   * - tap-to-tap offsets of the ungated registers' medians
     - 0.220
     - 0.127
   * - largest spread inside one tap
     - 0.199
     - 0.092
   * - clone and leaf chains against their tap
     - +0.003 to +0.138
     - -0.000 to +0.061
   * - waveform registers
     - 1.930 to 2.198
     - 0.838 to 0.940
   * - routed against the tree stage, 1st to 99th percentile
     - -0.039 to +0.079 (median +0.031)
     - -0.050 to +0.018 (median -0.010)
   * - earliest macro ahead of the earliest register
     - 0.128 (``grid_7``)
     - 0.055 (``cal_odd``)

Against release 1.4 (0.640 ns slow), the estimate error fell from -0.37 to
-0.09 ns to within -0.04 to +0.08 ns, the tap-to-tap offsets from 0.376 to
0.220 ns, and the earliest macro's lead from 0.213 to 0.128 ns. The grid macros
now set the earliest pins: their leads grew from 0.133 to 0.170 ns at the tree
stage to 0.160 to 0.192 ns routed. The largest remaining parts are the
tap-to-tap offsets and the spread inside one tap (SPINE and CH taps with gate
clones).

Area
----

``make area-table`` on the run's saved stages, standard cells without fill:
47.5% after synthesis and scan replacement (703,263 um2), 48.3% after the repair
before the tree, 53.8% after the tree and hold repair, 54.4% after global
route's repair and 54.8% in the final layout (812,231 um2; release 1.4 60.0%).
The length-limit repeaters are 25,251 um2 (release 1.4: 65,309) and the tie
cells 8,687 um2 (45,592). The README gives the table by class.

After the run, on the same database
-----------------------------------

* ``make bist-netlist`` on sign-off's netlist with the slow corner's SDF passed
  all three cases in 1,624 s: clean 0x4000, a stuck bit in ``grid_5`` 0x4020 and
  one in ``event_b_high`` 0x6000.
* ``make -j3 handoff-read``: GDS (268 cells), LEF abstracts at the slow and fast
  corners (2,624.64 x 1,640.52 um, 225 pins), Liberty views, netlist, SPEF at
  three corners and SDC of four modes, each read back. The read-back timing is
  +0.643 ns setup and +0.109 ns hold at the slow corner, as sign-off's ``func``.
* ``make activity``: the workload on sign-off's netlist, 2,105 s to build on a
  loaded machine and about an hour to run, traced from 173,605 to 229,184 ns
  into a SAIF of 19 MB (not committed).
* ``make power-split`` (typical corner, virus window): macros 64.691, clock
  23.446, registers 20.365, logic 3.999 mW, 112.500 mW in all, 45.0% of the
  plan's 250 mW and +0.42% from sign-off's 112.031 mW (tolerance 5%). Against
  release 1.4 the clock draws 1.36 mW less.
* ``make -j6 handoff``: ``handoff: PASS``, with the activity of the line above.
  At the fast corner the read-back timing is +3.233 ns setup and +0.023 ns hold,
  as sign-off's.
* ``make integration-tables``: the pin table, the chain table (eight chains of
  759 to 760 flops), the clock arrivals at the port registers and the taps. Each
  rail's five taps carry 93.3 (VDD) and 93.4 mA (VSS); the centre taps 35.2 and
  35.1 mA, the outer ones 13.8 to 15.3 mA.
* ``make doc/layout.png`` drew the final database with its wires, and the run's
  ``make ir-map`` drew ``doc/ir_after.png`` and ``doc/ir_after_own_scale.png``.
* ``make virus`` at 74446b5 (RTL as 6f645ba): VIRUS PASS, grid macros 0.81 to
  0.82 duty, calibration 1.0, event stores 0.52, waveform bins 5.79 of 6 hits
  per realignment beat.
