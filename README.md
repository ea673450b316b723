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

![Layout of release 1.3](doc/layout.png)

The picture is the final routed database of release 1.3 (drawn by
`scripts/layout_picture.tcl` as `make doc/layout.png` does, from the release
run's database): the grid columns at the west and east edges, the stacks at the
ends of the spine, the logic in the spine, and the wires that cross the macros
east to west on Metal5 (red).

## Release 1.3

Release 1.3 is the layout of commit b919dfb. Its release run (`make signoff
SIGNOFF_RECORD=--record` in a clone with an empty build folder, 15:14 to 20:24;
run record "Release 1.3 run") started from 822f32e and was moved forward to
b919dfb, whose only change is `flow/eco.tcl`, before the repair stage first read
that file, so every stage is what b919dfb makes. It built the layout to GDS and
judged it whole: **SIGNOFF FAIL**, 27 checks passed, slack open, and electrical
failed only on a stale `signoff/pending` row (every electrical item of the
layout passed). Commit f242f10 removes that row, and a second whole
`signoff run` of the same layout from f242f10 gave **SIGNOFF OPEN**: 28 passed,
one open item, setup slack at the slow corner (**-0.051 ns** on one endpoint),
with the same recorded figures. The block is **not signed off**. Of the
project's own layout checks in the release run, the tap, drop-map, floorplan,
scan-shift, turnaround and four-state checks passed and the clock report failed
on skew (0.613 ns at the slow corner), so `make signoff` ended with an error.
The figures are in `runs/signoff.csv`. The commits after f242f10 change
documents, `signoff/pending` and `flow/eco.tcl`: two of them gave the repair
wider setup margins for the runs of run record "Setup margins in the repair
stage", and a third set them back, so the repair is b919dfb's again, with one
more log line. The hand-off views, the activity file, the power split by the
project's script and the integration tables were made on the 1.3 layout after
its run (run record "Release 1.3 run", hand-off section).

Release 1.3 changes, against release 1.2 (1c217cc, run record "Release 1.2
run"), the repair stage after routing and the scan stitching. The repair stage
repairs again on the extraction of its own routed result while that result
misses, at most three rounds (setup -0.197, -0.168 and -0.051 ns after each
round's route, run records "Repair rounds after routing (trial)" and "Release
1.3 run"), and keeps capacitance 10% inside the limit; the stitching gives
every scan port a port buffer. Electrical now passes.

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

Every figure below is of release 1.3 (layout of b919dfb) and its release run
("1.3 run"), unless the row names another run; "1.2 run" is release 1.2's
(1c217cc), "1.1 run" release 1.1's (db99a82) and "1.0 run" release 1.0's
(853cf5d). "Sign-off" is `signoff run signoff/reconstructor.toml` in that run;
"own" is the project's check named.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | one event per 512 cycles | 491 cycles (bench `workload`, six passes) | sign-off `bench`, 1.3 run |
| pass turnaround | at most 7 cycles | 6 cycles over 96 pass ends | own `tests/turnaround/run.sh`, 1.3 run |
| bench | every run passes | 16 of 16 items on the RTL; gate-level on the synthesized and final netlists pass | sign-off `bench`, `gatesim`, 1.3 run |
| mutants | 85% of 30, 70% of 20 in control | pass (96.7%, control 100%); one survivor, a clock gate's test enable stuck at 1 | sign-off `mutants`, 1.3 run |
| coverage | 90% of lines and of branches | pass (lines 99.4%, branches 96.2%) | sign-off `coverage`, 1.3 run |
| equivalence, RTL match, structure, crossings | proved or matched | pass | sign-off `equiv`, `rtl`, `structure`, `crossings`, 1.3 run |
| power virus | back-to-back full events, three hits on every PMT, six passes, lanes and waveform toggling every beat, 14 macros busy | pass: waveform bins change on 768 of 768 realignment beats, lanes on at least 99.49% of beats, grid macros 0.81 to 0.82 duty, calibration 1.0, event stores 0.52 | own `make virus` at 000acf8 |
| power | plan's estimate 250 mW | 112.94 mW at the typical corner over the virus window (sign-off's split: macros 64.7, clock 25.1, sequential 19.5, combinational 3.6 mW); own split 113.34 mW: macros 64.7, clock 25.7, registers 19.3, logic 3.7 mW, +0.36% from sign-off's (specification, power section, for the difference) | sign-off `power`, 1.3 run; own `make power-split` on the 1.3 layout after the run (run record "Release 1.3 run", hand-off section) |
| static IR drop (DR-8) | 1.6% (19.2 mV) at virus power, fed only at the five taps | VDD 5.45 mV (0.45%), VSS 5.17 mV (0.43%); 1.2: 5.37 and 5.15; 1.0: 5.43 and 5.16; first grid 5.74 and 5.91 mV | sign-off `ir` and own `scripts/ir_map.py`, 1.3 run; maps of the 1.0 run and the first grid (`doc/ir_after.png`, `doc/ir_before.png`) |
| outline | 1.6:1, 56% utilization, at most 4,310,000 um2 | 2,624.64 x 1,640.52 um (4,305,774 um2); 56.5% (837,155 um2 of cells in 1,481,189 um2 free) | sign-off `goals`; own `scripts/check_floorplan.tcl`, 1.3 run |
| floorplan | columns, orientations, halos, keep-outs, pin sides, no signal above Metal5 | pass | own `scripts/check_floorplan.tcl`, 1.3 run |
| scan chains (DR-4) | eight balanced chains, each ending on a flop that reset clears, shift intact | 722 to 723 flops a chain, 5,777 in all, a port buffer at each scan port; shift pass on the final database (2,202 cycles) | own `tests/scan/run.sh`, 1.3 run |
| global route | no overflow, setup within about 0.1 ns before detailed routing | 0 overflow (Metal2 45.1%, Metal3 49.0%, Metal4 23.6%, Metal5 18.7%); setup +0.262 ns, hold +0.032 ns at maximum RC after the second repair | flow log `5_1_grt`, 1.3 run |
| routing | no overflow, no violation, signals on Metal1 to Metal5 | 0 router violations after each of the repair stage's three routes; pass | sign-off `routing`, 1.3 run |
| antennas | none | 0 after the routing stage's rounds and those of each repair round; pass | sign-off `antenna`, 1.3 run |
| DRC, LVS | clean | pass, pass (macros are the kit's black boxes) | sign-off `drc`, `lvs`, 1.3 run |
| setup | no negative slack in any mode or corner | **-0.0511 ns** (1 endpoint) in func, capture and mbist at the slow corner, `u_waveform.result_time[1]` to `u_waveform.bin_hit[0]`; typical +2.617, fast +3.280; shift +7.166 (1.2: -0.619, 1.1: -0.491, 1.0: -1.122) | sign-off `slack`, 1.3 run (open) |
| hold | no negative slack in any mode or corner | pass; worst +0.021 ns (capture, fast) | sign-off `slack`, 1.3 run |
| electrical | Liberty's slew, capacitance and fanout limits; a buffer at every port | pass, every item (1.2: one capacitance miss and nine scan ports without a buffer) | sign-off `electrical`, second sign-off run of the 1.3 layout from f242f10 (the release run failed the check only on the stale pending row) |
| clocks | built tree, clock slew at typical at most 150 ps, port registers near the mean arrival | pass (clock slew 111.4 ps) | sign-off `clocks`, 1.3 run |
| insertion delay | under 3.0 ns at the slow and fast corners | 2.484 ns slow, 1.071 ns fast | own `scripts/clock_report.tcl` with sign-off's SPEF, 1.3 run |
| skew | under 0.6 ns at the slow and fast corners | **0.613 ns slow** (1.2: 0.662, 1.1: 0.645, 1.0: 0.614), 0.227 ns fast; every macro clocked no later than its output registers at both corners | same |
| hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF per corner, SDC per mode, activity; each read back | built and read back on the 1.3 layout (`make handoff`: PASS; activity SAIF of 243,916 nets over the virus window); not committed | own `make handoff` on the 1.3 layout after the run, with sign-off's netlist (run record "Release 1.3 run", hand-off section) |
| BIST through the TAP (DR-2) | March test on all 14 macros, faults flagged by macro | pass on the 1.3 layout with the slow corner's SDF from sign-off's extraction: clean 0x4000, `grid_5` fault 0x4020, `event_b_high` fault 0x6000 | own `make bist-netlist` on the 1.3 database after the run (run record "Memory BIST on the final netlist") |
| four-state reset | no control output unknown after reset | pass on the RTL and on the final netlist | own `tests/xprop/run.sh`, 1.3 run |
| size | about 31,000 cells as placed | **51,189** cells placed (44,943 synthesized); the specification's size table gives each unit's planned and synthesized cells | sign-off `size` (under 1.5 times the plan), 1.3 run |

## Open items

`signoff/pending` lists what is not met, a row each with its figure and cause:

* `reconstructor:slack`: setup -0.051 ns at the slow corner on one
  `u_waveform.bin_hit` endpoint, the waveform's bin compare of about 30 stages
  of mostly size-1 gates. Each of the repair stage's three rounds met its
  estimate (+0.025 to +0.027 ns), and each route of the changed nets among the
  kept wires gave part of it back (-0.197, -0.168, -0.051 ns). Wider setup
  margins in the repair (0.3 ns in the first round, 0.2 ns after) made the
  routed result worse at each round tried (run record "Setup margins in the
  repair stage"), and the flow keeps release 1.3's margin.
* `clock_skew` (own): 0.613 ns at the slow corner against 0.6 ns. The earliest
  pins are the macros' clocks, which the specification places ahead of their
  output registers; the latest are one register group in the channel CH2W
  behind five balancing buffers that the tree stage adds on the placement's
  estimate.
* `placed_cells` (own): 51,189 cells placed against the estimate of 31,000.

Attempts on this floorplan at setup after routing: release 1.0 at maximum RC
(-1.122 ns; its repair could not buffer), release 1.1 with margins, a second
repair at global route and the global router's estimate in the repair stage
(-0.491 ns; every net routed again after the repair), release 1.2 keeping the
unchanged wires (-0.619 ns; the changed nets' own routes), and release 1.3
repairing again on each routed result (-0.051 ns after three rounds), and
wider setup margins in the repair (first round -0.245 ns against -0.197 at the
same round; run record "Setup margins in the repair stage"). The repair's
estimate of a net that it changes reads about 40% below the net's new detailed
route, and the more nets a round changes, the more its route gives back. Next
fixes at that cause, not run: repair the known paths (the collar compare of
`event_a_low`, the waveform's `bin_hit` registers, whose last gate drives a
0.1 pF wire) before routing, so that the routed layout needs fewer changes;
keep the cells around a change from moving; or scale the estimate of a changed
net to what the router gave the nets of the round before. For the skew, the
tree stage now clones each clock gate at its taps and sets the macros' leads
before hold repair (run record "Clock gates cloned at the taps"). On the
placement's estimate that took the skew from 0.529 to 0.515 ns at the slow
corner and the insertion delay from 2.572 to 2.349 ns, and it has not been
routed or signed off. It also costs `u_waveform.bin_hit[2]` the late clock it
had, so setup at global route reads -0.011 ns until the bin compare is
retimed.

## Known weaknesses

* The repair stage's detailed routes of its changed nets took 35 to 60 minutes
  a round (the whole stage about 215 minutes in the 1.3 run), as long as or
  longer than a route of every net, since the router works over the whole die;
  each antenna round after it routes again (111 minutes for a first round with
  three antenna rounds in the margin run).
* A later repair round estimates the nets that it changes from the placement,
  whose Steiner trees do not go round the macros; its new buffers were legalised
  up to 142 um from where the resizer put them. In the trial on the 1.2 layout
  its route did not converge in 100 minutes (7 violations from the twenty-first
  iteration; run record "Repair rounds after routing (trial)"); in the 1.3 run
  every round converged.
* The timer inside the repair stage counts antenna diodes as fanout, which
  sign-off does not, so design repair buffers a few nets that sign-off would
  pass.
* The clock skew at the slow corner has been 0.61 to 0.66 ns in every release,
  with the tree's scripts unchanged; the tree stage balances on the placement's
  estimate, which does not predict the routed arrivals.
* One mutant of the draw survives: a clock gate's test enable stuck at 1
  (`u_lane_7.u_gate_datapath`). It changes no port and no macro pin in any
  cycle, only clock power, so no test from the ports or the memory models can
  catch it.
* The bench runs with its own models of the two SRAMs (`tb/memory_models.sv`),
  written to behave like the kit's functional model, so that the BIST runs can
  put a stuck-at cell in any memory. The BIST netlist run uses the kit's models.
* The BIST netlist run leaves out the wire delays into the antenna diodes'
  pins, since the kit has no model of the diode, and those into block ports.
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
