# Event reconstructor

The event reconstructor is the complete event reconstruction of a reactor-monitor
trigger ASIC: one ton of liquid scintillator seen by 128 PMTs. It takes 64 beats of
two PMT records per event on a 128-bit hit bus, corrects every record with its
PMT's pedestal, gain and time offset, finds the vertex by an 8-lane grid search over
256 points held in eight 1024x64 SRAMs, builds a realigned waveform for the
tail-to-total ratio, divides out the energy, and returns one 64-bit result per
event. It has full scan, memory BIST on all 14 macros and an IEEE 1149.1 TAP. The
block is flat (top module `reconstructor`) on IHP SG13G2 at 106 MHz, built with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Layout of release 1.4](doc/layout.png)

The picture is the final routed database of release 1.4 (drawn by
`scripts/layout_picture.tcl` as `make doc/layout.png` does, from the release
run's database): the grid columns at the west and east edges, the stacks at the
ends of the spine, the logic in the spine, and the wires that cross the macros
east to west on Metal5 (red).

## Release 1.4

Release 1.4 is the layout of commit 0307e99. Its release run (`make signoff
SIGNOFF_RECORD=--record` in a clone with an empty build folder, 11:05 to 13:39;
run record "Release 1.4 run") started from 841f594 and was moved forward to
dd5b546, 99ad00c and 0307e99, each time before the stage that reads the changed
file began, so every stage is what 0307e99 makes. Sign-off judged the layout
whole: **SIGNOFF PASS**, 29 checks passed. Setup is +0.190 ns at the slow corner
and hold +0.039 ns at the fast one. Of the project's own layout checks, the tap,
drop-map, scan-shift, turnaround and four-state checks passed, and two failed:
the clock report on skew at the slow corner (0.640 ns against 0.6) and the
floorplan check on utilization (60.0% against 56% with 4 points of tolerance).
Both stand in `signoff/pending`, so the block is signed off by sign-off but two
of its own targets are open. The figures are in `runs/signoff.csv`. The
commits after 0307e99 change documents, `signoff/pending` and the netlist that
the BIST, activity and four-state netlist runs read (sign-off's export, see
Known weaknesses); the hand-off views, activity, power split, BIST run and
integration tables were made on the release 1.4 layout after its run.

Release 1.4 changes, against release 1.3 (b919dfb):

* synthesis keeps every BIST collar's registers apart (`flow/synth_collars.tcl`),
  and placement keeps each collar beside its macro (run record "Collar
  registers kept apart");
* the waveform forms the sum of flight time and event time a stage ahead of the
  bin compare (RTL change at 821a07f, for release 1.3's sign-off report; the
  specification's "Realignment pass" section), and placement keeps the compare
  in one box (`flow/waveform_compare.tcl`);
* design repair before routing puts a repeater on every net over 300 um outside
  the 198 port nets, sizes the result ports' edge buffers for the routed wire,
  and repairs setup to 0.35 ns at the tree stage and at global route
  (`flow/place_repair.tcl`; run record "Flow and sign-off on the routed wide
  grid", section on the spread between global route and the routed extraction);
* the tree stage clones each clock gate per cluster of registers, with a leaf
  buffer behind each clone, and sets the macros' leads before hold repair; the
  repair stage checks each lead on the routed extraction, holds the port nets
  and judges fanout as sign-off does (run records "Clock gates cloned at the
  taps", "Closure run with the compare box" and "Release 1.4 run").

The routed database reached the repair stage at +0.223 ns (release 1.3:
-1.038 ns), and one repair round of 24 minutes changed 1,440 nets. The runs
that led here are in run records "Closure run with the wire-length repair" and
"Closure run with the compare box".

The RTL is frozen again at commit 821a07f (`WAVEFORM_BINS` at 48); a later RTL
change needs a reason from a report, a review or a failing test.

## Floorplan

The block is laid out in columns on a die of 2,624.64 x 1,640.52 um (4,305,774 um2,
1.6:1). The eight grid-table macros stand in two columns at the west and east edges,
each of two face-to-face pairs around a channel (CH1W, CH2W, CH1E, CH2E, 127.34 um
between macros), and the channels open onto a full-height logic spine between the
columns. The event-store and calibration macros stand in two stacks at the spine's
ends, even-PMT memories south and odd-PMT memories north. The hit bus enters on
Metal5 at mid-height of the west edge, the results leave on Metal5 at mid-height of
the east edge, and the clock, reset, scan and TAP pins are on the south edge in the
strips beside the south stack. Every wire that crosses a macro runs east to west
on Metal5. The specification's floorplan, power-grid and clock-tree sections give
the places, regions, pins, straps, taps and tree, and the run records "Columns
floorplan, placement and global route" and "Clock tree of the columns floorplan"
give the runs that set them.

## Status

Every figure below is of release 1.4 (layout of 0307e99) and its release run
("1.4 run"), unless the row names another run; "884bb82 run" is the compare-box
run and "1.3 run" release 1.3's (b919dfb). "Sign-off" is `signoff run
signoff/reconstructor.toml` in that run; "own" is the project's check named.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | one event per 512 cycles | 491 cycles (bench `workload`, six passes) | sign-off `bench`, `goals`, 1.4 run |
| pass turnaround | at most 7 cycles | 6 cycles over 96 pass ends | own `tests/turnaround/run.sh`, 1.4 run |
| bench | every run passes | 16 of 16 items on the RTL and the netlists; the three realignment runs (`realign_edges`, `realign_traffic`, `realign_reset`) pass in `make bench` and count for coverage and mutants | sign-off `bench`, `gatesim`, 1.4 run; `make bench` at 9a3c33e |
| mutants | 85% of 30, 70% of 20 in control | pass (96.7%, control 100%); one survivor, a clock gate's test enable stuck at 1 | sign-off `mutants`, 1.4 run |
| coverage | 90% of lines and of branches | pass (lines 99.4%, branches 96.2%) | sign-off `coverage`, 1.4 run |
| equivalence, RTL match, structure, crossings | proved or matched | pass | sign-off `equiv`, `rtl`, `structure`, `crossings`, 1.4 run |
| power virus | back-to-back full events, three hits on every PMT, six passes, lanes and waveform toggling every beat, 14 macros busy | pass: grid macros 0.81 to 0.82 duty, calibration 1.0, event stores 0.52, waveform bins take 5.79 of 6 hits per realignment beat | own `make virus` at 884bb82 (RTL as 0307e99) |
| power | plan's estimate 250 mW | 113.73 mW at the typical corner over the virus window (sign-off's split: macros 64.7, clock 24.2, sequential 20.2, combinational 4.5 mW); own split 114.20 mW: macros 64.7, clock 24.8, registers 20.0, logic 4.7 mW, +0.41% from sign-off's | sign-off `power`, 1.4 run; own `make power-split` on the 1.4 layout after the run |
| static IR drop (DR-8) | 1.6% (19.2 mV) at virus power, fed only at the five taps | VDD 5.47 mV (0.46%), VSS 5.31 mV (0.44%); each rail's five taps carry 94.78 of 95.00 mA, the centre taps 36.2 and 36.6 mA; 1.3: 5.45 and 5.17; first grid 5.74 and 5.91 mV | sign-off `ir` and own `scripts/ir_map.py`, 1.4 run; maps `doc/ir_after.png` (limit's scale) and `doc/ir_after_own_scale.png`, first grid `doc/ir_before.png` |
| outline | 1.6:1, 56% utilization, at most 4,310,000 um2 | 2,624.64 x 1,640.52 um (4,305,774 um2); **60.0%** (888,865 um2 of cells in 1,481,189 um2 free) | sign-off `goals`; own `scripts/check_floorplan.tcl`, 1.4 run |
| floorplan | columns, orientations, halos, keep-outs, pin sides, no signal above Metal5, no port buffer over a column | every item but utilization passes; 244 buffers on the hit and result chains, none over a column | own `scripts/check_floorplan.tcl`, 1.4 run |
| scan chains (DR-4) | eight balanced chains, each ending on a flop that reset clears, shift intact | 754 to 755 flops a chain, 6,038 in all; shift pass on the final database | own `tests/scan/run.sh`, 1.4 run |
| global route | no overflow, setup within about 0.1 ns before detailed routing | 0 overflow (Metal2 50.1%, Metal3 53.5%, Metal4 24.4%, Metal5 16.9%); setup +0.338 ns, hold +0.035 ns after the second repair; routed extraction +0.223 ns, hold -0.023 ns before the repair stage | flow logs `5_1_grt`, `5_3_fillcell`, 1.4 run |
| routing | no overflow, no violation, signals on Metal1 to Metal5 | pass | sign-off `routing`, 1.4 run |
| antennas | none | pass | sign-off `antenna`, 1.4 run |
| DRC, LVS | clean | pass, pass (macros are the kit's black boxes) | sign-off `drc`, `lvs`, 1.4 run |
| setup | no negative slack in any mode or corner | pass: +0.190 ns at the slow corner in func, capture and mbist (`u_waveform.input_hits_odd[33]` to `bin_hit[5]`), typical +2.410, fast +3.163; shift +7.240; TNS 0 (1.3: -0.051) | sign-off `slack`, 1.4 run |
| hold | no negative slack in any mode or corner | pass; worst +0.039 ns (fast), +0.072 typical, +0.125 slow | sign-off `slack`, 1.4 run |
| electrical | Liberty's slew, capacitance and fanout limits; a buffer at every port | pass, every item | sign-off `electrical`, 1.4 run |
| clocks | built tree, clock slew at typical at most 150 ps, port registers near the mean arrival | pass: clock slew 45.1 ps, port skew 0.223 ns (884bb82 run: 267.9 ps at the gate clones) | sign-off `clocks`, 1.4 run |
| insertion delay | under 3.0 ns at the slow and fast corners | 2.258 ns slow, 0.987 ns fast | own `scripts/clock_report.tcl` with sign-off's SPEF, 1.4 run |
| skew | under 0.6 ns at the slow and fast corners, every macro no later than its output registers | **0.640 ns slow** (earliest `event_a_low` `A_CLK`), 0.252 ns fast; every macro ahead of its registers (884bb82 run: 0.497 and 0.190 ns with two macros late; 1.3: 0.613 and 0.227) | same |
| hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF per corner, SDC per mode, activity; each read back | built and read back on the 1.4 layout (`make handoff`: PASS; read-back timing equals sign-off's; activity SAIF over the virus window); not committed | own `make handoff` on the 1.4 layout after the run (run record "Release 1.4 run") |
| BIST through the TAP (DR-2) | March test on all 14 macros, faults flagged by macro | pass on the 1.4 layout with the slow corner's SDF from sign-off's extraction: clean 0x4000, `grid_5` fault 0x4020, `event_b_high` fault 0x6000 (762 s) | own `make bist-netlist` on the 1.4 database after the run |
| four-state reset | no control output unknown after reset | pass on the RTL and on the final netlist | own `tests/xprop/run.sh`, 1.4 run |
| size | about 31,000 cells as placed | **54,246** cells placed (44,986 synthesized) | sign-off `size` (under 1.5 times the plan), 1.4 run |

## Open items

`signoff/pending` lists what is not met, a row each with its figure and cause:

* `clock_skew` (own): 0.640 ns at the slow corner. The macros' leads are set in
  whole buffer levels from 0.1 ns, because routing moves them by up to 0.13 ns,
  and the earliest macro then sets the skew. Three attempts: release 1.0's tree
  (best 0.613 ns), the gate clones with leads from 0.05 ns (0.497 ns, but two
  macros after their registers), and release 1.4's (0.640 ns). A lead set by a
  delay cell rather than a whole level, or the macro leads checked and trimmed
  both ways on the routed extraction, has not been tried.
* `floorplan_utilization` (own): 60.0% of the free area against 56%; the
  repeaters of the length limit and the clones' leaf buffers added about 4,000
  cells.
* `placed_cells` (own): 54,246 cells placed against the estimate of 31,000.

## Known weaknesses

* The repair stage after routing reruns the router over the whole die for each
  round, and each antenna round after it routes again. In the compare-box run
  its three rounds took 51 minutes (3 h 12 min in release 1.3); two of them ran
  only because the stage counted an antenna diode as a load, which 841f594
  stops.
* A later repair round estimates the nets that it changes from the placement,
  whose Steiner trees do not go round the macros; its new buffers were legalised
  up to 142 um from where the resizer put them. In the trial on the 1.2 layout
  its route did not converge in 100 minutes (7 violations from the twenty-first
  iteration; run record "Repair rounds after routing (trial)"); in the 1.3 run
  every round converged.
* The timer inside the repair stage counts antenna diodes as fanout, which
  sign-off does not, so design repair buffers a few nets that sign-off would
  pass.
* The tree stage balances on the placement's estimate, and routing moved two
  macro leads by up to 0.13 ns in the compare-box run; the repair stage's check
  of the leads (99ad00c) moved `event_a_high` in the release 1.4 run.
* The gate clones' leaf buffers share their names with their nets until
  `scripts/rename_nets.tcl` parts them in the final database, so the flow's
  own extraction reader dropped those 424 nets' inner nodes in the repair
  stage (STA-1652) and timed them without their wires there. Sign-off reads
  the renamed database. Naming the buffers apart in `flow/clock_finish.tcl`
  changes the layout, so it waits for the next whole run.
* Synthesis still merges equal registers across the lanes (`u_lane_*.point`,
  `realign_pass`, `input_realign`); no long wire from them has been seen among
  the worst paths, but it has not been checked.
* `u_waveform.input_data[25:16]` is written but no longer read since the bin
  compare was retimed; synthesis removes it.
* The hit bus takes two grid writes at once while an earlier event is still in
  its passes and applies them later, where the interface says such a beat waits
  with `hit_ready` at 0. The results stay correct (bench run `realign_traffic`),
  but the interface text does not describe it.
* One mutant of the draw survives: a clock gate's test enable stuck at 1
  (`u_lane_7.u_gate_datapath`). It changes no port and no macro pin in any
  cycle, only clock power, so no test from the ports or the memory models can
  catch it.
* The bench runs with its own models of the two SRAMs (`tb/memory_models.sv`),
  written to behave like the kit's functional model, so that the BIST runs can
  put a stuck-at cell in any memory. The BIST netlist run uses the kit's models.
* The BIST netlist run leaves out the wire delays into the antenna diodes'
  pins, since the kit has no model of the diode, and those into block ports.
* The flow's own `6_final.v` leaves out the antenna diodes, and it is written
  before `scripts/rename_nets.tcl` parts net names from instance names (in the
  run of 0307e99 it held 424 clock leaf nets named like their buffers). The
  hand-off views, the integration tables, the activity, the BIST run and the
  four-state check of the final netlist therefore use the netlist that sign-off
  exports.
* The units' areas are kept only loosely: incremental placement lets about as
  many cells drift out of their areas as were moved into them. Only the stack
  channels are cleared again after placement.
* The global router blocks its own top routing layer over every macro, so it is
  given TopMetal1 with no capacity, and detailed routing stops at Metal5.
* The memory enable rule around every change of `A_BIST_EN` (design review DR-2)
  was checked by a unit harness of the BIST controller with two macro models.
* `early_stop` changes only the pass count, never a result, so its effect is seen
  only in the cycle counts.

## Test command

`make test` is the project's test command, and `.ci/run` runs it on every
landing. It runs:

1. the reference model's checks (`pytest tests/model`);
2. `signoff run signoff/reconstructor.toml --only lock,design,bench,coverage,mutants`;
3. the pass turnaround probe on the workload (`tests/turnaround/run.sh`), which
   fails above 7 cycles;
4. a four-state Icarus simulation of the RTL from both resets
   (`tests/xprop/run.sh`), which fails when a control output (`hit_ready`,
   `res_valid`, `tdo`, `scan_out`) is unknown after reset;
5. the flow through placement (`make ci-place`), which fails on an unconstrained
   endpoint, a constraint that matches nothing, an illegal macro or an unconnected
   supply;
6. `signoff run --early` on the placed database;
7. `make check-floorplan`, which holds the placed design and the flow settings to
   the floorplan and scan targets;
8. the scan shift simulation (`tests/scan/run.sh`): it traces the eight chains
   in the placed netlist and shifts a random and a 0011 pattern through all of
   them in four states (design review DR-4).

`make signoff` builds the layout to GDS from a clean checkout, runs
`signoff run signoff/reconstructor.toml -j 8` whole (with
`SIGNOFF_RECORD=--record` it writes the run's figures to `runs/signoff.csv`
instead of comparing them) and then the project's own
layout checks: the clock report (`scripts/clock_report.tcl`, insertion, skew and
macro clocks at each corner), the tap check (`scripts/check_taps.tcl`), the drop
maps (`scripts/ir_map.py`, on the limit's scale and on that of the worst drop), the floorplan check and the scan shift on the final
database, the turnaround probe and the four-state check on the RTL and on the
final netlist. Outside CI, `make virus`, `make activity`, `make power-split`,
`make bist-netlist` and `make handoff` measure the power virus, write its activity,
split the power, run the March test through the TAP on the final netlist and
build the hand-off views.

## Tools

The project needs the installed `signoff` command (only its SIGNOFF PASS is a
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator,
Python 3 with pytest, and the IHP SG13G2 PDK in `$PDK_ROOT`. Nothing of the PDK is
copied into the repository.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | hand-written Verilog, one module a file |
| `tb/` | the self-checking testbench, written from the specification |
| `model/` | the bit-accurate reference model and the case generator |
| `tests/cases/` | bench cases generated by `model/make_cases.py` |
| `tests/turnaround/` | the pass turnaround probe |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`, `mbist`) |
| `flow/` | ORFS settings and the floorplan, pin, power-grid, scan and report hooks |
| `scripts/` | own checks and the layout picture |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, microarchitecture, constraints record, integration notes and design review |
| `runs/` | the run table and a record of each run that decided something |

`build/` holds every result and is rebuilt from committed files.
