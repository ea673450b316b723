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
