Collar registers kept apart
===========================

The BIST broadcast makes the address, data, enable, expected and compare
registers of all 14 collars equal, and flat synthesis merged them. At
commit 999408c the netlist held 37 collar registers in all: 15 named after
``u_collar_grid_0``, 8 after ``u_collar_cal_even`` (address bits 0 to 4 of
every collar among them), 3 after ``u_collar_event_b_high``, and only its fail
flag for each of the other 11. One register beside
``grid_0`` thus drove the compare of every collar, which was the worst path
of release 1.0 (-1.122 ns) and of release 1.3's first repair round
(``u_collar_event_a_low.fail``, -0.947 ns after design repair).

Fix (2d0250f): ``flow/synth_collars.tcl`` runs before synthesis through
``SYNTH_CANONICALIZE_TCL`` and sets ``keep`` on every process of the collar
modules. The flops that ``proc`` builds from them inherit the attribute, and
``opt_merge`` leaves kept cells alone. A first version ran ``proc`` itself
and marked the flops, but ``opt_clean -purge`` then dropped internal
register names that alias an output port, for example
``u_tap.u_core_reset_sync.stage_2``, which the crossing list names, so the
processes are marked instead. No other register name changes, apart from the
lane registers in the last paragraph. The script stops synthesis when no
collar process matches (tried on a small design whose collar module had
another name). The stage-hook list now includes the synthesis checkpoint, so
a change of the script redoes synthesis, as the log of a later run shows::

   stage hooks: flow/synth_collars.tcl changed or unrecorded, 1_1_yosys_canonicalize.rtlil is redone
   synth_collars: 7 processes kept in the collar modules

A first placement of the separate registers, without the step below, left 17
or 18 of each grid collar's 20 registers in its channel and 12 or 13 of each
event-store collar's 19 in its stack's channel. The fail flag, ``clear_q``
and in some collars ``compare_q`` stood beside the controller
(``u_collar_grid_0.fail`` at x = 1,553 um, about 760 um from its channel),
and the worst collar path in ``mbist`` was the compare of ``event_b_high``
(+1.069 ns, placement estimate) with a long wire inside the compare tree.
``flow/regions.tcl`` now moves each collar's registers, and the gates that
feed nothing but them, back into the collar's box after the areas are placed
(3 to 61 cells a collar).

Runs: ``taskset -c 6-9 make synth NUM_CORES=4`` and ``make place`` at
2d0250f, then ``make flow-reports``, ``make ci-place`` and ``make
check-floorplan`` on the same database, all with 4 threads. The merged
column is ``make synth FLOW_VARIANT=before SYNTH_CANONICALIZE_TCL=`` at
999408c. Slack is at the slow corner with ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - merged (999408c)
     - kept apart (2d0250f)
   * - collar registers
     - 37
     - 274 (20 for each grid collar, 19 for each 64-word one)
   * - flops outside the collars
     - 5,841
     - 5,841
   * - synthesized cells (without buffers)
     - 44,943 (35,793)
     - 45,458 (36,142)
   * - scan chains
     - not run
     - 6 of 752 and 2 of 751 flops, 6,014 in all
   * - farthest collar register from its macro
     - not run
     - 98 um (``u_collar_cal_odd``); three registers at a channel's open end,
       up to 8 um past the macro's edge, the rest in their box
   * - worst collar path, mbist, setup
     - not run
     - +2.146 ns (``u_collar_event_b_high.expected_q`` to its ``fail``)
   * - setup WNS at placement, func and mbist
     - not run
     - +0.166 ns
   * - setup WNS at placement, capture
     - not run
     - -0.133 ns, TNS -0.154 ns
   * - routing congestion at global placement
     - not run
     - 1.0995

The capture miss is the recovery of ``u_collar_grid_1.fail`` from ``rst_n``,
which in that mode bypasses the reset synchronizer and reaches the collars in
the channels through a chain of size-1 buffers from placement. The only
other endpoints under zero are two registers of ``u_collar_cal_even``
(-0.011 ns). The flow's own constraints bound these paths by a
set_max_delay of 9.433 ns instead, so capture must be read again after the
repair that follows the clock tree.

The synthesized netlist passed the March C- run at zero delay (``make
bist-netlist BIST_NETLIST=.../1_2_yosys.v BIST_TIMING=zero``, 33 s): a clean
run and stuck bits in ``grid_5`` and ``event_b_high``, each flagged as
expected. Not run: the clock tree, routing and sign-off. Sign-off's
equivalence check compares the final netlist with the synthesized one, and
stopped on the missing ``6_final.odb``, so the netlist was not proved equal
to the RTL here.

Synthesis still merges equal registers across the lanes (``u_lane_*.point``,
``realign_pass``, ``input_realign``). Their count is the same as before, but
the surviving names moved between lanes, since ``opt_merge`` meets the cells
in another order.
