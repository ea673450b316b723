Release 1.7 run
===============

Release 1.7 carries two RTL fixes found at the ports of release 1.6 (design
review CR-36 and CR-37): the ingest finishes the beats that it holds when a
BIST request arrives, and the core reset is asserted at ``clk`` edges, with
``hit_ready``, ``res_valid`` and ``res_data`` cleared from the reset
synchronizer on timed paths. It was laid out by a new whole run, since the
databases of release 1.6 were no longer at hand and the RTL change touches
the reset tree of every register.

The run is ``make final`` in a clone of cfb799c with an empty build folder
(18:28 to 20:40, flow at 8 threads), then ``make signoff
SIGNOFF_RECORD=--record``. An earlier start of the same clone at e81790a was
stopped in its global route, because its tree stage showed ``rst_n`` through
the test multiplexer and the reset tree at -0.13 ns against the flow's
``set_max_delay`` (fixed in cfb799c, see below).

First layout and its sign-off
-----------------------------

The clone was moved from cfb799c to e2dddbc after its flow had finished and
before sign-off. The commits between change the bench, the sign-off
configuration's bench runs, the functional and BIST constraints and
documents, none of them an input of a flow stage, and ``make signoff`` redid
no stage (``restamp`` and the stage hooks found nothing changed; only the
GDS merge ran again).

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - notes
   * - tree, after its repair
     - +0.40
     - +0.03
     - on the flow's estimate
   * - global route, after its repair
     - +0.341
     - -0.006
     - 0 overflow (Metal2 45.4%, Metal3 52.9%, Metal4 23.1%, Metal5 19.1%);
       no hold repair at this stage
   * - routed extraction, before the repair stage
     - +0.026
     - -0.035
     - detailed routing 23 minutes, to 0 violations
   * - repair round 1, routed
     - +0.403
     - -0.005
     - 311 cells added, 46 resized, 1,010 changed or moved; one slew and one
       capacitance violation left
   * - repair round 2, routed
     - +0.403
     - +0.027
     - 58 cells added; slew 1, capacitance 1 left
   * - repair round 3, routed
     - +0.403
     - +0.016
     - 10 cells added; slew 1 left: ``event_a_high.u_macro/A_ADDR[5]``,
       0.60 ns against the macro's 0.5952 ns

Sign-off of that layout failed in ``electrical`` alone, on that one pin in
every mode and corner:

.. code-block:: text

   FAIL  electrical   25 of 37 items passed, 465 s
         fail slew/func/slow_1p08V_125C: 1 pins over; worst event_a_high.u_macro/A_ADDR[5] 0.6069 ns (at most 0.5952)
         fail slew/func/typ_1p20V_25C: 1 pins over; worst event_a_high.u_macro/A_ADDR[5] 0.4772 ns (at most 0.476)
         fail slew/func/fast_1p32V_m40C: 1 pins over; worst event_a_high.u_macro/A_ADDR[5] 0.3841 ns (at most 0.38)

A ``buf_8`` about 680 um from the pin drives it (``load_slew19420``), and the
repair stage's ``repair_design``, with a 40% slew margin, left the net as it
was in each round. Every other check that had run passed, slack among them
(func +0.450 / +0.150 ns at the slow corner, hold +0.035 ns at the fast one).

Fix
---

The repair stage now gives every macro input that the timer still lists over
its slew limit after the repairs a ``buf_8`` of its own, just outside the
macro's halo at the pin (``flow/eco.tcl``, 142cab5). The long wire then ends at
a cell input, whose limit is 2.5 ns. On the first layout's last routed
database the step found the one pin and its buffer legalised within the
20 um window. Since only the repair stage's script changed, the layout was
continued from the saved routed database: the first run's build folder was
copied to a clone of 142cab5, whose stage hooks redid the repair stage and
the final stage only, and ``make signoff SIGNOFF_RECORD=--record`` ran there.
Every earlier stage is that of the clean run of cfb799c, whose inputs are
the same at 142cab5.

Second layout
-------------

The repair stage ran from 20:56 to 21:59 and the final stage to 22:04, then
sign-off from 22:04. The step found five macro inputs over their limit on the
first round's estimate (``event_a_high`` ``A_ADDR[5]`` at 0.95 ns and
``A_ADDR[4]`` at 0.75 ns, ``event_b_low`` ``A_ADDR[2]`` and ``A_ADDR[3]``,
``event_b_high`` ``A_WEN``) and buffered each of them.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - notes
   * - repair round 1, routed
     - +0.409
     - -0.010
     - 316 cells added (5 of them the slew buffers), 46 resized, 1,057
       changed or moved; no slew violation; one capacitance violation left
   * - repair round 2, routed
     - +0.388
     - +0.018
     - 54 cells added; capacitance 1 left (``fanout19765``)
   * - repair round 3, routed
     - +0.388
     - +0.029
     - 12 cells added; verdict met

Sign-off
--------

.. code-block:: text

   PASS  lock, size, structure, placement, equiv, antenna, crossings, grid,
         bench, parasitics, electrical, corners, slack, macros, coverage,
         routing, power, constrained, clocks, exceptions, sdc, ir, gatesim,
         rtl, lvs, mutants, drc, goals, design
   SIGNOFF PASS reconstructor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slack of each mode and corner (setup, hold, in ns); TNS is 0 in every
one:

.. list-table::
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
   * - func, mbist
     - +0.452, +0.150
     - +2.552, +0.081
     - +3.241, +0.049
   * - capture
     - +0.369, +0.150
     - +2.351, +0.081
     - +3.241, +0.049
   * - shift
     - +7.006, +0.150
     - +7.942, +0.081
     - +8.488, +0.049

The worst setup path is now the reset tree's release: ``u_reset_core.core_q``
to the recovery check of ``u_lane_2.grid_addr[2]`` at the slow corner in
``func`` and ``mbist``, and in ``capture`` ``rst_n`` from the tester to the
same check. Release 1.6's worst path (``u_score_compare.score_7[0]`` to
``cell_z[0]``, +0.663 ns) is no longer the worst. The worst hold is the reset's
removal at ``u_waveform.bin_count[47]`` at the fast corner. Power 114.21 mW
at the typical corner over the workload's steady window (macros 64.73 mW).
Drop VDD 5.41 mV and VSS 5.38 mV, both in the south strip. 45,441 cells
synthesized, against the size check's ceiling of 46,500 (1.5 times the planned
31,000). Coverage 99.4% of lines and 96.2% of branches. Mutants 96.7% (29 of
30, control 100%), with one survivor, the clock gate's test enable stuck at 1,
which ``make clock-gates`` catches outside sign-off; the waveform's ``tail``
mutant, undecided in releases 1.5 and 1.6, was decided this time.

Own checks
----------

.. code-block:: text

   clock_report: ok   insertion delay 2.367 ns at u_hit_port.bus_data[95]$_DFF_P_/CLK (limit under 3.0 ns)
   clock_report: ok   skew 0.589 ns, earliest 1.778 ns at cal_even.u_macro/A_CLK (limit under 0.6 ns)
   clock_report: ok   insertion delay 1.009 ns at u_hit_port.bus_data[95]$_DFF_P_/CLK (limit under 3.0 ns)
   clock_report: ok   skew 0.220 ns, earliest 0.789 ns at grid_0.u_macro/A_CLK (limit under 0.6 ns)
   check_floorplan: ok   utilization 56.1% (830255 um2 of cells in 1481189 um2 free), target 56%
   check_floorplan: ok   8 scan chains of 759 to 760 flops hold all 6078 scan flops
   check_floorplan: passed
   check_idcode: PASS
   check_taps: PASS
   clock_drop: 13 of 357 clusters are local hot spots
   SCAN PASS

Every macro was clocked ahead of its output registers, by 0.080 to 0.191 ns at
the slow corner (``cal_odd`` the least) and 0.040 to 0.073 ns at the fast one
(``grid_3`` the least). The slow corner's skew grew from 0.517 to 0.589 ns, under
the 0.6 ns limit by 0.011 ns: the earliest pin is now ``cal_even``'s ``A_CLK``
(1.778 ns) where release 1.6 had ``grid_5`` (1.769 ns), and the latest register
moved from 2.287 to 2.367 ns. The tree was not traced further in this run.

After the run
-------------

On the release 1.7 layout, in the run's build folder:

* ``make bist-netlist`` (slow corner SDF from sign-off's extraction): PASS,
  clean 0x4000, ``grid_5`` fault 0x4020, ``event_b_high`` fault 0x6000 (1,118 s).
* ``make handoff``: PASS; read-back timing +0.452 / +0.150 ns at the slow
  corner, as sign-off's, and +3.239 / +0.051 ns at the fast one against
  sign-off's +3.241 / +0.049 ns.
* ``make integration-tables``: each rail's five taps carry 95.2 mA, the centre
  taps 36.4 (VDD) and 36.7 mA (VSS).
* ``make skew-budget`` and ``make area-table``: the README's tables and
  ``release-1.7-skew-slow.txt`` and ``release-1.7-skew-fast.txt`` beside this
  record. ``scripts/area_classes.tcl`` first failed on the five slew buffers
  ("FAIL 5 instances fit no class") and now counts them with the other design
  repair.

``make virus`` passed at 142cab5 (the release 1.7 RTL). ``make power-split``
ran on the same layout in the whole run of 15bc5c8 below.

Whole run of 15bc5c8
--------------------

The release 1.7 layout above was continued from the first run's routed
database in a copied build folder. To show that the committed files alone
give that layout, ``make signoff SIGNOFF_RECORD=--record`` ran once more,
whole, in a clean clone of 15bc5c8 with an empty build folder (15 cores,
flow at 8 threads pinned to 8 of them), from 02:47 to 05:18 on 2026-12-27.
The commits between 142cab5 and 15bc5c8 change no input of a flow stage.

Every stage gave the figures of the release run:

* global route: 0 overflow, +0.341 / -0.006 ns;
* routed extraction before the repair stage: +0.026 / -0.035 ns;
* repair round 1: the same five macro inputs buffered for slew, at the same
  places (``eco_slew_buffer_0`` at (1317.8, 1488.2) um on ``event_a_high``
  ``A_ADDR[5]``), +0.409 / -0.010 ns; round 2 +0.388 / +0.018 ns with one
  capacitance violation; round 3 +0.388 / +0.029 ns, verdict met.

Sign-off: ``SIGNOFF PASS reconstructor: 29 passed``. The recorded figures
were written back to ``runs/signoff.csv`` unchanged (setup 0.368757 ns, hold
0.048575 ns, 830,255 um2 of cells, 3.8144e+06 um of wire, 45,441 synthesized
cells, 114.205 mW). The own checks gave the same lines as above (clock
report 2.367 / 0.589 ns slow and 1.009 / 0.220 ns fast, utilization 56.1%,
IDCODE, taps, 13 of 357 clock clusters as local hot spots, SCAN PASS,
turnaround 6 cycles, four-state pass on the RTL and the netlist). ``make
doc/layout.png`` on that run's database drew the committed picture without
one pixel changed (ImageMagick ``compare -metric AE``: 0), though the two
files' bytes differ outside the pixels.

After it, in that run's build folder, ``make power-split`` (activity of
sign-off's netlist built in 1,017 s, SAIF of 19 MB over 173,605 to
229,184 ns; typical corner): macros 64.691, clock 25.372, registers 20.574,
logic 4.064 mW, 114.701 mW in all, 45.9% of the plan's 250 mW and +0.43%
from sign-off's 114.205 mW (tolerance 5%), POWER SPLIT PASS.

Later, on the same database and sign-off report, ``scripts/exception_counts.tcl``
(constraints as in 15bc5c8, four OpenROAD sessions, about 2 minutes):
``exception_counts: PASS``, 1,116 excepted endpoints as sign-off reports (282
in ``func``, 274 in ``shift``, 278 in ``capture``, 282 in ``mbist``). Its table
replaces that of the macro-rows layout in the constraints record.

New bench runs on earlier RTL
-----------------------------

The five new runs of the bench of 15bc5c8 (``tb/run_bench.sh`` with each
run named) were run on three trees made for the purpose and not kept:

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - 2894b5a (release 1.6)
     - all five fail at power-on on the reset rule: ``hit_ready 1, res_valid 0,
       res_data 0000000000000000 after the third edge of rst_n and before the
       fifth edge of its release``
   * - 2894b5a with the reset fix alone (``reset_sync.v``, ``result_port.v``,
       ``reconstructor.v`` of 15bc5c8 and the port clear of ``hit_port.v``)
     - ``bist_full_rate``: event 3 stops at beat 2, not taken 3000 cycles after
       the BIST request; ``bist_first_beat``: offset 10, event 1 stops at beat
       1; ``bist_grid_first_beat``: held first beat, event 1 stops at beat 1;
       ``bist_held_writes``: ``tables_valid`` still set after BIST;
       ``reset_ports`` passes
   * - 15bc5c8 with release 1.6's assertion put back (synchronizer and port
       registers cleared by the pin at once, release as in 1.7)
     - ``reset_ports`` and ``resets`` (seed 1) fail: the ports ``changed 1.600
       ns after a rising clk edge`` and ``changed 8.898 ns after a rising clk
       edge``; ``workload`` passes
   * - 15bc5c8
     - all five pass
