Release run
===========

The release run is ``make signoff SIGNOFF_RECORD=--record`` in a clean
checkout with an empty build folder, 8 threads for the flow and ``-j 8`` for
sign-off, on the 15-core machine of this project. ``SIGNOFF_RECORD`` makes
sign-off write the run's figures to ``runs/signoff.csv`` instead of
comparing them with the row floorplan's, since the columns layout moves every
one of them; the file written is committed with this record.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - start
     - commit
     - outcome
   * - 21:30
     - d440223, clean checkout
     - rebuilt the wide grid to the repair stage exactly as the earlier
       attempt; stopped in the repair stage's reroute (11,482 violations
       after its second iteration of 10 to 21 minutes each) once the
       trial on its routed database (run record "Flow and sign-off on
       the routed wide grid") had shown that the flow timed the slow
       corner with nominal wires
   * - 23:14
     - 5533b7d, clean checkout; fast-forwarded to 639eca9 before the
       repair stage and to de75d84 before the final report
     - the repair stage routed the repaired block to zero violations in
       13 minutes from the new guides and then stopped on an assertion in
       the global router during antenna repair (185 nets over the rule)
   * - 00:29
     - the same checkout, fast-forwarded to 6c1ca30 and resumed from the
       repair stage
     - completed the layout at 01:20; sign-off started at 01:20 with the
       pending list of 6c1ca30 and was stopped after 76 seconds, because
       the list had not yet been brought to the layout's misses
   * - 01:22
     - the same checkout and layout, at 853cf5d (pending list only)
     - the signed run, below

So the signed layout is not the output of one uninterrupted run of one
commit. Its synthesis, floorplan, placement, clock tree, global and
detailed routing ran from 5533b7d's scripts; none of the later commits
changes those stages' scripts or settings (639eca9, 6c1ca30: the repair
stage; de75d84: the final report's hook). The repair stage ran from
6c1ca30 and the final report and GDS from de75d84's hook, which 853cf5d
keeps. Sign-off ran at 853cf5d. A single clean run of 853cf5d has not been
made.

Flow figures
------------

Times are elapsed at 8 threads with other runs beside them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - result
   * - synthesis
     - 44,957 cells, 41 s
   * - placement
     - 8 minutes; global placement 6.5 minutes
   * - clock tree
     - 2.8 minutes: 52 buffers split wide clock nets, 121 balancing
       buffers, 557 clock buffers spread from their neighbours, 25 clock
       gates moved among their registers; setup -0.22 ns, hold +0.01 ns
       after its repair (slow corner at maximum RC)
   * - global route
     - 6 minutes, no overflow; Metal2 44.68%, Metal3 48.78%, Metal4 23.57%,
       Metal5 18.74%; after its repair setup -0.439 ns (TNS -0.993 ns),
       hold -0.000 ns at the slow corner with maximum RC, against -0.510 ns
       in the earlier attempt at nominal RC; this is outside the 0.1 ns at
       which detailed routing should start
   * - detailed routing
     - 32 minutes: 16,369 violations after the first iteration, none at
       the end; two antenna rounds added 107 diodes and left no antenna
       violation
   * - repair after routing
     - 47 minutes. On its extraction (maximum RC at the slow corner):
       setup -2.261 ns (TNS -9.360 ns), hold -0.105 ns before repair.
       Design repair found 476 slew, 27 fanout and 2 capacitance
       violations; 371 cells were added and 204 resized, setup repair
       stopped at -0.481 ns (``u_collar_event_a_low.fail``), hold repair
       reached +0.050 ns; legalisation moved 1,373 more cells. Pin access
       and global routing made again (4,595,068 um), every signal net
       routed again in its own process in 41 minutes: 16,060 violations
       after the first iteration, none at the end; two antenna rounds
       added 507 diodes and left none. On the new wires: setup
       -1.122 ns (TNS -3.238 ns), hold +0.032 ns, and slews over the
       limit (below)
   * - final report
     - 4 minutes; ``flow/pdn_vias.tcl`` removed 2,041 overlapping TopVia1
       arrays

What the repair after routing left
----------------------------------

The stage's repair reads the extraction, but the resizer cannot build a
buffered net on it (``RSZ-0075 makeBufferedNet failed`` on every driver that
setup repair tried), so setup repair only resized gates; and design repair's
long-wire buffers are placed and sized against the parasitics of the net
that they split, while the new nets have none. Two nets on the rerouted
layout, read with the stage's slow extraction:

* ``event_a_low.u_macro/A_ADDR[4]`` is driven by ``wire18285``, a
  ``sg13g2_buf_1`` that design repair put at (1321, 584) um, 510 um from the
  macro pin at (1319, 74) um: 0.283 pF of wire, 2.44 ns of slew at a pin
  whose limit is 0.60 ns. The path still meets setup by 4.29 ns.
* ``fanout18397``, a ``sg13g2_buf_1`` from placement's repair at (850, 656)
  um, drives eight loads from x 813 to 1806 um and y 441 to 1132 um, with
  0.608 pF of wire: 3.92 ns of slew against 2.51.

So the stage made some nets worse than it found them, and the figures
after it (-1.122 ns, slews to 3.95 ns) are worse than its own estimate
before the reroute (-0.481 ns). A fix needs new nets with parasitics at
repair time, for example a repair on the global router's estimate after
the extraction-based one, or a second repair on a second extraction; none
was run.

Sign-off
--------

``signoff run signoff/reconstructor.toml -j 8 --record`` at 853cf5d, 01:22
to 02:17, on the final database and GDS:

.. code-block:: text

   PASS  lock, design, size, structure, bench, crossings, equiv, placement,
         antenna, parasitics, corners, grid, coverage, constrained,
         exceptions, clocks, sdc, gatesim, power, macros, routing, rtl, ir,
         mutants, lvs, drc (2780 s), goals
   OPEN  electrical   12 of 37 items passed
         slew/func/slow_1p08V_125C: 123 pins over; worst event_a_low.u_macro/A_ADDR[4] 2.44 ns (at most 0.5952)
         capacitance/func/slow_1p08V_125C: 12 pins over; worst fanout18397/X 627.3 fF (at most 300)
         slew/func/typ_1p20V_25C: 27 pins over; slew/func/fast_1p32V_m40C: 16 pins over (the same nets)
   OPEN  slack        78 of 81 items passed
         setup/func/slow_1p08V_125C: -1.1224 ns, u_collar_grid_0.expected_q to u_collar_event_b_high.fail;
           9 of 13787 endpoints miss, by 3.266 ns in all (the same in capture and mbist)
   N/A   frozen, rebuilt, levels, faults, record (figures written to runs/signoff.csv)
   figures: synth_cells=44943 die_area_um2=4.3058e+06 core_area_um2=4.2765e+06
     cell_area_um2=8.3566e+05 wire_length_um=3.6915e+06 power_mw=112.92
     setup_slack_ns=-1.1224 hold_slack_ns=0.009834 timed_endpoints=65712
     exceptions=18 excepted_endpoints=1120
   SIGNOFF OPEN reconstructor (not signed off): 27 passed; open: slack, electrical

Worst slack of each mode and corner (setup, hold, in ns), from the run's
timing tables:

.. list-table::
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
   * - func
     - -1.122, +0.119
     - +2.478, +0.074
     - +3.188, +0.028
   * - shift
     - +7.165, +0.119
     - +8.029, +0.074
     - +8.538, +0.028
   * - capture
     - -1.122, +0.119
     - +2.478, +0.074
     - +3.188, +0.010
   * - mbist
     - -1.122, +0.119
     - +2.478, +0.074
     - +3.188, +0.028

The project's own checks then ran on the same layout (``make
layout-checks``): the tap check, the drop map (VDD 5.43 mV, VSS 5.16 mV, each
agreeing with sign-off's figure), the floorplan check (utilization 56.4%), the
scan shift (eight chains of 722 to 723 flops, no wrong or unknown bit), the
turnaround probe (6 cycles) and the four-state check on the RTL and on the
final netlist passed. The clock report failed: 370 drivers had no parasitics
in sign-off's SPEF, and the slow corner's skew was 0.614 ns. All 370 drivers
were the tree's dummy loads (``clkload*``), which drive nothing; from 084eeed
the report counts only drivers with loads, and on the same files it then
fails only on the skew (insertion 2.506 ns slow and 1.076 ns fast, skew
0.614 and 0.246 ns, every macro clocked before its output registers). So
``make signoff`` ended with an error, as it should while a check fails.

After the run, on its database and files: the BIST netlist simulation at the
slow corner passed its three cases (at 743a16c, run record "Memory BIST
netlist simulation"); ``make handoff-read`` built and read back every view
with sign-off's netlist, and ``make integration-tables`` wrote the tables of
``doc/integration.rst``; ``make doc/layout.png`` and ``make ir-map`` drew the
pictures.

``make activity`` wrote the virus window's activity of the final netlist
(243,510 nets over 55,579 ns, 19 MB of SAIF, 35 minutes to build the bench);
``make handoff`` then passed with every view read back, and ``make
power-split`` read 113.33 mW (macros 64.69, clock 25.68, registers 19.28,
logic 3.68 mW), 0.36% above sign-off's 112.92 mW.
