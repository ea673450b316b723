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

![Layout of release 1.2](doc/layout.png)

The picture is the final routed database of release 1.2 (drawn by
`scripts/layout_picture.tcl` as `make doc/layout.png` does, from the release
run's database): the grid columns at the west and east edges, the stacks at the
ends of the spine, the logic in the spine, and the wires that cross the macros
east to west on Metal5 (red).

## Release 1.2

Release 1.2 is commit 1c217cc. Its release run (`make signoff
SIGNOFF_RECORD=--record` in a clean clone with an empty build folder, one
uninterrupted run of that commit; run record "Release 1.2 run") built the layout
to GDS and judged it whole: **SIGNOFF OPEN**, 27 checks passed (sign-off's
`lock` check ran and passed), and two are open in `signoff/pending`: setup slack
at the slow corner (-0.619 ns on four endpoints) and the electrical limits (one
pin 1.9 fF over the capacitance limit, and nine scan ports without a port
buffer). The block is **not signed off**. Of the project's own layout checks in
the same run, the tap, drop-map, floorplan, scan-shift, turnaround and
four-state checks passed and the clock report failed on skew (0.662 ns at the
slow corner), so `make signoff` ended with an error. The run's figures are in
`runs/signoff.csv`. The commits after 1c217cc change documents and
`signoff/pending`, not any flow script.

Release 1.2 changes only the repair stage after routing, against release 1.1
(db99a82, run record "Release 1.1 run"): it keeps every wire that the repair did
not touch and legalises only around the changed cells. That removed 1.1's slew
misses, which its reroute of every net had made, but setup at sign-off went
from -0.491 to -0.619 ns: the changed nets' detailed routes came out slower
than the global router's estimate that the repair used.

The RTL is frozen at commit d8e9e30 (`WAVEFORM_BINS` at 48); a later RTL change
needs a reason from a report, a review or a failing test.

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

Every figure below is of release 1.2 (1c217cc) and its release run ("1.2 run"),
unless the row names another run; "1.1 run" is release 1.1's (db99a82) and
"1.0 run" release 1.0's (853cf5d).
"Sign-off" is `signoff run signoff/reconstructor.toml` in that run; "own" is the
project's check named.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | one event per 512 cycles | 491 cycles (bench `workload`, six passes) | sign-off `bench`, 1.2 run |
| pass turnaround | at most 7 cycles | 6 cycles over 96 pass ends | own `tests/turnaround/run.sh`, 1.2 run |
| bench | every run passes | 16 of 16 items on the RTL; gate-level 24 of 24 on the synthesized and final netlists | sign-off `bench`, `gatesim`, 1.2 run |
| mutants | 85% of 30, 70% of 20 in control | pass (96.7%, control 100%); one survivor, a clock gate's test enable stuck at 1 | sign-off `mutants`, 1.2 run |
| coverage | 90% of lines and of branches | pass (lines 99.4%, branches 96.2%) | sign-off `coverage`, 1.2 run |
| equivalence, RTL match, structure, crossings | proved or matched | pass | sign-off `equiv`, `rtl`, `structure`, `crossings`, 1.2 run |
| power virus | back-to-back full events, three hits on every PMT, six passes, lanes and waveform toggling every beat, 14 macros busy | pass: waveform bins change on 768 of 768 realignment beats, lanes on at least 99.49% of beats, grid macros 0.81 to 0.82 duty, calibration 1.0, event stores 0.52 | own `make virus` at 000acf8 |
| power | plan's estimate 250 mW | 112.99 mW at the typical corner over the virus window (sign-off's split: macros 64.7, clock 25.2, sequential 19.5, combinational 3.6 mW); 1.0's own split: macros 64.7, clock 25.7, registers 19.3, logic 3.7 mW (specification, power section, for the difference) | sign-off `power`, 1.2 run; own `make power-split` on the 1.0 layout (853cf5d) |
| static IR drop (DR-8) | 1.6% (19.2 mV) at virus power, fed only at the five taps | VDD 5.37 mV (0.45%), VSS 5.15 mV (0.43%); 1.1: 5.37 and 5.15; 1.0: 5.43 and 5.16; first grid 5.74 and 5.91 mV | sign-off `ir` and own `scripts/ir_map.py`, 1.2 run; maps of the 1.0 run and the first grid (`doc/ir_after.png`, `doc/ir_before.png`) |
| outline | 1.6:1, 56% utilization, at most 4,310,000 um2 | 2,624.64 x 1,640.52 um (4,305,774 um2); 56.6% (837,752 um2 of cells in 1,481,189 um2 free) | sign-off `goals`; own `scripts/check_floorplan.tcl`, 1.2 run |
| floorplan | columns, orientations, halos, keep-outs, pin sides, no signal above Metal5 | pass | own `scripts/check_floorplan.tcl`, 1.2 run |
| scan chains (DR-4) | eight balanced chains, each ending on a flop that reset clears, shift intact | 722 to 723 flops a chain, 5,777 in all; shift pass on the final database | own `tests/scan/run.sh`, 1.2 run; `make integration-tables`, 1.1 run |
| global route | no overflow, setup within about 0.1 ns before detailed routing | 0 overflow (Metal2 45.1%, Metal3 49.1%, Metal4 23.5%, Metal5 18.6%); setup +0.154 ns, hold +0.031 ns at maximum RC after the second repair | flow log `5_1_grt`, 1.1 run (1.2 runs the same scripts to this stage) |
| routing | no overflow, no violation, signals on Metal1 to Metal5 | 0 router violations after the repair stage's route of its 1,798 changed nets; pass | sign-off `routing`, 1.2 run |
| antennas | none | 0 after the routing stage's rounds and three in the repair stage (84 diodes); pass | sign-off `antenna`, 1.2 run |
| DRC, LVS | clean | pass, pass (macros are the kit's black boxes) | sign-off `drc`, `lvs`, 1.2 run |
| setup | no negative slack in any mode or corner | **-0.6191 ns** (TNS -1.229 ns, 4 endpoints) in func, capture and mbist at the slow corner, worst `u_waveform.input_data[0]` to `u_waveform.bin_hit[0]`; typical +2.626, fast +3.282; shift +7.214 (1.1: -0.491) | sign-off `slack`, 1.2 run (open) |
| hold | no negative slack in any mode or corner | pass; worst +0.0038 ns (capture, fast) | sign-off `slack`, 1.2 run |
| electrical | Liberty's slew, capacitance and fanout limits; a buffer at every port | **1 capacitance miss** at the slow corner in every mode (`event_a_low.dout_q[19]$_DFF_P_/Q`, 301.9 fF, limit 300); no slew miss; **9 scan ports without a port buffer** (`port_buffers`) | sign-off `electrical`, 1.2 run (open) |
| clocks | built tree, clock slew at typical at most 150 ps, port registers near the mean arrival | pass (clock slew 110.2 ps) | sign-off `clocks`, 1.2 run |
| insertion delay | under 3.0 ns at the slow and fast corners | 2.522 ns slow, 1.091 ns fast | own `scripts/clock_report.tcl` with sign-off's SPEF, 1.2 run |
| skew | under 0.6 ns at the slow and fast corners | **0.662 ns slow** (1.1: 0.645, 1.0: 0.614), 0.277 ns fast; every macro clocked no later than its output registers at both corners | same |
| hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF per corner, SDC per mode, activity; each read back | built and read back on the 1.0 layout (`make handoff`: PASS); not built again on 1.1; not committed | own `make handoff` on the 1.0 layout (853cf5d), with sign-off's netlist, which 084eeed makes the default |
| BIST through the TAP (DR-2) | March test on all 14 macros, faults flagged by macro | pass on the 1.0 layout with the slow corner's SDF from sign-off's extraction: clean 0x4000, `grid_5` fault 0x4020, `event_b_high` fault 0x6000; not run on 1.1 | own `make bist-netlist` at 743a16c on the 1.0 database |
| four-state reset | no control output unknown after reset | pass on the RTL and on the final netlist | own `tests/xprop/run.sh`, 1.2 run |
| size | about 31,000 cells as placed | **51,257** cells placed (44,943 synthesized); the specification's size table gives each unit's planned and synthesized cells | sign-off `size` (under 1.5 times the plan), 1.2 run |

## Open items

`signoff/pending` lists what is not met, a row each with its figure and cause:

* `reconstructor:slack`: setup -0.619 ns at the slow corner on four
  `u_waveform.bin_hit` endpoints, a path of 30 mostly size-1 gates. The repair
  after routing reached +0.033 ns on the global router's estimate of the nets
  it changed and -0.619 ns on their detailed routes, and it does not repair
  again after routing.
* `reconstructor:electrical`: one pin, `event_a_low.dout_q[19]`, at 301.9 fF
  against 300 fF at the slow corner; and nine scan ports (`scan_in[4]` to
  `scan_in[6]`, `scan_out[0]` to `scan_out[5]`) that the scan stitching joins
  to flops with no port buffer between. The stitching script is unchanged
  since release 1.1, whose run most likely failed the port item too; its
  record listed only the slew and capacitance items.
* `clock_skew` (own): 0.662 ns at the slow corner against 0.6 ns; the earliest
  pins are the macros' clocks, which the specification places ahead of their
  output registers.
* `placed_cells` (own): 51,257 cells placed against the estimate of 31,000.

Attempts on this floorplan at setup after routing: release 1.0 at maximum RC
(-1.122 ns; its repair could not buffer), release 1.1 with margins, a second
repair at global route and the global router's estimate in the repair stage
(-0.491 ns; every net routed again after the repair), and release 1.2 keeping
the unchanged wires (-0.619 ns; the changed nets' own routes). The next fixes at
the cause, not run: a second extraction and repair on the routed result,
repeated until the routes stop changing, or stronger drivers on the
waveform's compare chain before routing; and port buffers on the scan ports in
the stitching script.

## Known weaknesses

* The power split, the BIST netlist simulation, the activity file and the
  hand-off views were made on release 1.0's layout, and the integration
  tables on release 1.1's; none was made again on 1.2's.
* The repair stage judges its changes on the global router's estimate of each
  changed net; the detailed routes of those nets among the kept wires came out
  slower (+0.033 ns estimated, -0.619 ns extracted in release 1.2). Its
  detailed route of 3.5% of the nets took about 50 minutes, as long as a
  route of every net.
* The clock skew grew from 0.614 (1.0) to 0.645 (1.1) and 0.662 ns (1.2) at the slow corner between the
  releases, with the tree's scripts unchanged; the tree stage's own estimate
  does not predict the routed macro clocks (release 1.0: macros 0.27 ns earlier
  routed than at the tree stage, registers 0.12 ns).
* One mutant of the draw survives: a clock gate's test enable stuck at 1
  (`u_lane_7.u_gate_datapath`). It changes no port and no macro pin in any
  cycle, only clock power, so no test from the ports or the memory models can
  catch it.
* The bench runs with its own models of the two SRAMs (`tb/memory_models.sv`),
  written to behave like the kit's functional model, so that the BIST runs can
  put a stuck-at cell in any memory. The BIST netlist run uses the kit's models.
* The BIST netlist run leaves out the wire delays into the 1,064 antenna
  diodes' pins (at most 0.599 ns), since the kit has no model of the diode, and
  the 75 into block ports. It ran at 743a16c, after the 1.0 release commit, on the 1.0
  release database.
* The flow's own `6_final.v` leaves out the antenna diodes; the hand-off views
  and the integration tables use the netlist that sign-off exports.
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
