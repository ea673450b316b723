Release 1.4 run
===============

The release 1.4 run is ``make signoff SIGNOFF_RECORD=--record`` in a clone of
841f594 with an empty build folder, started at 11:05, the flow at 8 threads on
cores 0 to 7 and sign-off at ``-j 8``. The clone was moved forward three times,
each time before the stage that reads the changed file began: to dd5b546
(``flow/clock_finish.tcl``, macro leads from 0.1 ns) while placement ran, to
99ad00c (``flow/eco.tcl``, the check of the macro leads) while global route ran,
and to 0307e99 (``flow/eco.tcl``, the port nets held in the repairs) while
detailed routing ran. Every stage is therefore what a clean run of 0307e99
makes. Before sign-off began it was moved to 89eaf8c, which changes only
documents and removes the pending row for slack, and before its own checks
began to 80abfef, which points the four-state check of the final netlist at
sign-off's netlist export.

What the run has against release 1.3
------------------------------------

* Synthesis keeps the 14 collars' registers apart (``flow/synth_collars.tcl``),
  and placement keeps each collar beside its macro.
* The waveform forms the sum of flight time and event time a stage ahead of
  the bin compare (RTL at 821a07f), and placement keeps the compare in one box
  (``flow/waveform_compare.tcl``).
* The repair before routing puts a repeater on every net over 300 um but the
  198 port nets, sizes the result ports' buffers to ``sg13g2_buf_4``, keeps loads
  30% inside their limits and repairs setup to 0.35 ns at the tree stage and at
  global route (``flow/place_repair.tcl``).
* The tree stage clones each clock gate per cluster of registers, with a
  ``buf_8`` leaf behind each clone, and sets the macros' leads from 0.1 ns. The
  repair stage checks every lead on the routed extraction, holds the port nets,
  passes over nets without a whole global route, and judges fanout without the
  antenna diodes.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - notes
   * - tree, after its repair
     - +0.08
     - +0.03
     - 424 clones of 25 gates, 7 buffers ahead of early clones, 79 balancing buffers
   * - global route, after its second repair
     - +0.338
     - +0.035
     - 0 overflow (Metal2 50.1%, Metal3 53.5%, Metal4 24.4%, Metal5 16.9%)
   * - routed extraction, before the repair stage
     - +0.223
     - -0.023
     - detailed routing 67 minutes, to 0 violations
   * - repair round 1, routed
     - +0.201
     - +0.035
     - 164 cells added, 23 resized, 702 moved by legalisation, 1,440 nets changed; ``event_a_high``'s leaf hung one level up (it led its registers by -0.043 ns); 2 antenna rounds; verdict met

The repair stage took 24 minutes in one round (release 1.3: 3 h 12 min in
three). The flow's extraction of the routed database named 424 clock leaf nets
like their buffers, so its reader dropped their inner nodes (STA-1652, over
1,000 warnings) and the repair stage timed those nets without their wires;
``scripts/rename_nets.tcl`` parts the names in the final database, and
sign-off's own extraction reads it whole.

Sign-off
--------

.. code-block:: text

   PASS  lock, design, size, structure, equiv, placement, bench, antenna,
         crossings, coverage, grid, parasitics, electrical, corners, slack,
         power, gatesim, macros, routing, exceptions, constrained, clocks, sdc,
         rtl, ir, mutants, lvs, drc, goals
   SIGNOFF PASS reconstructor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slack of each mode and corner (setup, hold, in ns); TNS is 0 in every
one:

.. list-table::
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
   * - func, capture, mbist
     - +0.190, +0.125
     - +2.410, +0.072
     - +3.163, +0.039
   * - shift
     - +7.240, +0.125
     - +8.086, +0.072
     - +8.580, +0.039

The worst setup path is ``u_waveform.input_hits_odd[33]`` to
``u_waveform.bin_hit[5]``, the worst hold ``u_lane_6.grid_din[63]`` to
``grid_6.u_macro/A_DIN[63]``. Clock slew 45.1 ps at the typical corner, port
skew 0.223 ns at the slow one. Power 113.73 mW at the typical corner over the
workload's steady window (macros 64.73, clock 24.24, sequential 20.24,
combinational 4.52 mW). Drop VDD 5.47 mV and VSS 5.31 mV. 54,246 cells placed,
888,865 um2, wire 3,838 mm. Coverage 99.4% of lines and 96.2% of branches,
mutants 96.7% (control 100%) with release 1.3's one survivor.

Own checks
----------

.. code-block:: text

   clock_report: FAIL skew 0.640 ns, earliest 1.618 ns at event_a_low.u_macro/A_CLK (limit under 0.6 ns)
   clock_report: ok   insertion delay 2.258 ns at u_waveform.input_hits_even[12]$_DFF_P_/CLK (limit under 3.0 ns)
   clock_report: ok   skew 0.252 ns, earliest 0.734 ns at event_a_low.u_macro/A_CLK (limit under 0.6 ns)
   clock_report: ok   insertion delay 0.987 ns at event_a_high.dout_q[58]$_DFF_P_/CLK (limit under 3.0 ns)
   check_floorplan: FAIL utilization 60.0% (888865 um2 of cells in 1481189 um2 free), target 56%
   check_floorplan: ok   244 buffers on the hit and result chains, none over a grid column

Every macro was clocked ahead of its output registers at both corners. The
earliest pin is ``event_a_low``'s clock, whose lead the tree stage set at
0.178 ns, one buffer level above the 0.1 ns minimum; the latest registers
stand at 2.258 ns. The tap check, the drop maps, the scan shift (eight chains
of 754 to 755 flops), the turnaround probe (6 cycles) and the four-state
checks on the RTL and on sign-off's netlist passed. The four-state check of
the final netlist first pointed at the flow's ``6_final.v``, which holds the
clock leaf nets under their buffers' names; the clone was moved to 80abfef
before the own checks began.

After the run, on the same database
-----------------------------------

``make bist-netlist`` on sign-off's netlist with the slow corner's SDF from
sign-off's extraction passed all three cases in 762 s: clean 0x4000, a stuck
bit in ``grid_5`` 0x4020 and one in ``event_b_high`` 0x6000. The first try on
the flow's ``6_final.v`` stopped in Icarus on ``u_centroid__sum_clk_leaf_13``,
declared as a net and as a cell, and so did the first activity build in
Verilator.

Then, in the same clone and build folder, with sign-off's netlist export
(``ACTIVITY_NETLIST`` set to it before 80abfef made it the default), 13:15 to
14:10:

* ``make activity``: the workload on the final netlist, 926 s to build and
  about 50 minutes to run, traced from 173,605 to 229,184 ns into a SAIF of
  20 MB (not committed).
* ``make power-split`` (typical corner, virus window): macros 64.691, clock
  24.810, registers 20.038, logic 4.659 mW, 114.198 mW in all, 45.7% of the
  plan's 250 mW and +0.41% from sign-off's 113.730 mW (tolerance 5%).
* ``make -j3 handoff-read`` and then ``make -j6 handoff``: GDS, LEF abstracts
  at the slow and fast corners (2,624.64 x 1,640.52 um, 225 pins), Liberty
  views, netlist, SPEF at three corners and SDC of four modes, each read back.
  The read-back timing equals sign-off's: +0.190 ns setup and +0.125 ns hold
  at the slow corner, +3.160 and +0.039 ns at the fast one. ``handoff: PASS``.
* ``make integration-tables``: the pin table (19 groups), the chain table
  (eight chains of 754 to 755 flops), the clock arrivals at the port registers
  and the taps. Each rail's five taps carry 94.78 of 95.00 mA; the centre taps
  36.24 mA (VDD) and 36.57 mA (VSS), the outer ones 13.76 to 15.31 mA.
* ``make doc/layout.png`` drew the final database with its wires, and
  ``make ir-map`` in the run drew ``doc/ir_after.png`` and
  ``doc/ir_after_own_scale.png``.

Each ended with status 0.
