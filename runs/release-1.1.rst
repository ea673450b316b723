Release 1.1 run
===============

The release 1.1 run is ``make signoff SIGNOFF_RECORD=--record`` in a clean
clone of db99a82 with an empty build folder, started at 04:33 and run
without a stop: the flow at 8 threads, sign-off at ``-j 8``, on the 15-core
machine of this project, with a trial of the repair stage (6 threads)
beside it for the first two hours. ``SIGNOFF_RECORD`` makes sign-off write
the run's figures to ``runs/signoff.csv``; the file written is committed
with this record. The commits after db99a82 change documents and the
pending list's reasons, not its rows, and no script of the flow.

Two earlier starts of this series were stopped by hand in the flow, before
detailed routing finished: cc662dd (03:31, stopped in placement once the
second repair at global route was ready) and 71d4140 (03:39, stopped in
detailed routing once the repair stage's trial had shown that its Steiner
estimate missed the detours round the macros). Run record "Repair margins
and estimates before and after routing" gives both causes.

The clone stands outside the folder that holds the specification's locked
limits, so sign-off's ``lock`` check had nothing to compare (N/A in this
run). ``signoff lock`` in the project's working checkout, whose locked files
db99a82 does not change, gave ``LOCK PASS`` at 06:51.

Flow figures
------------

Times are elapsed at 8 threads, with the trial beside them until 06:28.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - result
   * - synthesis
     - 34 s
   * - placement
     - 4.5 minutes; design repair with 40% slew and 20% capacitance
       margins found 426 slew, 36 fanout and 5 capacitance violations and
       inserted 1,582 buffers in 424 nets
   * - clock tree
     - 2.2 minutes; setup -0.09 ns, hold +0.02 ns after its repair (slow
       corner at maximum RC)
   * - global route
     - 9 minutes, no overflow (Metal2 45.1%, Metal3 49.1%, Metal4 23.5%,
       Metal5 18.6%). After the stage's repair: setup -0.410 ns (TNS
       -1.052 ns), hold +0.012 ns. After the second repair
       (``flow/route_report.tcl``: 15 buffers, 23 resized, 7 hold
       buffers): setup +0.154 ns, hold +0.031 ns, TNS 0, inside the 0.1 ns
       start criterion
   * - detailed routing
     - 62 minutes: no violation at the end; two antenna rounds added 114
       diodes (89 and 25) and left no antenna violation
   * - repair after routing
     - 46 minutes. On its extraction (maximum RC at the slow corner):
       setup -0.552 ns (TNS -2.685 ns), hold -0.007 ns before repair.
       Design repair found 183 slew, 31 fanout violations (40% margin):
       90 buffers in 111 nets, 103 resized; setup repair from the
       global router's estimate of the changed nets: 1 buffer, 4 resized,
       6 pin swaps, +0.033 ns on its estimate; hold repair 6 buffers,
       +0.050 ns. 129 cells added, 107 resized, 909 more moved by
       legalisation; every signal net routed again in its own process,
       no violation at the end; two antenna rounds added 398 diodes and
       left none. On the
       new wires: setup -0.480 ns (TNS -1.218 ns), hold +0.018 ns, 5 pins
       over the slew limit and 2 over the capacitance limit
   * - final report
     - 4 minutes

Sign-off
--------

``signoff run signoff/reconstructor.toml -j 8 --record`` at db99a82, 06:41
to 07:21, on the final database and GDS:

.. code-block:: text

   PASS  design, size, structure, bench, placement, equiv, crossings, grid,
         coverage, antenna, parasitics, corners, power, macros, constrained,
         exceptions, clocks, gatesim, sdc, routing, ir, rtl, mutants, lvs,
         drc (2219 s), goals
   OPEN  electrical   20 of 37 items passed
         slew/func/slow_1p08V_125C: 5 pins over; worst u_lane_4.grid_din[59]$_DFF_P_/D 3.219 ns (at most 2.507)
         capacitance/func/slow_1p08V_125C: 2 pins over; worst place13593/X 500.1 fF (at most 300), place13343/X 306.4 fF
         capacitance/func/typ_1p20V_25C: 1 pin over (place13593/X 448.3 fF);
         capacitance/func/fast_1p32V_m40C: 1 pin over (place13593/X 396.7 fF); the same in shift and capture
   OPEN  slack        78 of 81 items passed
         setup/func/slow_1p08V_125C: -0.49085 ns, u_waveform.input_data[0] to u_waveform.bin_hit[2];
           3 of 13787 endpoints miss, by 1.228 ns in all (the same in capture and mbist)
   N/A   lock (no locked folder beside the clone), frozen, rebuilt, levels,
         faults, record (16 figures written to runs/signoff.csv)
   figures: synth_cells=44943 placed_cells=51571 die_area_um2=4.3058e+06
     cell_area_um2=8.3946e+05 wire_length_um=3.6888e+06 power_mw=112.97
     ir_drop_mv=5.37 setup_slack_ns=-0.49085 hold_slack_ns=0.012492
     clock_skew_ns=0.4703 port_skew_ns=0.2393 clock_slew_ps=120.7
     timed_endpoints=65712 exceptions=18 excepted_endpoints=1120
   SIGNOFF OPEN reconstructor (not signed off): 26 passed; open: slack,
     electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Worst slack of each mode and corner (setup, hold, in ns), from the run's
report:

.. list-table::
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
   * - func
     - -0.491, +0.076
     - +2.539, +0.058
     - +3.225, +0.021
   * - shift
     - +7.161, +0.076
     - +8.030, +0.058
     - +8.538, +0.021
   * - capture
     - -0.491, +0.076
     - +2.539, +0.058
     - +3.225, +0.012
   * - mbist
     - -0.491, +0.076
     - +2.539, +0.058
     - +3.225, +0.021

The worst path starts at ``u_waveform.input_data[0]`` and ends at
``u_waveform.bin_hit[2]`` through 26 gates; its last two, ``_59570_``
(``sg13g2_nor4_2``) and ``_59574_`` (``sg13g2_nor3_2``), drive 0.117 pF each
(1.26 and 1.08 ns, a slew of 1.15 ns at the register, whose setup time is
then 0.59 ns). The electrical misses are one net: ``place13593``, a
placement buffer, drives ``grid_din[59]`` of lanes 4 to 7, whose registers
stand in both east channels, 860 um apart on the two sides of the column's
middle macros. Before the repair stage its wire was 0.155 pF (nominal
extraction) and within every limit; after the stage's reroute of every net
it was 0.437 pF. Both misses were made by the reroute after the stage's
repair, which the stage does not repair again.

The project's own checks then ran on the same layout (``make
layout-checks``): the tap check, the drop map (VDD 5.37 mV, VSS 5.15 mV,
each agreeing with sign-off's figure), the floorplan check (utilization
56.7%, 839,461 um2 of cells in 1,481,189 um2), the scan shift (eight chains,
1,479 to 1,480 bits out each, none wrong or unknown), the turnaround probe
(6 cycles) and the four-state check on the RTL and on the final netlist
passed. The clock report failed on the slow corner's skew, 0.645 ns
(earliest ``grid_6.u_macro/A_CLK`` at 1.852 ns, latest 2.498 ns at
``u_lane_2.grid_addr[1]``), with insertion 2.498 ns slow and 1.074 ns fast,
0.261 ns of skew at the fast corner, and every macro clocked no later than
its output registers at both corners. So ``make signoff`` ended with an
error (exit 2), as it should while a check fails.

After the run, on its database and files, ``make integration-tables``
wrote the tables of ``doc/integration.rst`` and the layout picture was
drawn with ``scripts/layout_picture.tcl`` as ``make doc/layout.png`` does.
The power split, the BIST netlist simulation, the activity file and the
hand-off views were not run again on this layout; their figures in the
README are release 1.0's.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (853cf5d)
     - release 1.1 (db99a82)
   * - global route setup, slow
     - -0.439 ns
     - +0.154 ns
   * - setup before the repair stage (extracted, slow)
     - -2.261 ns
     - -0.552 ns
   * - sign-off setup, slow (endpoints, TNS)
     - -1.1224 ns (9, -3.266 ns)
     - -0.4909 ns (3, -1.228 ns)
   * - sign-off hold, worst
     - +0.0098 ns
     - +0.0125 ns
   * - pins over the slew / capacitance limits, slow
     - 123 / 12
     - 5 / 2
   * - clock skew, slow (own report)
     - 0.614 ns
     - 0.645 ns
   * - cells placed, cell area
     - 51,395, 835,658 um2
     - 51,571, 839,461 um2
   * - drop, VDD / VSS
     - 5.43 / 5.16 mV
     - 5.37 / 5.15 mV
   * - power
     - 112.92 mW
     - 112.97 mW

The next step for setup and the electrical limits is a repair after the
reroute: a second extraction of the repair stage's routed database and a
repair of the nets that the reroute changed, with an incremental route of
those nets only. It was not run.
