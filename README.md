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

![Routed layout](doc/layout.png)

The picture is the final database with its wires (`make doc/layout.png`): grid-table
macros in three rows with the lanes in the channels between them, the event store
and calibration macros at the top, hit bus pins on the west edge beside the top
channel, result pins on the east edge beside the logic region in the north-east.
The vertical wires over the middle of the second row are wires that found no room
in a column gap.

## Status

The design is **not signed off**. The RTL is frozen at commit d8e9e30 (its last
change, `WAVEFORM_BINS` set to 48); a later RTL change needs a reason from a report,
a review or a failing test. The layout has been taken through the project's own
clock tree, routing and fill to a GDS, and the whole sign-off has been run on it
once, in all four modes at both corners. That run (`signoff run
signoff/reconstructor.toml -j 8 --record`, on the layout of the run "base flow,
regions, own tree, bounded routing" in runs/runs.rst, with the flow settings of
commit 136fa65) ended SIGNOFF FAIL. It left the routing, antenna, DRC, LVS, electrical, slack and
clocks checks open, and those misses stand in `signoff/pending` with their figures.
Every other failure of that run was a pending row under which nothing failed any
more (gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
power, ir, corners, parasitics, sdc, constrained, exceptions, goals, record); those
rows were removed after the run, so the next whole run is expected to end OPEN, but
it has not been made. `runs/signoff.csv` holds the run's figures (written with
`--record`). The design is flat, so its flat timing is the
sign-off's own. What the flow does and why is in the run records "Own clock tree",
"Wires across the macro rows" and "First full layout".

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | one event per 512 cycles | 491 cycles (bench `workload`, six passes) | full sign-off run, bench |
| pass turnaround | at most 7 cycles | 6 cycles over 96 pass ends | `tests/turnaround/run.sh` on the frozen RTL |
| bench, gate level | every run passes | 16 of 16 items on the RTL; the synthesized and final netlists pass every run | full sign-off run, bench and gatesim |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | full sign-off run |
| coverage | 90% of lines and of branches | 99.3% of lines, 96.0% of branches | full sign-off run |
| equivalence, RTL match, structure, crossings | proved, no unlisted crossing | pass (crossings: 13 items in func, capture and mbist; shift is not searched) | full sign-off run |
| scan chains (DR-4) | eight balanced chains, no synchronizer first stage at a chain end, shift intact | 722 to 723 flops in each of eight chains on the final netlist; 1,480 bits out of each chain, none wrong or unknown | `tests/scan/run.sh` on `6_final.odb` |
| size | about 31,000 cells as placed | 46,663 placed before the tree, 50,171 in the final netlist, 0.832 mm2 of cells after the tree and hold repair; over the estimate at every allowed bin count, so `WAVEFORM_BINS` is 48 | `scripts/check_floorplan.tcl` on `6_final.odb` |
| outline | 1.6:1, 56% utilization | 2,644.96 x 1,653.10 um (4.372 mm2), 56.8% (831,944 um2 of cells in 1,463,678 um2 free); 56% would need about 2,652 x 1,657 um (4.394 mm2) | same |
| floorplan | macro rows, orientations, pin sides, no signal above Metal5 | pass | same |
| supply taps | five a rail at the plan's points, on widened straps | pass | `scripts/check_taps.tcl` on `6_final.odb` |
| static IR drop (DR-8) | 1.6% (19.2 mV) at virus power, fed only at the five taps | VDD 13.7 mV, VSS 11.2 mV worst at 117.0 mW of workload power, first grid as built (the 'before' figure); map in `doc/ir_before.png`, made by `scripts/ir_map.py` | full sign-off run, ir and power |
| skew, insertion delay | 0.6 ns and 3.0 ns at every corner | not met: on the final layout with sign-off's extraction 4.937 ns insertion and 2.145 ns skew at the slow corner, 2.354 ns and 1.152 ns at the fast corner (299 drivers missing from the SPEF, so the report fails anyway); at the tree stage, placement parasitics, 3.131 ns and 0.592 ns; `grid_1` and `grid_4` 3 to 4 ps after their output registers at the fast corner | `make clock-report` on `6_final.odb` and on the tree database, run record "Own clock tree" |
| setup, hold | no negative slack in any mode or corner | not met: setup -12.39 ns and hold -1.41 ns in func at the slow corner | full sign-off run, slack |
| routing | no overflow, no violation, signals on Metal1 to Metal5 | not met: 4,268 global-routing overflow, 2,232 router violations after five iterations, 9 shorts in LVS | run record "First full layout" |
| antennas | none | not met: 322 nets, antenna repair left out | full sign-off run, antenna |
| DRC | clean | not met: 216 violations of the kit deck (M4.b 117, M4.e 45, M5.b 38, V4.b 9, M2.b 6, M5.e 1), all in the congested route | full sign-off run, drc (68 minutes) |

## Known weaknesses

* Three mutants of the draw survive: a collar compare stuck at 0 (a macro fault
  cannot be injected from the ports), a clock gate's test enable stuck at 1, and
  an idle-lane read condition inverted during the realignment pass. The bars are
  met, but these are not caught.
* The memory enable rule around every change of `A_BIST_EN` (design review DR-2)
  was checked by a unit harness of the BIST controller with two macro models, not
  by the committed testbench, which cannot look inside the design.
* The testbench's checks for unknown values do nothing under Verilator, which
  simulates two states. The four-state check (`tests/xprop`) covers the control
  outputs after reset on the RTL only; on the netlist it is not run yet. It was
  seen to fail on a copy of `hit_port` whose `hit_ready` reset value is unknown.
* `early_stop` changes only the pass count, never a result, so its effect is seen
  only in the cycle counts.
* The layout is congested. Wires between CH1 and CH2 or L3 and between CH2 and
  CH3 can cross the macro rows only in the column gaps and edge strips, and the
  lanes' registers stand spread along CH1, so their clock leaves are long. The
  clock tree and its repair added a fifth to the routing usage. The route was
  stopped after five iterations with its violations, which also cause the slew,
  capacitance and slack misses, since no repair ran after routing.
* Antenna repair is left out, and the kit's stricter antenna deck for wires into
  the macros was not run.
* Hold repair and the scan links between regions (for example from `u_waveform` to
  `u_lane_5`) give the worst hold paths; the chains are stitched by location
  before the cells are moved into their regions.
* The region labels of unnamed cells come from their neighbours, and about one
  cell in five still drifted out of its region when placement spread them.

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
`signoff run signoff/reconstructor.toml -j 8` whole and then the project's own
layout checks: the clock report (`scripts/clock_report.tcl`, insertion, skew and
macro clocks at each corner), the tap check (`scripts/check_taps.tcl`), the drop
map (`scripts/ir_map.py`), the floorplan check and the scan shift on the final
database, the turnaround probe and the four-state check.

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
| `doc/` | specification, interface, microarchitecture and design review |
| `runs/` | the run table and a record of each run that decided something |

`build/` holds every result and is rebuilt from committed files.
