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

![Placed layout](doc/layout.png)

The picture is the placed database (`make doc/layout.png`): grid-table macros in
three rows with the lanes in the channels between them, the event store and
calibration macros at the top, hit bus pins on the west edge beside the top
channel, result pins on the east edge beside the logic region in the north-east.

## Status

The design is **not signed off**. The RTL, testbench, reference model, constraints
and the flow through placement are in place; clock tree, routing, GDS and the full
sign-off run are open. `signoff/pending` lists every open item with its reason.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | one event per 512 cycles | 491 cycles (bench `workload`, six passes) | signoff `--only bench`, d8e9e30 |
| pass turnaround | at most 7 cycles | 6 cycles over 96 pass ends | `tests/turnaround/run.sh`, d8e9e30 |
| bench | every run passes | 12 of 12 runs, 7 s of simulation | signoff `--only bench`, d8e9e30 |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | signoff `--only mutants`, d8e9e30 |
| scan chains (DR-4) | eight balanced chains, no synchronizer first stage at a chain end, shift intact | 723 and 7 x 722 flops hold all 5,777 scan flops; both patterns out intact | `tests/scan/run.sh`, run record "Scan shift through every chain" |
| coverage | 90% of lines and of branches | 99.3% of lines, 96.0% of branches | signoff `--only coverage`, 68e7617 |
| size | about 31,000 cells as placed | 46,663 placed, 0.728 mm2 (35,805 synthesized without ABC buffers); over the estimate at every allowed bin count, so `WAVEFORM_BINS` is 48 | run "48 bins, setup repair at placement" of the run table, 7b6eab9 |
| placed setup, slow corner, 5% OCV, 280 ps | WNS no worse than -0.47 ns in every mode | -0.011 ns in func, capture and mbist; +6.891 ns in shift | same run |
| hold | met at slow and fast | -0.663 ns at placement (SRAM data inputs; repaired after the clock tree, not yet built) | same run |
| outline | 1.6:1, 56% utilization | 2,644.96 x 1,653.10 um, 49.8% at placement (sized for 56% after tree and hold repair) | same run |
| region density (DR-9) | no channel fuller than L3 | CH1 48.6%, CH2 54.0%, L3 55.7%, CH3 51.3% | same run |
| grid read (DR-10) | about 1.0 ns of slack | 1.160 ns, `grid_0` A_DOUT[13] to `grid_0.dout_q[13]`, func and mbist | same run |
| early sign-off on the placed database | sdc, constrained, exceptions pass | 43/43, 33/33, 3/3 | `signoff run --early`, 7b6eab9 |
| skew, insertion delay | 0.6 ns, 3.0 ns | not measured by the own script yet; the stock tree of the routing trial reached flops at 2.7 ns and macros at 4.0 ns | run record "Clock tree and global routing trial" |
| routing | no overflow, signals on Metal1 to Metal5 | not met: 25,783 overflow at global route after a stock tree on Metal2 to Metal5; north-south wires find only the column gaps, because macros block Metal1-Metal4 and grid straps cover half of Metal5 over them | run record "Clock tree and global routing trial", a000143 |
| static IR drop | 2% at 1.25 times virus power | not measured: no routed grid yet | |
| DRC, LVS | clean | not run: no GDS yet | |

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
* Global routing at placement overflows; routing is the first work of the next
  stage.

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
