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

![Layout of release 1.0](doc/layout.png)

The picture is the final routed database of release 1.0 (`make doc/layout.png`,
from the release run's database): the grid columns at the west and east edges,
the stacks at the ends of the spine, the logic in the spine, and the wires that
cross the macros east to west on Metal5 (red).

## Release 1.0

Release 1.0 is commit 853cf5d. The release run (`make signoff
SIGNOFF_RECORD=--record` on a clean checkout; run record "Release run") built its
layout to GDS and judged it whole: **SIGNOFF OPEN**, 27 checks passed, and two are
open in `signoff/pending`, setup slack at the slow corner and slew and capacitance
limits. The block is **not signed off**. The run is not one uninterrupted run of
one commit: it was fast-forwarded twice before later stages and resumed once from
the repair stage after routing, each time with changes to later stages' scripts
only (run record "Release run"). Its figures are in `runs/signoff.csv`, written by
that run. Of the project's own layout checks in the same run, the tap, drop-map,
floorplan, scan-shift, turnaround and four-state checks passed and the clock
report failed (skew 0.614 ns at the slow corner), so `make signoff` ended with an
error. The commits after 853cf5d change the BIST netlist conversion, the clock
report's count of unannotated drivers, the hand-off netlist's default and the
documents, not the layout.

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

Every figure below is of release 1.0 (853cf5d) and its release run, unless the
row names another run. "Sign-off" is `signoff run signoff/reconstructor.toml` in
that run; "own" is the project's check named.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | one event per 512 cycles | 491 cycles (bench `workload`, six passes) | sign-off `bench`, release run |
| pass turnaround | at most 7 cycles | 6 cycles over 96 pass ends | own `tests/turnaround/run.sh`, release run |
| bench | every run passes | 16 of 16 items on the RTL; gate-level 24 of 24 on the synthesized and final netlists | sign-off `bench`, `gatesim`, release run |
| mutants | 85% of 30, 70% of 20 in control | pass; one survivor, a clock gate's test enable stuck at 1 | sign-off `mutants`, release run |
| coverage | 90% of lines and of branches | pass | sign-off `coverage`, release run |
| equivalence, RTL match, structure, crossings | proved or matched | pass | sign-off `equiv`, `rtl`, `structure`, `crossings`, release run |
| power virus | back-to-back full events, three hits on every PMT, six passes, lanes and waveform toggling every beat, 14 macros busy | pass: waveform bins change on 768 of 768 realignment beats, lanes on at least 99.49% of beats, grid macros 0.81 to 0.82 duty, calibration 1.0, event stores 0.52 | own `make virus` at 000acf8 |
| power | plan's estimate 250 mW | 112.92 mW at the typical corner over the virus window; split: macros 64.7, clock 25.7, registers 19.3, logic 3.7 mW (specification, power section, for the difference) | sign-off `power`, release run; own `make power-split` in the release checkout (853cf5d) |
| static IR drop (DR-8) | 1.6% (19.2 mV) at virus power, fed only at the five taps | VDD 5.43 mV (0.45%), VSS 5.16 mV (0.43%); first grid 5.74 and 5.91 mV | sign-off `ir`, release run; own `scripts/ir_map.py` (`doc/ir_after.png`, `doc/ir_before.png`) |
| outline | 1.6:1, 56% utilization, at most 4,310,000 um2 | 2,624.64 x 1,640.52 um (4,305,774 um2); 56.4% (835,658 um2 of cells in 1,481,189 um2 free) | sign-off `goals`; own `scripts/check_floorplan.tcl`, release run |
| floorplan | columns, orientations, halos, keep-outs, pin sides, no signal above Metal5 | pass | own `scripts/check_floorplan.tcl`, release run |
| scan chains (DR-4) | eight balanced chains, each ending on a flop that reset clears, shift intact | 722 to 723 flops a chain, 5,777 in all; shift pass on the final database | own `tests/scan/run.sh`, release run |
| global route | no overflow, setup within about 0.1 ns before detailed routing | 0 overflow (Metal2 44.7%, Metal3 48.8%, Metal4 23.6%, Metal5 18.7%); setup -0.439 ns at maximum RC: **missed** | flow log `5_1_grt`, release run |
| routing | no overflow, no violation, signals on Metal1 to Metal5 | 0 router violations after the repair stage's reroute; pass | sign-off `routing`, release run |
| antennas | none | 0 after two rounds (507 diodes); pass | sign-off `antenna`, release run |
| DRC, LVS | clean | pass, pass (macros are the kit's black boxes) | sign-off `drc`, `lvs`, release run |
| setup | no negative slack in any mode or corner | **-1.1224 ns** (TNS -3.27 ns, 9 endpoints) in func, capture and mbist at the slow corner, worst `u_collar_grid_0.expected_q` to `u_collar_event_b_high.fail`; typical +2.478, fast +3.188; shift +7.165 | sign-off `slack`, release run (open) |
| hold | no negative slack in any mode or corner | pass; worst +0.0098 ns (capture, fast) | sign-off `slack`, release run |
| electrical | Liberty's slew, capacitance and fanout limits | **123 slew and 12 capacitance misses** at the slow corner (worst 2.44 ns at `event_a_low`'s address pins, limit 0.595; 627 fF at `fanout18397`, limit 300) | sign-off `electrical`, release run (open) |
| clocks | built tree, clock slew at typical at most 150 ps, port registers near the mean arrival | pass | sign-off `clocks`, release run |
| insertion delay | under 3.0 ns at the slow and fast corners | 2.506 ns slow, 1.076 ns fast | own `scripts/clock_report.tcl` with sign-off's SPEF at 084eeed, on the release database |
| skew | under 0.6 ns at the slow and fast corners | **0.614 ns slow**, 0.246 ns fast; every macro clocked no later than its output registers at both corners | same |
| hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF per corner, SDC per mode, activity; each read back | built and read back (`make handoff`: PASS); not committed | own `make handoff HANDOFF_NETLIST=...` in the release checkout (853cf5d), with sign-off's netlist, which 084eeed makes the default |
| BIST through the TAP (DR-2) | March test on all 14 macros, faults flagged by macro | pass with the slow corner's SDF from sign-off's extraction: clean 0x4000, `grid_5` fault 0x4020, `event_b_high` fault 0x6000 | own `make bist-netlist` at 743a16c on the release database |
| four-state reset | no control output unknown after reset | pass on the RTL and on the final netlist | own `tests/xprop/run.sh`, release run |
| size | about 31,000 cells as placed | **50,345** cells in the final netlist (44,943 synthesized); the specification's size table gives each unit's planned and synthesized cells | sign-off `size` (under 1.5 times the plan), release run |

## Open items

`signoff/pending` lists what is not met, a row each with its figure and cause:

* `reconstructor:slack`: setup -1.1224 ns at the slow corner on the event
  stores' collar compare trees and the waveform's `bin_hit` paths. The repair
  after routing can only resize gates there (its buffering fails on every
  driver, `RSZ-0075`), and its figure before the reroute (-0.481 ns) is worse
  after it (run record "Release run").
* `reconstructor:electrical`: slews and capacitance over the limits on nets
  that the repair after routing split or could not buffer: its long-wire
  buffers are placed and sized against the parasitics of the net that they
  split (`wire18285`, a `buf_1` 510 um from `event_a_low`'s address pin, 2.44 ns),
  and placement's fanout buffers span up to 1 mm (`fanout18397`, 627 fF).
* `clock_skew` (own): 0.614 ns at the slow corner against 0.6 ns.
* `placed_cells` (own): 50,345 cells against the estimate of 31,000.

Attempts on this floorplan at setup and at the repair after routing: the
first grid (repair stopped in its reroute), the wide grid at nominal RC
(-0.366 ns before its reroute, stopped in it), and release 1.0 at maximum RC
(-1.122 ns signed). The next fix is a repair on the new nets' own parasitics
after the reroute (a second extraction and repair), which none of the three
made.

## Known weaknesses

* The signed layout is not one uninterrupted `make signoff` of one commit (see
  Release 1.0); a single clean run of 853cf5d has not been made.
* Global route started detailed routing at -0.439 ns, outside the 0.1 ns that
  the plan sets.
* One mutant of the draw survives: a clock gate's test enable stuck at 1
  (`u_lane_7.u_gate_datapath`). It changes no port and no macro pin in any
  cycle, only clock power, so no test from the ports or the memory models can
  catch it.
* The bench runs with its own models of the two SRAMs (`tb/memory_models.sv`),
  written to behave like the kit's functional model, so that the BIST runs can
  put a stuck-at cell in any memory. The BIST netlist run uses the kit's models.
* The BIST netlist run leaves out the wire delays into the 1,064 antenna
  diodes' pins (at most 0.599 ns), since the kit has no model of the diode, and
  the 75 into block ports. It ran at 743a16c, after the release commit, on the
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
