Event reconstructor constraints
===============================

The block is timed in four modes, each read from its own SDC in ``constraints/``.
``func.sdc``, ``shift.sdc``, ``capture.sdc`` and ``mbist.sdc`` set the core period
and port budgets of their mode and hold the test ports by case analysis. Each then
sources ``common.sdc``, which creates ``core_clk`` on ``clk`` and ``tck`` on
``tck``, sets the uncertainty, derates, drivers and loads, gives every port its
delay, and bounds the crossings between the two clocks. The periods and the port
budgets are given in *Event reconstructor specification*, Clocking and Timing
budgets. The flow reads ``flow.sdc`` instead, which is described at the end.

This record lists every exception of the four modes with its reason, and the
endpoints and startpoints that it matches. You can check from the counts that each
exception reaches only what its reason names. The figures of the case analysis,
the path exceptions and the counts are from the final database of release 1.7
(layout of 142cab5) and the sign-off run on it. The figures under Scan enable,
and the time of the ``scan_en`` net under Implementation constraints, are from the
final database of an earlier layout, with the macros in rows, and were not taken
again.

Case analysis
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 40

   * - port
     - modes and value
     - reason
     - what the constant takes out
   * - ``test_mode``
     - 0 in ``func`` and ``mbist``, 1 in ``shift`` and ``capture``
     - The port selects the reset path in ``reset_sync`` and is static for a whole
       test session.
     - Its own paths, through the select of the reset multiplexer, to the 1,538
       ``RESET_B`` pins of the core reset: 1,536 core-domain flops and the two
       flops of the TAP's core-reset synchronizer.
   * - ``scan_en``
     - 0 in ``func``, ``capture`` and ``mbist``
     - The scan enable is low in functional operation, in BIST and from the launch
       to the capture edge.
     - Its own paths to the ``SCE`` pins of the 6,078 scan flops and of the 25
       clock gates with their 414 clones (6,517 endpoints).
   * - ``rst_n``
     - 1 in ``shift``
     - The reset stays released while the chains shift.
     - Its paths to the same 1,538 ``RESET_B`` pins and to ``D`` of
       ``u_reset_core.stage_1`` (1,539 endpoints).

``scan_en`` is free in ``shift``, so that its own net is timed there (see Scan
enable below).

Path exceptions
---------------

Every path exception is a ``set_max_delay`` with ``-ignore_clock_latency`` and a
hold-only ``set_false_path`` on the same points. No path exception is set between
two registers of one clock.

.. list-table::
   :header-rows: 1
   :widths: 16 14 34 36

   * - lines
     - modes
     - reason
     - what it matches
   * - ``common.sdc`` 58 and 60, ``trst_n``
     - all
     - ``trst_n`` is asynchronous to ``tck``. It is released while ``tck`` is
       low, half a period before the next rising edge, so the release must reach
       every register within 9.433 ns, and there is no hold relation.
     - The ``RESET_B`` pins of the 99 ``tck`` registers of ``u_tap`` and the input
       of one antenna diode on the ``trst_n`` net (100 endpoints), from the one
       startpoint ``trst_n``.
   * - ``common.sdc`` 66 and 68, ``tck`` to ``core_clk``
     - all
     - Each path ends on the first stage of a two-flop synchronizer, so only its
       wire delay must stay under one core period.
     - ``D`` of ``u_start_request_sync.stage_1`` and ``u_status_ack_sync.stage_1``,
       from ``start_request`` and ``status_seen``.
   * - ``common.sdc`` 75 and 78, ``core_clk`` to ``tck``
     - all
     - Synchronizer first stages, the status word that ``tck`` loads only after
       its toggle has passed a synchronizer, and the core reset that clears the
       TAP's own reset synchronizer.
     - 37 endpoints: ``D`` of 33 ``status_word`` bits, of
       ``u_start_ack_sync.stage_1`` and of ``u_status_toggle_sync.stage_1``, and
       ``RESET_B`` of both flops of ``u_core_reset_sync``. The 36 startpoints are
       the 33 ``status_held`` bits, ``start_ack``, ``status_toggle`` and
       ``u_reset_core.core_q`` (``rst_n`` itself in ``capture``).
   * - ``func.sdc`` 22 and 24, ``mbist.sdc`` 27 and 29, ``rst_n``, each after a
       zero input delay (``func.sdc`` 21, ``mbist.sdc`` 26)
     - ``func``, ``mbist``
     - ``rst_n`` is asynchronous to ``clk``. It reaches only the first stage of
       ``u_reset_core``, which samples it in two stages and asserts and releases
       the core reset at ``clk`` edges, so its wire delay must stay under one core
       period and there is no hold relation. The input delay only gives the path a
       start at the pin.
     - ``D`` of ``u_reset_core.stage_1``, and the bypass input of the reset
       multiplexer, where the path ends because ``test_mode`` is 0 (2 endpoints,
       1 startpoint).

Bit 17 of the status word is set by the TAP itself and never loaded from the core,
so synthesis removed that bit of ``status_word`` and ``status_held``, and the word
has 33 flops. In ``shift`` the two ``RESET_B`` pins of ``u_core_reset_sync`` are
constant, because ``rst_n`` is held at 1 and ``test_mode`` routes it past the core
synchronizer. The crossing bound then matches 35 endpoints and 35 startpoints.

Counts
------

The table is written by ``scripts/exception_counts.tcl``. It reads each mode's SDC
in an OpenROAD session of its own on the database, finds every exception with its
file and line, and counts the endpoints and startpoints of the paths that it
selects. A ``set_max_delay`` is counted on its setup paths, and a hold-only false
path on the setup paths of the same points, which it leaves in place. A case
analysis is lifted while the held port's own paths are counted. The script fails on
an exception that matches no endpoint, on a command that it cannot count, and when
its totals differ from the sign-off run's. It takes about 3 minutes:

.. code-block:: text

   EXCEPTION_DB=build/flow/results/ihp-sg13g2/reconstructor/columns/6_final.odb \
     openroad -exit -no_splash -no_init scripts/exception_counts.tcl

``EXCEPTION_DB`` defaults to the database named in the sign-off configuration,
``EXCEPTION_RUN`` (the sign-off run to compare with) to ``build/signoff/reconstructor``,
and the table and the endpoint lists of each mode go to ``EXCEPTION_OUT``
(``build/constraints/exceptions``).

.. Generated by scripts/exception_counts.tcl from 6_final.odb and the
   SDC of func, shift, capture, mbist. Do not edit by hand.

.. list-table::
   :header-rows: 1

   * - line
     - command
     - ``func``
     - ``shift``
     - ``capture``
     - ``mbist``
     - endpoints by unit and pin
   * - ``func.sdc:9``
     - case 0
     - 1538 / 1
     - -
     - -
     - -
     - ``RESET_B`` 1538
   * - ``func.sdc:11``
     - case 0
     - 6517 / 1
     - -
     - -
     - -
     - ``SCE`` 6517
   * - ``common.sdc:58``
     - max delay 9.433
     - 100 / 1
     - 100 / 1
     - 100 / 1
     - 100 / 1
     - ``top A`` 1, ``u_tap RESET_B`` 99
   * - ``common.sdc:60``
     - false path, hold
     - 100 / 1
     - 100 / 1
     - 100 / 1
     - 100 / 1
     - ``top A`` 1, ``u_tap RESET_B`` 99
   * - ``common.sdc:66``
     - max delay 9.433
     - 2 / 2
     - 2 / 2
     - 2 / 2
     - 2 / 2
     - ``u_tap D`` 2
   * - ``common.sdc:68``
     - false path, hold
     - 2 / 2
     - 2 / 2
     - 2 / 2
     - 2 / 2
     - ``u_tap D`` 2
   * - ``common.sdc:75``
     - max delay 9.433
     - 37 / 36
     - 35 / 35
     - 37 / 36
     - 37 / 36
     - ``u_tap D`` 35, ``u_tap RESET_B`` 2
   * - ``common.sdc:78``
     - false path, hold
     - 37 / 36
     - 35 / 35
     - 37 / 36
     - 37 / 36
     - ``u_tap D`` 35, ``u_tap RESET_B`` 2
   * - ``func.sdc:22``
     - max delay 9.433
     - 2 / 1
     - -
     - -
     - -
     - ``top A1`` 1, ``u_reset_core D`` 1
   * - ``func.sdc:24``
     - false path, hold
     - 2 / 1
     - -
     - -
     - -
     - ``top A1`` 1, ``u_reset_core D`` 1
   * - ``shift.sdc:9``
     - case 1
     - -
     - 1538 / 1
     - -
     - -
     - ``RESET_B`` 1538
   * - ``shift.sdc:11``
     - case 1
     - -
     - 1539 / 1
     - -
     - -
     - ``D`` 1, ``RESET_B`` 1538
   * - ``capture.sdc:9``
     - case 1
     - -
     - -
     - 1538 / 1
     - -
     - ``RESET_B`` 1538
   * - ``capture.sdc:14``
     - case 0
     - -
     - -
     - 6517 / 1
     - -
     - ``SCE`` 6517
   * - ``mbist.sdc:9``
     - case 0
     - -
     - -
     - -
     - 1538 / 1
     - ``RESET_B`` 1538
   * - ``mbist.sdc:11``
     - case 0
     - -
     - -
     - -
     - 6517 / 1
     - ``SCE`` 6517
   * - ``mbist.sdc:27``
     - max delay 9.433
     - -
     - -
     - -
     - 2 / 1
     - ``top A1`` 1, ``u_reset_core D`` 1
   * - ``mbist.sdc:29``
     - false path, hold
     - -
     - -
     - -
     - 2 / 1
     - ``top A1`` 1, ``u_reset_core D`` 1

Each mode gives endpoints / startpoints. The path exceptions, case analysis
aside, match 282 endpoints in ``func``, 274 in ``shift``, 278 in ``capture`` and 282 in ``mbist``,
1116 in all.

The sign-off run on this database reported 1,116 excepted endpoints, and the
script counts 1,116, with the same sum in each mode (282, 274, 278 and 282).
Sign-off counts every path exception on its own in every mode in which it matches,
so an endpoint under a ``set_max_delay`` and its hold-only false path is counted
twice, and the six exceptions of ``common.sdc`` are counted once in each mode. The
distinct endpoints under a path exception are 141 in ``func`` and ``mbist``, 137 in
``shift`` and 139 in ``capture``. Case analysis is not part of the figure.

Scan enable
-----------

``scan_en`` drives the ``SCE`` pin of every scan flop and of every clock gate
(``sg13g2_slgcp_1``), so it switches the whole core between shift and capture. Its
net is timed in ``shift``, at the shift period and with the scan ports' budget of
40% of it outside. The other modes hold it at 0.

The block is tested with launch on capture. The tester must drive the sequence
below, and each step is covered by the constraint named in it.

#. The chains shift at 40 ns with ``scan_en`` at 1 (``shift``).
#. ``scan_en`` falls within 16 ns after the last shift edge. It must reach every
   ``SCE`` pin after the hold time of that edge (hold in ``shift``) and before the
   next clock edge.
#. The launch edge comes no earlier than one shift period after the last shift
   edge, so the fall of ``scan_en`` is timed by the setup check of ``shift``
   against the next edge, 40 ns later.
#. The launch and capture edges come 9.433 ns apart with ``scan_en`` at 0. The
   paths between them, and those from the last shift edge to the launch edge, are
   timed in ``capture`` at 9.433 ns.
#. ``scan_en`` rises within 16 ns after the capture edge, and the first shift edge
   of the unload comes no earlier than one shift period later (setup and hold in
   ``shift``).

Launch on shift cannot be used, because ``scan_en`` would then have to fall
within one core period. Its net alone took up to 10.5 ns inside the block at the
slow corner on the final database of the macro-rows layout.

Freeing ``scan_en`` in ``shift`` adds only its own endpoints (5,802 on the
macro-rows layout, 6,517 on release 1.7). The Liberty setup and hold checks on
``D`` of the scan flops carry no condition on ``SCE``, so the functional paths were
already timed at 40 ns in ``shift`` while ``scan_en`` was held at 1. The figures
below are from OpenROAD on the final database of the macro-rows layout, with the
parasitics of its sign-off run, the PDK's Liberty and the ``shift`` SDC with and
without the case analysis on ``scan_en``, one session a corner. They come from
``report_checks -from [get_ports scan_en]`` and from the worst slack and the
violating endpoints of the whole mode.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - ``shift``, final database of the macro-rows layout
     - ``scan_en`` held at 1
     - ``scan_en`` free
   * - ``scan_en`` endpoints (slow, fast)
     - none
     - 5,802, 5,802
   * - worst ``scan_en`` setup slack, slow corner
     - none
     - 12.168 ns (``u_hit_port.u_bus_gate``)
   * - worst ``scan_en`` hold slack, fast corner
     - none
     - -0.001 ns (``u_lane_0.hit_odd[11]``)
   * - setup WNS of the mode, slow corner
     - 6.271 ns
     - 6.271 ns
   * - hold WNS of the mode, fast corner
     - -0.763 ns
     - -0.763 ns
   * - endpoints with a hold miss, fast corner
     - 457
     - 458
   * - endpoints with a hold miss, slow corner
     - 165
     - 165
   * - pins over the slew or capacitance limit, slow corner
     - 1,567
     - 1,571

The one new hold miss is 1 ps on a lane flop whose clock comes through the lane's
clock gate, 0.7 ns after the mean arrival from which the port budget counts. The
four new slew and capacitance misses lie on the ``scan_en`` buffer tree (the worst
a 6.2 ns slew at ``place16932``), which no mode checked while ``scan_en`` was held
everywhere. Both are left to the repair of the next layout, which sees these
checks through ``flow.sdc``. The typical corner was not run for these figures.

Implementation constraints
--------------------------

``flow.sdc`` is read by every step of the flow. It has the functional clocks and
budgets of ``func`` and leaves ``test_mode`` and ``scan_en`` free, so that
placement and repair also see the shift paths and their hold checks. Its
exceptions serve repair only and are not part of sign-off:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - exception
     - reason
   * - ``rst_n`` input delay of the capture budget, and hold false path
     - ``rst_n`` takes the budget of ``capture``, where it reaches every core flop
       directly and is checked for recovery. In functional mode it reaches only
       the first stage of ``u_reset_core``, and that budget bounds the path more
       tightly than the 9.433 ns maximum delay of ``func``, so no maximum delay is
       set. An asynchronous input has no hold relation.
   * - false path from ``test_mode``
     - ``test_mode`` is static in every mode and held by case analysis in
       sign-off, so its own paths need no repair.
   * - multicycle of 4 from ``scan_en``, hold at the launch edge
     - ``scan_en`` switches only around shift, which runs at 40 ns.

With 40% of 9.433 ns outside and four core periods, ``flow.sdc`` leaves the
``scan_en`` net 33.96 ns inside the block, against 24 ns in ``shift`` (40 ns less
16 ns outside). Sign-off in ``shift`` is therefore the tighter check. The final
database of the macro-rows layout needed 10.5 ns.
