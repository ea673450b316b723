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

![Layout of release 1.7](doc/layout.png)

The picture is the final routed database of release 1.7 (drawn by
`scripts/layout_picture.tcl` as `make doc/layout.png` does, from the release
run's database): the grid columns at the west and east edges, the stacks at the
ends of the spine, the logic in the spine, and the wires that cross the macros
east to west on Metal5 (red).

## Release 1.7

Release 1.7 is the layout of commit 142cab5 (run record "Release 1.7 run").
Its flow ran in a clone of cfb799c with an empty build folder (`make final`,
18:28 to 20:40). That layout's sign-off failed on one macro input's slew, so
142cab5 adds a step to the repair stage, and the run's build folder was copied
to a clone of 142cab5, where the stage hooks redid the repair and final stages
and `make signoff SIGNOFF_RECORD=--record` ran (20:56 to 22:48). Every earlier
stage is the clean run's, with the same inputs. Sign-off judged the layout
whole: **SIGNOFF PASS**, 29 checks passed. Setup is +0.452 ns (func and mbist; capture +0.369 ns) at the slow corner and hold
+0.049 ns at the fast one. Every own layout check passed: the clock report (skew 0.589 ns at the slow corner and 0.220 ns at the fast one, insertion 2.367 and 1.009 ns, every macro clocked ahead of its output registers), the floorplan check (utilization 56.1% with the spares, every cluster of spares as planned), the IDCODE check, the tap check, the drop maps, the scan shift, the turnaround probe and the four-state checks. `signoff/pending` keeps one row, the cell count against the estimate. The figures are in
`runs/signoff.csv`. The commits after 142cab5 change documents, run records,
`signoff/pending`, the area-class script (`scripts/area_classes.tcl`,
which now names the repair stage's slew buffers) and the bench's `config`
case, which gains five events at the end for the tail's first bin
(`model/make_cases.py`; the release run's bench figures are from the case
before them).

The same layout was then built by one whole run from a clean clone of
15bc5c8 with an empty build folder (`make signoff SIGNOFF_RECORD=--record`,
every stage from synthesis, 2026-12-27): SIGNOFF PASS, 29 checks,
with `runs/signoff.csv` written back unchanged, the same figures in every
repair round and own check, and a layout picture without one pixel changed
(run record "Release 1.7 run", section "Whole run of 15bc5c8").

Release 1.7 changes, against release 1.6 (2894b5a):

* the ingest finishes a BIST request's held beats before the run: a first
  beat already in the bus or held register starts its event, held
  configuration beats are applied in bus order, and the ingest counts as idle
  only with both registers empty and `hit_ready` at 0 (`rtl/hit_port.v`,
  design review CR-36);
* the reset synchronizer samples `rst_n` for its assertion as for its
  release, a third register drives the reset tree, and `hit_ready`,
  `res_valid` and `res_data` are cleared from the synchronizer at the edge at
  which the tree falls, so they change only at `clk` edges on timed paths
  (`rtl/reset_sync.v`, `rtl/result_port.v`, design review CR-37); the
  interface's Resets section gives the edges;
* `rst_n` reaches only the synchronizer's first stage in functional and BIST
  mode, with a zero input delay under its 9.433 ns maximum delay, and the
  flow's constraints time it by the capture budget alone;
* the repair stage buffers every macro input still over its slew limit
  after the repairs (`flow/eco.tcl`);
* the bench adds `bist_full_rate`, `bist_first_beat`,
  `bist_grid_first_beat`, `bist_held_writes` and `reset_ports`, and its reset
  monitors follow the new edges, with a check in every run that the three
  port groups change only at a rising `clk` edge;
* the locked limits set the planned 31,000 cells, so sign-off's size check
  allows 46,500 synthesized cells.

Release 1.6 (layout of 2894b5a, SIGNOFF PASS) is described in its run record
"Release 1.6 run", and release 1.5 (6f645ba) in "Release 1.5 run".

### Skew budget

From `make skew-budget` (tree stage on the flow's estimate, routed with sign-off's
SPEF), release 1.6 against release 1.7, slow corner. Release 1.6's column is from
the run record "Release 1.6 run", release 1.7's from "Release 1.7 run"; the
per-tap tables of both corners are in `runs/release-1.7-skew-slow.txt` and
`runs/release-1.7-skew-fast.txt`.

| part | release 1.6 | release 1.7 |
|---|---|---|
| window over every register and macro clock pin | 0.517 ns (1.770 to 2.287) | 0.589 ns (1.778 to 2.366) |
| registers alone | 0.390 ns | 0.501 ns |
| tap-to-tap offsets of the ungated registers' medians | 0.216 ns | 0.177 ns |
| largest spread inside one tap | 0.296 ns | 0.288 ns |
| clone and leaf chains against their tap | +0.023 to +0.131 ns | +0.015 to +0.090 ns |
| routed against the tree stage's estimate, 1st to 99th percentile | -0.024 to +0.061 ns | -0.013 to +0.094 ns (median +0.042) |
| earliest macro ahead of the earliest register | 0.127 ns (`grid_5`) | 0.088 ns (`cal_even`) |
| macro leads over their output registers | 0.065 to 0.205 ns (fast: 0.030 to 0.081) | 0.080 to 0.191 ns (fast: 0.040 to 0.074) |

Routing moved the registers' clocks later against the tree stage's estimate
than in release 1.6 (median +0.042 ns), which takes the latest register to
2.366 ns.

### Area by class

From `make area-table`, standard cells without fill, in um2 (upsizing, port
buffers and antenna diodes, about 5,200 um2 together, are left out of the rows):

| class | release 1.6, final | release 1.7, synthesis and scan | before the tree | after tree and hold | global route | final |
|---|---|---|---|---|---|---|
| flops | 390,998 | 390,925 | 390,925 | 391,058 | 391,058 | 391,076 |
| logic | 268,756 | 268,145 | 268,145 | 268,303 | 268,304 | 268,337 |
| length-limit repeaters | 24,286 | 0 | 23,253 | 23,253 | 23,339 | 23,342 |
| other design repair | 30,449 | 0 | 23,226 | 23,226 | 28,541 | 30,418 |
| clock buffers | 51,251 | 0 | 0 | 52,153 | 52,153 | 52,153 |
| clock gates and clones | 13,849 | 771 | 771 | 13,541 | 13,541 | 13,541 |
| hold buffers | 24,560 | 0 | 0 | 20,722 | 20,722 | 25,344 |
| tie cells | 8,898 | 46,362 | 9,072 | 9,072 | 9,072 | 9,072 |
| spare cells and their ties | 11,721 | 0 | 11,721 | 11,721 | 11,721 | 11,721 |
| all standard cells | 830,652 | 706,203 | 729,438 | 815,255 | 822,800 | 830,255 |
| utilization | 56.1% | 47.7% | 49.2% | 55.0% | 55.5% | **56.1%** |

Without the spares the final layout holds 818,534 um2 (55.3%). The floorplan
check's target is 56%, with 4 points either side. The five slew buffers of the
repair stage are counted with the other design repair.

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

## Metal-only changes

The base layers carry spare cells and a metal-programmable IDCODE, so that a
fix or a revision mark after tape-out changes Metal1 to Metal5 and their vias
only. The specification's section "Metal-only changes" gives the plan and its
reasons, and `doc/integration.rst` the same for chip integration, with the
generated table of the spares of the signed layout.

* 16 clusters of spares stand where the logic of each lane, the compare and
  pass control, the waveform, the calibration and centroid, the hit and result
  ports, the TAP and BIST, and the two event-store channels is placed: 884
  cells and 11,721 um2. A full cluster holds 6 `inv_1`, 6 `nand2_1`, 6
  `nor2_1`, 4 `a21oi_1`, 2 `a22oi_1`, 8 `xor2_1`, 4 `mux2_1`, 3 `buf_2`, 2
  `buf_8` and 4 `sdfrbpq_1` registers with their tie cells. They are named
  `spare_<region>_<cell>_<n>`, so `get_cells spare_lane_3_*` finds one
  cluster.
* A fix uses a spare gate by moving its inputs from the tie net to the fix's
  nets and connecting its output. A spare register is already clocked by the
  tree, so its clock needs no change. Its reset and scan enable move to a
  nearby reset or `scan_en` net with at most 7 loads, and it joins one of the
  shortest scan chains if it is to be tested.
* Each of the IDCODE's 15 version and manufacturer bits has a kept `tiehi`
  and `tielo` side by side (`u_tap.u_idcode_fields.u_version_0_high` and
  `_low`). A new version moves each changed bit's connection to the
  neighbouring cell. The RTL of `idcode_fields`, the bench's expected IDCODE
  and the BIST netlist run change with it.
* The fix is synthesized from the changed RTL, made on the routed database by
  reconnecting spares and routing the changed nets again, and signed off with
  the base layers frozen against this release's database.

## Status

Every figure below is of release 1.7 (layout of 142cab5) and its release run
("1.7 run"), unless the row names another run. "Sign-off" is `signoff run
signoff/reconstructor.toml` in that run; "own" is the project's check named.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | one event per 512 cycles | 491 cycles (bench `workload`, six passes) | sign-off `bench`, `goals`, 1.7 run |
| pass turnaround | at most 7 cycles | 6 cycles | own `tests/turnaround/run.sh`, 1.7 run |
| bench | every run passes | 16 of 16 items on the RTL and the netlists; the extra bench's ten runs (`realign_edges`, `realign_traffic`, `realign_reset`, `gridwrite_passes`, `calwrite_passes`, `bist_full_rate`, `bist_first_beat`, `bist_grid_first_beat`, `bist_held_writes`, `reset_ports`) pass and count for coverage and mutants | sign-off `bench`, `gatesim`, 1.7 run |
| mutants | 85% of 30, 70% of 20 in control | pass (96.7%, control 100%); one survivor, a clock gate's test enable stuck at 1 (caught by the own `make clock-gates`; see Known weaknesses) | sign-off `mutants`, 1.7 run |
| clock gating | every gate passes exactly the edges its enable asks for in functional mode | pass: 25 of 25 gates, 22 runs, 6,278,787 gated edges, 0 missing, 0 extra; fails on a copy with one test enable tied high | own `make clock-gates` on the RTL of 142cab5 (as e0900b0) |
| coverage | 90% of lines and of branches | pass (lines 99.4%, branches 96.2%) | sign-off `coverage`, 1.7 run |
| equivalence, RTL match, structure, crossings | proved or matched | pass, with the spare registers and the IDCODE cells in the final netlist | sign-off `equiv`, `rtl`, `structure`, `crossings`, 1.7 run |
| power virus | back-to-back full events, three hits on every PMT, six passes, lanes and waveform toggling every beat, 14 macros busy | pass: grid macros 0.81 to 0.82 duty, calibration 1.0, event stores 0.52, waveform bins take 5.79 of 6 hits per realignment beat | own `make virus` at 142cab5 (the release 1.7 RTL) |
| power | plan's estimate 250 mW | 114.21 mW at the typical corner over the virus window (macros 64.73 mW; 1.6: 113.78 mW); own split 114.70 mW (+0.43%): macros 64.69, clock 25.37, registers 20.57, logic 4.06 mW | sign-off `power`, 1.7 run; own `make power-split` on the whole run of 15bc5c8 |
| static IR drop (DR-8) | 1.6% (19.2 mV) at virus power, fed only at the five taps | VDD 5.41 mV (0.45%), VSS 5.38 mV (0.45%), both in the south strip under the STS taps; each rail's five taps carry 95.2 mA, the centre taps 36.4 (VDD) and 36.7 mA (VSS), the outer ones 13.8 to 15.4 mA; at the macros' heads 1.94 to 5.21 mV, one head more than 20% above its ring (`grid_1`, 2.25 mV, +21.4% on VDD; 1.6: none); 13 of 357 clock clusters more than 20% above their ring (1.6: 8 of 387), at most 3.78 mV | sign-off `ir`, own `scripts/ir_map.py`, `make clock-drop` and the tap table of `make integration-tables`, 1.7 run; maps `doc/ir_after.png` (limit's scale) and `doc/ir_after_own_scale.png`, first grid `doc/ir_before.png` |
| outline | 1.6:1, 56% utilization, at most 4,310,000 um2 | 2,624.64 x 1,640.52 um (4,305,774 um2); 56.1% with the spares (830,255 um2 of cells in 1,481,189 um2 free); within the floorplan check's target of 56% (4 points either side) | sign-off `goals`; own `scripts/check_floorplan.tcl`, 1.7 run |
| floorplan | columns, orientations, halos, keep-outs, pin sides, no signal above Metal5, no port buffer over a column | pass, every item | own `scripts/check_floorplan.tcl`, 1.7 run |
| spares | the specification's mix in each of 16 regions, tied, `dont_touch`, spread | pass: 884 cells, 11,721 um2, every cluster as planned in 8 to 56 squares of 20 um, each spare within 22.8 um of its unit's cells | own `scripts/check_floorplan.tcl`, 1.7 run |
| IDCODE cells | 15 bits from kept tie pairs, 0x1524_3001 through the TAP | pass: 30 cells, each bit on the cell of its value, pairs 1.92 um apart; IDCODE read 0x1524_3001 in `tap_bist` and `resets` | own `scripts/check_idcode.tcl`; sign-off `bench`, `gatesim`, 1.7 run |
| scan chains (DR-4) | eight balanced chains, each ending on a flop that reset clears, shift intact | 759 to 760 flops a chain, 6,078 in all, the 58 unused spare registers off the chains; shift pass on the final database | own `tests/scan/run.sh`, 1.7 run |
| global route | no overflow, setup within about 0.1 ns before detailed routing | 0 overflow (Metal2 45.4%, Metal3 52.9%, Metal4 23.1%, Metal5 19.1%); setup +0.341 ns, hold -0.006 ns (hold left to the routed repair); routed extraction +0.026 ns, hold -0.035 ns; after three repair rounds +0.388 ns, +0.029 ns | flow logs `5_1_grt`, `5_3_fillcell`, `5_3_eco2`, `5_3_eco3`, 1.7 run |
| routing | no overflow, no violation, signals on Metal1 to Metal5 | pass | sign-off `routing`, 1.7 run |
| antennas | none | pass | sign-off `antenna`, 1.7 run |
| DRC, LVS | clean | pass, pass (macros are the kit's black boxes) | sign-off `drc`, `lvs`, 1.7 run |
| setup | no negative slack in any mode or corner | pass: slow +0.452 ns in func and mbist (the reset release, `u_reset_core.core_q` to the recovery check of `u_lane_2.grid_addr[2]`), +0.369 ns in capture (`rst_n` from the tester to the same check); typical +2.552 (capture +2.351), fast +3.241; shift +7.006; TNS 0 | sign-off `slack`, 1.7 run |
| hold | no negative slack in any mode or corner | pass; worst +0.049 ns (fast, the reset at `u_waveform.bin_count[47]`), +0.081 typical, +0.150 slow | sign-off `slack`, 1.7 run |
| electrical | Liberty's slew, capacitance and fanout limits; a buffer at every port | pass, 37 of 37 items (the first 1.7 layout failed on one macro input's slew; see the run record) | sign-off `electrical`, 1.7 run |
| clocks | built tree, clock slew at typical at most 150 ps, port registers near the mean arrival | pass, 32 of 32 items | sign-off `clocks`, 1.7 run |
| insertion delay | under 3.0 ns at the slow and fast corners | 2.367 ns slow, 1.009 ns fast | own `scripts/clock_report.tcl` with sign-off's SPEF, 1.7 run |
| skew | under 0.6 ns at the slow and fast corners, every macro no later than its output registers | 0.589 ns slow (earliest `cal_even` `A_CLK`), 0.220 ns fast; every macro ahead of its registers, by 0.080 to 0.191 ns slow and 0.040 to 0.073 ns fast (1.6: 0.517 and 0.184 ns) | same |
| hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF per corner, SDC per mode, activity; each read back | built and read back on the 1.7 layout (`make handoff`: PASS; GDS, LEF abstracts at the slow and fast corners, Liberty views, netlist, SPEF at three corners, SDC of four modes; read-back timing +0.452 and +0.150 ns at the slow corner, as sign-off's, and +3.239 and +0.051 ns at the fast one against sign-off's +3.241 and +0.049; activity SAIF of 20 MB over the virus window); not committed | own `make handoff` and `make integration-tables` on the 1.7 layout after the run |
| BIST through the TAP (DR-2) | March test on all 14 macros, faults flagged by macro | pass on the 1.7 layout with the slow corner's SDF from sign-off's extraction: clean 0x4000, `grid_5` fault 0x4020, `event_b_high` fault 0x6000 (1,118 s) | own `make bist-netlist` on the 1.7 database after the run |
| four-state reset | no control output unknown after reset | pass on the RTL and on sign-off's netlist | own `tests/xprop/run.sh`, 1.7 run |
| size | about 31,000 cells as placed | **48,300** standard cells placed, 884 of them spares; 45,441 synthesized, under sign-off's ceiling of 1.5 times the planned 31,000 (46,500) | sign-off `size`, 1.7 run; count by `scripts/area_classes.tcl` |

## Open items

`signoff/pending` lists what is not met, a row each with its figure and cause:

* `placed_cells` (own): 48,300 standard cells placed against the estimate of
  31,000, 884 of them spares (release 1.6: 48,146). Every allowed bin count is
  above the estimate (specification, size table); the tree and the repairs
  add about 9,200 cells.

Every other target of the specification is met by the release 1.7 run, as the
status table gives. Sign-off's size check (1.5 times the planned 31,000, so
46,500 synthesized cells) passes with 45,441.

## Known weaknesses

* The slow corner's clock window is 0.589 ns against the 0.6 ns limit in
  release 1.7 (release 1.6: 0.517 ns): the latest register moved from 2.287 to
  2.367 ns and the earliest pin is `cal_even`'s `A_CLK` at 1.778 ns. It was not
  traced in this run, and a later layout change can take it over the limit.
* The reset tree's release is now the worst setup path (+0.452 ns at the slow
  corner, `u_reset_core.core_q` to the recovery checks in `u_lane_2`), since
  it starts at a register and crosses the die in one cycle.
* A beat taken at the third `clk` edge after `rst_n` is sampled low is lost
  with the ingest, as the interface's Resets section states; a neighbour that
  counts it as delivered loses that event's remaining beats too.
* The repair stage's slew step buffers only the macro inputs that the flow's
  own timer lists over their limit (slow corner capacitance scaled by 1.12); a
  pin just under it there but over it in sign-off's extraction would be left.
  In the first release 1.7 layout the pin was over the limit in both.
* The four BIST-request runs fail on the RTL of 2894b5a at power-on, on the
  new reset edges, before their own cases start. Their failure on the lost
  event and the late writes was seen on 2894b5a with only the reset fix added,
  a tree made for the purpose and not kept (run record "Release 1.7 run",
  "New bench runs on earlier RTL"). `bist_held_writes` cannot see at
  the ports whether the held grid write landed before the run, since the run
  overwrites the tables; `bist_grid_first_beat` covers a grid write applied
  before the run.
* `make clock-drop` lists one macro head more than 20% above its ring in
  release 1.7 (`grid_1`, 2.25 mV, +21.4% on VDD), and 13 clusters of clock
  cells (at most 3.78 mV).
* The tree stage balances on the placement's estimate with the clock wire values
  of release 1.4's routed layer mix. In release 1.7 routing moved the registers'
  clocks by -0.01 to +0.09 ns against it;
  a change of the clock's routing layers would need the values measured again.
* The macros set the earliest clock pin (`cal_even`, 0.088 ns ahead of the
  earliest register at the slow corner); the spread inside one tap (0.288 ns)
  and the tap-to-tap offsets (0.177 ns) are the largest parts of the 0.589 ns
  window, and routing moved the registers' clocks by -0.013 to +0.094 ns
  against the tree stage's estimate (run record "Release 1.7 run").
* The repair stage's lead check after routing now trims a late macro's lead
  below its head (run record "Macro lead check below the heads"). Only the
  macros with a trim buffer between head and leaf can gain more than the
  leaf's size gives (about 0.036 ns), so a macro made later than that is only
  listed there, and only the tree stage can hang its head higher. The check
  reads the slow corner only.
* `make clock-drop` calls a cluster of clock cells a local hot spot when its
  drop is more than 20% above the ring 10 to 50 um around it. The 20% was set
  on release 1.5's map, where 0.4% of the logic cells stand that far above
  their own ring, and has not been tried on another design.
* The global-route stage repairs no hold, because its hold pass stopped the
  release 1.6 trial with DRT-9419 on a hold buffer that it had just placed
  (run record "Release 1.6 trials"). Hold is repaired at the tree stage and
  on the routed extraction, which now takes the whole hold repair of the
  routed layout.
* Unused spare registers are off the scan chains, and their tie nets are not
  marked `dont_touch` (the antenna repair must be able to add a diode), so
  only the cells are held against repair. The IDCODE pairs are placed `FIRM`,
  and a later script must lift that status to move them.
* The proof that would set aside the mutant `u_waveform.tail is never reset`
  takes about a minute and is undecided on a loaded machine, so the mutant
  counts as a survivor there (release 1.5 and 1.6 runs); release 1.4's run, a
  whole run of 6cfc40e on an idle machine and the release 1.7 run proved it
  and drew another. No port can show it: `tail` is cleared
  on the edge that starts the waveform's sums and is read by the divider only
  while the sums are held, so after any reset the divider sees a tail summed
  from 0. `realign_reset` resets the block in every cycle from 8 before to 16
  after the last grid rewrite, through the sums and the hold, and checks the
  next result whole and `res_data` at 0 after reset.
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
* `u_waveform.input_data[25:16]` is written but no longer read since the bin
  compare was retimed; synthesis removes it.
* The mutant of a clock gate's test enable stuck at 1
  (`u_lane_7.u_gate_datapath`) changes no port and no macro pin, only clock
  power, so sign-off's mutant run counts it as a survivor: its bench may not
  reach inside the design. Sign-off's help says that it sets aside a mutant
  that shows only when a clock gate's test pin rises where `[[inserted]]`
  holds that input at 0, as it holds `scan_en`, but it did not set this one
  aside. The own probe `make clock-gates` catches it (2,100,820 extra gated
  edges on a copy with the pin tied high). The probe never sees `scan_en` at
  1, since no bench run drives it.
* The bench runs with its own models of the two SRAMs (`tb/memory_models.sv`),
  written to behave like the kit's functional model, so that the BIST runs can
  put a stuck-at cell in any memory. The BIST netlist run uses the kit's models.
* The BIST netlist run leaves out the wire delays into the antenna diodes'
  pins, since the kit has no model of the diode, and those into block ports.
* The flow's own `6_final.v` leaves out the antenna diodes. Since release 1.5 no
  instance shares its name with a net (`scripts/rename_nets.tcl` renamed none),
  and the file compiles in Icarus and Verilator again, but the hand-off views,
  the integration tables, the activity, the BIST run and the four-state check
  of the final netlist still use the netlist that sign-off exports.
* The units' areas are kept only loosely: incremental placement lets about as
  many cells drift out of their areas as were moved into them. Only the stack
  channels are cleared again after placement.
* The global router blocks its own top routing layer over every macro, so it is
  given TopMetal1 with no capacity, and detailed routing stops at Metal5.
* The memory enable rule around every change of `A_BIST_EN` (design review DR-2)
  was checked by a unit harness of the BIST controller with two macro models.
* `early_stop` changes only the pass count, never a result, so its effect is seen
  only in the cycle counts.
* `.ci/run` takes `$PDK_ROOT`, `$FLOW_HOME` and the tools from the machine's
  environment, and installs pytest with `python3 -m pip`, so it needs a Python
  that accepts that install (the machine's pyenv Python). A dry run of 2f0506f
  with a bare environment (`env -i`, only the system `PATH`) stopped there on
  Debian's own Python 3.13 ("externally-managed-environment"); with the machine's
  environment and an empty HOME it passed, 9 of 9 steps in 20.5 minutes.

## Test command

`make test` is the project's test command, and `.ci/run` runs it on every
landing. It runs:

1. the reference model's checks (`pytest tests/model`);
2. `signoff run signoff/reconstructor.toml --only lock,design,bench,coverage,mutants`;
3. the pass turnaround probe on the workload (`tests/turnaround/run.sh`), which
   fails above 7 cycles;
4. the clock gate probe (`tests/clock_gates/run.sh`), which repeats every run of
   the bench and of the extra bench with a checker on each `clock_gate`
   instance. While `scan_en` is 0, a gate must pass exactly the rising edges of
   `clk` at which its enable is 1. The probe fails on a missing or extra gated
   edge, on a failed run, and on any instance of the RTL that was not seen both
   enabled and held. It catches the mutant of a clock gate's test enable stuck
   at 1, which no port shows and which sign-off's mutant run keeps as a survivor;
5. a four-state Icarus simulation of the RTL from both resets
   (`tests/xprop/run.sh`), which fails when a control output (`hit_ready`,
   `res_valid`, `tdo`, `scan_out`) is unknown after reset;
6. the flow through placement (`make ci-place`), which fails on an unconstrained
   endpoint, a constraint that matches nothing, an illegal macro or an unconnected
   supply;
7. `signoff run --early` on the placed database;
8. `make check-floorplan`, which holds the placed design and the flow settings to
   the floorplan and scan targets;
9. the scan shift simulation (`tests/scan/run.sh`): it traces the eight chains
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
build the hand-off views, and `make skew-budget` and `make area-table` split the
clock window by tap and the cell area by class at each saved stage.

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
