Release 1.2 run
===============

The release 1.2 run is ``make signoff SIGNOFF_RECORD=--record`` in a clean
clone of 1c217cc with an empty build folder, started at 09:30 and run
without a stop to 12:31: the flow at 8 threads on 8 of the machine's 15
cores, sign-off at ``-j 8``. Beside it, for its first 40 minutes, a build
of the previous commit to detailed routing ran on the other seven cores
(kept as a spare database; not used for any figure here). The clone stands
beside the specification's locked limits, so sign-off's ``lock`` check ran
(PASS). ``SIGNOFF_RECORD`` made sign-off write the run's figures to
``runs/signoff.csv``, committed with this record.

What 1c217cc changes
--------------------

Only the repair stage after routing (``flow/eco.tcl``,
``flow/eco_route.tcl``). Release 1.1's stage let every cell move after its
repair and routed every signal net again; 1c217cc locks every cell farther
than 20 um (then 60, then 200) from a changed cell while the changed ones
are legalised, lets the incremental global route remove and route again
only the nets that the repair or the legalisation touched, and routes those
around the kept wires.

Flow figures
------------

The scripts before the repair stage are release 1.1's; detailed routing
took 38 minutes and left 0 violations, and the repair stage read the same
figures before its repair as release 1.1's did. The repair stage, from its
log:

.. code-block:: text

   eco: before repair          setup -0.552  hold -0.007  TNS -2.685 (extracted, slow at maximum RC)
   eco: after repair, on the estimate of the changed nets
                               setup +0.033  hold +0.050  TNS 0, no slew, capacitance or fanout miss
   eco: 129 cells added, 107 resized, 0 removed
   eco: legalising with cells farther than 20 um from a change locked (34021 locked)
   eco: 813 more cells moved by legalisation
   eco: 1049 cells changed or moved, 1925 nets changed
   eco: routed nets: 51080 before repair, 50616 after it and the legalisation,
        49282 after the incremental global route, 49282 kept; 0 more removed here
   detailed route of the 1,798 nets without wires: 13,203 violations after the
        first iteration, 0 after about 50 minutes; 3 antenna rounds (69, 11 and 4
        diodes), 0 antenna violations left; no DRT-1231 or DRT-1010 line
   eco: after repair           setup -0.619  hold +0.024  TNS -1.229
        capacitance: event_a_low.dout_q[19]$_DFF_P_/Q 0.30 pF at the limit

The stage took 94 minutes (release 1.1's: 46), most of it in the detailed
router, which worked over the whole die although only 3.5% of the nets had
no wire.

Sign-off
--------

.. code-block:: text

   PASS  lock, design, size, structure, placement, antenna, grid, coverage,
         crossings, equiv, bench, macros, parasitics, corners, constrained,
         clocks, gatesim, exceptions, power, sdc, routing, mutants, rtl, ir,
         lvs, drc (1804 s), goals
   OPEN  electrical   32 of 37 items passed
         capacitance/{func,shift,capture,mbist}/slow_1p08V_125C: 1 pin over;
           event_a_low.dout_q[19]$_DFF_P_/Q 301.9 fF (at most 300)
         port_buffers: 9 ports meet logic with no buffer or pad between:
           scan_in[4], scan_in[5], scan_in[6], scan_out[0], scan_out[1] and 4 more
   OPEN  slack        78 of 81 items passed
         setup/{func,capture,mbist}/slow_1p08V_125C: -0.6191 ns,
           u_waveform.input_data[0] to u_waveform.bin_hit[0]; 4 of 13787
           endpoints miss, by 1.229 ns in all
   SIGNOFF OPEN reconstructor (not signed off): 27 passed; open: slack,
     electrical; not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=44943 placed_cells=51257 cell_area_um2=837752
     wire_length_um=3678910 power_mw=112.99 ir_drop_mv=5.365
     setup_slack_ns=-0.6191 hold_slack_ns=0.0038 clock_skew_ns=0.4975
     port_skew_ns=0.2589 clock_slew_ps=110.2 router_violations=0
     drc_violations=0 timed_endpoints=65712 exceptions=18
     excepted_endpoints=1120

Worst slack of each mode and corner (setup, hold, in ns), from the run's
figures:

.. list-table::
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
   * - func
     - -0.619, +0.047
     - +2.626, +0.039
     - +3.282, +0.024
   * - shift
     - +7.214, +0.047
     - +8.059, +0.039
     - +8.554, +0.024
   * - capture
     - -0.619, +0.047
     - +2.626, +0.039
     - +3.282, +0.004
   * - mbist
     - -0.619, +0.047
     - +2.626, +0.039
     - +3.282, +0.024

The worst path (sign-off's ``setup.rpt``, func, slow) has 30 stages from
``u_waveform.input_data[0]``, nearly all size-1 gates; ``place13442``
(``sg13g2_buf_1``) drives 100 fF (0.577 ns) and the last ``nand3_1`` 42 fF
(0.581 ns). The repair stage read +0.033 ns on its estimate of the changed
nets and -0.619 ns on the extraction of their new routes: the global
router's estimate of a changed net does not predict the detailed route that
the router gives it among the kept wires.

The ``port_buffers`` item: the scan chains are stitched after placement
(``flow/scan_stitch.tcl``), which joins ``scan_in[4]`` to ``scan_in[6]``
straight to the first flop's ``SCD`` and each ``scan_out`` to its last
flop's ``Q`` net, with no port buffer between. That script is unchanged
since release 1.1, whose run had 17 electrical items failed of which its
record lists only the slew and capacitance ones; this item was most likely
among them. That was not checked, since release 1.1's build no longer
exists.

Own layout checks
-----------------

Tap check, drop map (VDD 5.37 mV, VSS 5.15 mV), floorplan check, scan shift
on the final database, turnaround probe (6 cycles) and the four-state check
on the RTL and the final netlist passed. The clock report failed on the
slow corner's skew, 0.662 ns (earliest ``grid_6.u_macro/A_CLK`` at
1.860 ns, latest 2.522 ns at ``u_lane_2.grid_addr[1]``), with insertion
2.522 ns slow and 1.091 ns fast, 0.277 ns of skew fast, and every macro
clocked no later than its output registers. So ``make signoff`` ended with
an error (exit 2).

The layout picture was drawn from this run's final database with
``make doc/layout.png`` after the run. The integration tables, the power
split, the BIST netlist simulation, the activity file and the hand-off
views were not made again on this layout.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (db99a82)
     - release 1.2 (1c217cc)
   * - setup before the repair stage (extracted, slow)
     - -0.552 ns
     - -0.552 ns
   * - repair stage: estimate, then its extraction
     - +0.033, -0.480 ns
     - +0.033, -0.619 ns
   * - setup at sign-off, slow
     - -0.491 ns (3 endpoints)
     - -0.619 ns (4 endpoints)
   * - hold at sign-off
     - +0.012 ns
     - +0.004 ns
   * - electrical misses (slow)
     - 5 slew, 2 capacitance (place13593 at 500 fF)
     - 0 slew, 1 capacitance (301.9 fF); port_buffers
   * - cells placed, cell area
     - 51,571, 839,461 um2
     - 51,257, 837,752 um2
   * - clock skew, slow (own report)
     - 0.645 ns
     - 0.662 ns
   * - drop, VDD / VSS
     - 5.37 / 5.15 mV
     - 5.37 / 5.15 mV
   * - power
     - 112.97 mW
     - 112.99 mW

Keeping the unchanged wires removed the slew misses of release 1.1's reroute
(``place13593`` is no longer among the misses; its load was not read) but
not the setup miss,
which now comes from the changed nets themselves. The next step at the cause
is a second extraction and repair on the routed result with each change
routed at once (the stage as a loop), or stronger drivers on the waveform's
compare chain ahead of routing; neither was run.
