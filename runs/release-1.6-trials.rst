Release 1.6 trials
==================

One trial built the spares, the IDCODE cells and the clock-tree changes of
release 1.6 from a clean clone (commit 053d7da) at 8 threads, to judge them at
placement, at the tree stage and at global route before the release run. Its
global route stopped twice on tool errors, each caused by the way the flow met
a new kind of cell, and each fix went into the release.

Placement and tree stage
------------------------

Every spare and IDCODE step ran as planned, and the floorplan check passed on
the placed and the tree-stage databases::

  idcode place: 15 tie pairs held side by side
  spares: lane_0 61 cells (45 spares, 16 tie cells), 811.04 um2, on 244 cells of u_lane_0
  spares: store_south 15 cells (11 spares, 4 tie cells), 183.25 um2, on 38 cells of u_collar_event_a_low, u_collar_event_b_low
  spares: 884 cells in 16 regions, 11721.02 um2
  clock tree: 58 spare registers freed for the tree
  clock tree: 58 spare registers on 50 leaf nets, clocked 1.940 to 2.096 ns, dont_touch set again
  check_floorplan: ok   spares waveform: 61 cells as planned, in 55 squares of 20 um, all within 19.3 um of u_waveform
  check_floorplan: 58 spare registers left off the chains, since their inputs are tied until a fix uses them
  check_floorplan: ok   8 scan chains of 759 to 760 flops hold all 6077 scan flops
  check_idcode: PASS

With ``lane_5``'s spares removed from a copy of the placed database, the check
failed on each of the 12 kinds of that cluster (``FAIL spares lane_5: 0 xor2
cells, planned 8``) and ended ``FAILED, 12 problems``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 run
     - trial
   * - utilization after placement
     - 48.3%
     - 49.2% (spares 0.79 points)
   * - utilization after the tree and its repair
     - 53.8%
     - 55.1%
   * - setup and hold at the tree stage
     - +0.20, +0.02 ns
     - +0.18, +0.03 ns
   * - clock window on the estimate, slow and fast
     - 0.393, 0.271 ns
     - 0.407, 0.270 ns
   * - clock buffers spread from a neighbour
     - 360
     - 876
   * - smallest macro lead on the estimate, slow and fast
     - 0.100 (``grid_1``), -0.010 ns (``cal_even``)
     - 0.058 (``cal_even``), 0.003 ns (``grid_3``)

The tree stage grew by 18,500 um2 against release 1.5: the spares 11,721, the
clock buffers 3,467 (more buffers of the tree builder for the 58 spare sinks,
and more balancing), the hold buffers 1,192 and the logic 2,600 (synthesis of
the changed TAP moved ABC's mapping). The fast-corner leads of ``grid_2`` and
``grid_3`` are small on the estimate, as ``cal_even``'s was in release 1.5,
whose routed leads at the fast corner came out 0.024 to 0.074 ns.

Global route
------------

The first global route stopped in the hold pass of its repair::

  [INFO RSZ-0046] Found 94 endpoints with hold violations.
  [ERROR DRT-9419] Inst hold18446 not found in insts_set_
  [WARNING EST-0165] Exception during parasitic update: DRT-9419.
  Error: global_route.tcl, 121 DRT-9419

The hold pass had placed ``hold18446`` and the router's pin access, which the
stage builds before routing, did not know it when the parasitics were updated.
Release 1.5's pass repaired 20 endpoints there without this error. Hold is
repaired at the tree stage and on the routed extraction as well, so the stage
now repairs slew, load and setup only (``flow/route_hold.tcl``).

The second global route passed its repair (setup +0.331 ns after it, "No hold
violations found") and stopped in the antenna repair::

  [INFO GRT-0012] Found 350 antenna violations.
  [INFO GRT-0302] Inserted 128 jumpers for 123 nets.
  [INFO GRT-0012] Found 228 antenna violations.
  [ERROR ODB-0373] Attempt to connect iterm to dont_touch net spare_hit_tielo_11_net

The spares' tie nets had been marked ``dont_touch`` with their cells (design
review CR-27), and a marked net cannot take a diode. Only the cells are marked
now (CR-33). With every tie net unmarked, ``repair_design`` on the trial's
tree-stage database changed none of the 232 tie nets, so repair still leaves
them alone.

The third global route ran from the trial's tree-stage database with its tie
nets unmarked. It passed with no overflow, and its antenna repair ended with
none left::

  Metal2          237316        107720           45.39%             0 /  0 /  0
  Metal3          349246        183587           52.57%             0 /  0 /  0
  Metal4          432657        102275           23.64%             0 /  0 /  0
  Metal5          649987        126143           19.41%             0 /  0 /  0
  [INFO GRT-0012] Found 0 antenna violations.
  route report: global route after the second repair, slow and fast corners, flow constraints
  worst slack max 0.314
  worst slack min -0.045

Setup is +0.314 ns against release 1.5's +0.344 ns. Hold is -0.045 ns, since
this stage no longer repairs it; release 1.5's routed extraction read -0.005
ns after 8 hold buffers here, and its repair after routing brought hold to
+0.033 ns. The repair after routing now takes the whole hold repair of the
routed layout.

The landing check's placement step then failed on the IDCODE cells::

  check: FAIL u_tap.u_idcode_fields.u_manufacturer_0_high/VDD is not on VDD
  check: FAIL 55 more supply pins off their net

They are marked ``dont_touch`` before the floorplan step, and the grid's
global connection does not connect a marked cell. ``flow/idcode_place.tcl``
now joins their supplies with the mark lifted for the moment, and
``scripts/check_idcode.tcl`` holds their supply pins (it failed on the
trial's placed database and passed once the supplies were joined). The spares
were connected when they were made and passed.
