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

![Layout of the row floorplan](doc/layout.png)

The picture is still the final database of the replaced row floorplan (`make
doc/layout.png`); no columns layout has yet reached a final database from which
to draw it.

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

The design is **not signed off**. The RTL is frozen at commit d8e9e30
(`WAVEFORM_BINS` at 48); a later RTL change needs a reason from a report, a review
or a failing test.

The columns layout has been routed twice, but no final database of it has yet
been judged by sign-off. The first grid (10 um TopMetal1 straps, two-cut rail
stacks) was routed to zero router violations and analysed for drop; its repair
after routing never finished a reroute (run record "Columns floorplan, placement
and global route"). The grid was then widened at the causes that its drop map
showed (run record "Drop of the columns power grid"), and `make signoff` was
started on a clean checkout to build and sign the release. That run is resumed
from the repair stage at commit 4f6632e after three fixes to that stage, and
its repair stage is routing the block again (run record "Release run"). Until it
ends, every sign-off check of the layout stays open in `signoff/pending`, with
the best figure that the flow has measured.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | one event per 512 cycles | 491 cycles (bench `workload`, six passes) | `signoff run --only lock,design,bench,coverage,mutants`, in `make test` at d271a7a |
| pass turnaround | at most 7 cycles | 6 cycles over 96 pass ends | `tests/turnaround/run.sh` in `make test` at d271a7a |
| bench | every run passes | 16 of 16 items on the RTL | same |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | same |
| coverage | 90% of lines and of branches | 99.4% of lines, 96.2% of branches | same |
| power virus | back-to-back full events, three hits on every PMT, six passes, lanes and waveform toggling every beat, 14 macros busy | pass: waveform bins change on 768 of 768 realignment beats, lanes on at least 99.49% of beats, grid macros 0.81 to 0.82 duty, calibration 1.0, event stores 0.52 | `make virus` at 000acf8 |
| outline | 1.6:1, 56% utilization, at most 4,310,000 um2 | 2,624.64 x 1,640.52 um (4,305,774 um2); 48.7% before the tree (720,968 um2 of cells in 1,481,189 um2 free) | `scripts/check_floorplan.tcl` in `make test` at d271a7a |
| floorplan | columns, orientations, halos, keep-outs, pin sides, no signal above Metal5 | pass | same |
| scan chains (DR-4) | eight balanced chains, each ending on a flop that reset clears, shift intact | 722 to 723 flops in each chain, shift pass | `tests/scan/run.sh` in `make test` at d271a7a |
| global route | no overflow, setup within about 0.1 ns before detailed routing | 0 overflow (Metal2 44.8%, Metal3 48.3%, Metal4 23.8%, Metal5 18.6%); setup -0.510 ns, hold -0.020 ns after repair at global route | release run, flow log `5_1_grt` |
| static IR drop (DR-8) | 1.6% (19.2 mV) at virus power, fed only at the five taps | first grid: 5.74 mV VDD, 5.91 mV VSS at 111.95 mW (routed, before the repair after routing) | `signoff run --only power,ir` on the first grid's routed database, run record "Drop of the columns power grid" |
| routing | no overflow, no violation, signals on Metal1 to Metal5 | routing stage: one Metal5 short after 64 iterations; the repair stage's reroute is not finished | release run, flow logs `5_2_route` and `5_3_fillcell` |
| setup, hold | no negative slack in any mode or corner | -2.492 ns setup and -0.139 ns hold on the extracted routed wires before repair, -0.366 ns and +0.050 ns after the repair stage's repair (func mode, the flow's own extraction); not yet judged by sign-off | release run, flow log `5_3_fillcell` |
| BIST through the TAP (DR-2) | March test on all 14 macros, faults flagged by macro | routed netlist before the repair stage: zero delay, clean, `grid_5` and `event_b_high` faults all as expected; slow corner with SDF, all three cases fail with `event_a_low`, `event_a_high` and `event_b_high` flagged | `tests/bist/run.sh` at f952610 |
| skew, insertion delay | 0.6 ns and 3.0 ns at every corner | first grid's tree stage, placement parasitics: 2.534 ns and 0.501 ns slow, 1.445 ns and 0.392 ns fast; not yet measured on a routed layout | `make clock-report` on the first grid's `4_cts.odb` |
| DRC, LVS, antennas, electrical | clean | not yet run on a columns layout | |
| size | about 31,000 cells as placed | 46,663 placed cells on the row floorplan; the specification's size table gives each unit's planned and synthesized cells | `scripts/unit_cells.py`, specification |

## Known weaknesses

* One mutant of the draw survives: a clock gate's test enable stuck at 1
  (`u_lane_7.u_gate_datapath`). It changes no port and no macro pin in any
  cycle, only clock power, so no test from the ports or the memory models can
  catch it.
* The bench runs with its own models of the two SRAMs (`tb/memory_models.sv`),
  written to behave like the kit's functional model, so that the BIST runs can
  put a stuck-at cell in any memory.
* The memory BIST simulation (`make bist-netlist`) has not been run on a final
  columns netlist. On the wide-grid layout's routed netlist before the repair
  stage it passes all three cases at zero delay, and fails all three at the slow
  corner with the flow's extraction (SDF): the event-store memories `event_a_low`,
  `event_a_high` and `event_b_high` are flagged in every case. That netlist still
  had the -2.49 ns setup miss through `event_a_low`'s collar compare tree, which
  the repair stage works on, so the result says only that the collar compare
  paths decide BIST at the slow corner.
* The release run is not one uninterrupted run of one commit: it was resumed
  from the repair stage three times, after fixes to that stage only (run record
  "Release run").
* The four-state check of the final netlist failed on the row floorplan because
  seven chains ended on flops without reset; chains now end on flops that reset
  clears, and the check runs in `make signoff` but has not been run on a columns
  netlist.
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
`signoff run signoff/reconstructor.toml -j 8` whole and then the project's own
layout checks: the clock report (`scripts/clock_report.tcl`, insertion, skew and
macro clocks at each corner), the tap check (`scripts/check_taps.tcl`), the drop
map (`scripts/ir_map.py`), the floorplan check and the scan shift on the final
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
