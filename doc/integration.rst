Event reconstructor integration notes
=====================================

The event reconstructor is delivered as one hard block, ``reconstructor``, for the
top level of the chip on IHP SG13G2. It runs on one core clock at 106 MHz, with a
TAP clock of its own, takes events from the concentrator on its west edge and
sends results to the decision logic from its east edge. These notes give what you
need to place, supply, clock, time and test it in the chip. The ports and their
behaviour are defined in *Event reconstructor interface*, and the floorplan, the
clock tree and the power grid in *Event reconstructor specification*.

Every table below that says it is generated is written by ``make
integration-tables`` from the signed database, the final netlist and the sign-off
run of the same layout. Every generated table of this revision comes from the
layout of release 1.7 (142cab5) and its release run (run record "Release 1.7
run"), written after that run, which sign-off and every own layout check passed.

Outline and pins
----------------

The block is a rectangle of 1.6:1 with its origin at the lower left corner. The hit
bus enters on the west edge, where the concentrator abuts the block, and the result
bus leaves on the east edge. The clock, reset, TAP and scan pins are on the south
edge. The table gives the span of each pin group along its edge. Take the exact
pin shapes from the LEF abstract.

.. include:: integration_pins.rst

Signals inside the block use Metal1 to Metal5, and the block's power grid uses
Metal5 and TopMetal1. The abstract blocks every layer up to TopMetal1 over the
whole outline, so the chip can route across the block on TopMetal2 only.

Power
-----

The block has two supply nets, VDD (which also feeds every macro's ``VDDARRAY``)
and VSS. They are drawn on Metal1 rails, Metal5 straps and TopMetal1 straps, and
nothing is drawn on TopMetal2. The chip's TopMetal2 rails cross the block east to
west in pairs at one quarter, one half and three quarters of its height. Each rail
must drop a via array onto the block's widened TopMetal1 strap at each of its five
taps, and the block must be fed at no other point.

The currents below come from the static drop analysis of the sign-off run, over
the steady window of the testbench's ``workload`` run, which is the power virus.
The current of a tap is the sum of the currents in every grid segment that leaves
it. The columns at 1.25 times are scaled from the analysed figures, because the
drop limit applies at 1.25 times the virus power and static drop scales with
current. They were not simulated at that power.

.. include:: integration_taps.rst

The block's own drop must stay within 2% of the supply on each rail at 1.25 times
the virus power, measured from these taps. The chip's drop from its bumps down to
the taps comes on top of it, so the chip's budget must leave the block this share.

Clocks and timing budgets
-------------------------

``core_clk`` enters at ``clk`` and runs at 9.433 ns in the functional, scan capture
and memory BIST modes, and at 40 ns in scan shift. ``tck`` runs at 100 ns and is
asynchronous to ``core_clk``. The block builds its own clock tree from the ``clk``
pin. The port budgets below are set at the slow corner (1.08 V, 125 C) with 5%
on-chip variation, 280 ps of setup and 50 ps of hold uncertainty, and they count
from the mean clock arrival over the block's registers.

.. list-table::
   :header-rows: 1

   * - interface
     - outside the block
     - drive and load
     - notes
   * - hit bus
     - 3.8 ns in and out
     - driver ``sg13g2_buf_4``, load 10 fF
     - the inputs go straight into registers, and ``hit_ready`` leaves a register
   * - result bus
     - 4.7 ns in and out
     - driver ``sg13g2_buf_4``, load 20 fF
     - ``res_ready`` drives the result register enables directly
   * - scan and test mode
     - 40% of the ``core_clk`` period
     - driver ``sg13g2_buf_4``, load 10 fF
     - ``test_mode`` is static in every mode
   * - TAP
     - 40 ns
     - driver ``sg13g2_buf_4``, load 10 fF
     - ``tdo`` changes on the falling edge of ``tck``
   * - ``rst_n``, ``trst_n``
     - asynchronous
     -
     - ``trst_n`` must be released while ``tck`` is low; ``rst_n`` is below

``rst_n`` needs no timing relation to ``clk``, but ``clk`` must run while it is
asserted, for at least the length that *Event reconstructor interface*, Resets,
gives. The block samples it in a two-stage synchronizer, and both its assertion
and its release reach the core registers and the ports at ``clk`` edges. A
neighbour therefore sees ``hit_ready`` and ``res_valid`` fall, and ``res_data``
cleared, as register outputs within the port budgets above, at the third
``clk`` edge after ``rst_n`` is sampled low. The constraints bound the path from
the pin to the synchronizer's first stage to 9.433 ns.

Balance the chip's tree against these arrivals, so that the block's port
registers are clocked when the registers at the other end of each interface
expect them to be.
The first table gives the earliest (early) and the latest (late) arrival of the
clock at the registers behind each port group, with the derates of the
constraints, measured from the ``clk`` and ``tck`` pins with sign-off's extraction
by ``scripts/handoff/port_clock.tcl``. The second gives the mean arrival over all
registers, from which the port budgets count. ``tdo`` leaves a register on the
falling edge of ``tck``, and its arrival counts from that edge. The timing models
also carry the insertion delay over all registers, as the minimum and maximum
clock tree path of ``clk`` and ``tck``.

.. include:: integration_clock.rst

Views
-----

``make handoff`` builds the views into ``build/handoff/`` from the database and GDS
that the sign-off configuration names, the final netlist of the same layout, and
the parasitics that sign-off extracted from that database. Each input is a make
variable (``HANDOFF_CONFIG``, ``HANDOFF_ODB``, ``HANDOFF_GDS``, ``HANDOFF_NETLIST``,
``HANDOFF_PARASITICS``), so the same target serves every layout. The target fails
when an input is missing, when a view is not written, when ``make activity`` leaves
no activity file, and when a view does not read back.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - file
     - made by
     - read back by
   * - ``reconstructor.gds``
     - copy of the signed GDS
     - KLayout, which must find the single top cell ``reconstructor``
   * - ``reconstructor.lef``
     - OpenROAD ``write_abstract_lef -bloat_occupied_layers`` on the signed
       database
     - OpenROAD with the kit's technology LEF, under a wrapper that instantiates
       the block and connects every pin
   * - ``reconstructor_slow_1p08V_125C.lib``,
       ``reconstructor_fast_1p32V_m40C.lib``
     - OpenROAD ``write_timing_model``, one corner loaded a session, on the signed
       database with that corner's parasitics and the functional constraints
       without ``set_driving_cell``, with the built tree and no source latency
     - OpenROAD with the abstract under the same wrapper, which must find a
       Liberty pin for every port and a timed path through the model
   * - ``reconstructor.v``
     - copy of the final netlist
     - OpenSTA, in every session below
   * - ``reconstructor_slow_1p08V_125C.spef``,
       ``reconstructor_typ_1p20V_25C.spef``,
       ``reconstructor_fast_1p32V_m40C.spef``
     - copies of sign-off's own extraction from its parasitics folder
     - OpenSTA with the netlist and the kit's Liberty of the corner
   * - ``reconstructor_func.sdc``, ``reconstructor_shift.sdc``,
       ``reconstructor_capture.sdc``, ``reconstructor_mbist.sdc``
     - OpenSTA ``write_sdc`` after the netlist, the slow corner's parasitics and
       the mode's constraints are read with the built tree
     - OpenSTA, every mode at the slow and the fast corner and the functional
       mode at the typical corner, each with ``report_checks``
   * - ``activity.*``
     - ``make activity``, from the power-virus workload
     - not read back

A read-back session fails on a non-zero exit status, on any error or warning while
the views are read, and on a missing result line. Its log is kept in
``build/handoff/work/read/``. The drop maps are made by ``make ir-map`` from the
same sign-off run.

The constraints of each mode are self-contained. They hold the clocks, the case
analysis, the derates, the exceptions and the port delays of the mode. The port
delays are written with ``-reference_pin`` on the register nearest the mean clock
arrival at the slow corner, so they follow the block's own tree.

Test access
-----------

Scan and the memory BIST are controlled from the chip's test controller, and the
TAP follows IEEE 1149.1.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``
     - ``clk``
   * - functional and memory BIST
     - 0
     - 0
     - functional reset
     - 9.433 ns
   * - scan shift
     - 1
     - 1
     - held at 1
     - 40 ns
   * - scan capture
     - 1
     - 0
     - driven by the tester, timed like a data input
     - 9.433 ns

Every core register is on one of eight scan chains, stitched by placement. In test
mode ``rst_n`` reaches every core register directly, past its synchronizer. The
TAP registers are not on the chains. The chain lengths are traced from the final
netlist.

.. include:: integration_chains.rst

The TAP has a 4-bit instruction register, which captures ``0101``.
Test-Logic-Reset, from ``trst_n`` or from five ``tms`` ones, selects IDCODE.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - EXTEST
     - ``0000``
     - bypass, because the chip's boundary register is in its pad ring
   * - SAMPLE/PRELOAD
     - ``0001``
     - bypass
   * - IDCODE
     - ``0010``
     - 32 bits, ``0x1524_3001``, with a manufacturer field of 0 until the chip
       assigns one
   * - BIST_START
     - ``1000``
     - 1 bit
   * - BIST_STATUS
     - ``1001``
     - 34 bits, captured at Capture-DR
   * - BYPASS
     - ``1111``
     - bypass, which every other code also selects

To run the memory BIST, load BIST_START, shift in a 1 and pass through Update-DR.
The request is taken once the core is idle. The hit bus is stopped after the event
in progress, and the events already accepted are finished, so their results must
still be taken from the result bus. All 14 macros are then tested at once at
``core_clk`` speed. Load BIST_STATUS and read the status word until running (bit
15) is 0 and done (bit 14) is 1. If ``tck`` has been stopped, clock it as
*Event reconstructor interface*, TAP, gives before each read. A fail flag in bits 13:0 marks each macro that
read a wrong value. The run overwrites every table and clears ``tables_valid``, so
the calibration and grid tables must be loaded again over the hit bus before
events are reconstructed. The full status word is given in *Event reconstructor
interface*, TAP.

Metal-only changes
------------------

The base layers of the block carry spare cells and a metal-programmable IDCODE,
so a logic fix or a new revision mark after tape-out needs new masks for Metal1
to Metal5 and their vias only.

Spare cells
~~~~~~~~~~~

The spares stand in 16 clusters. Each lane has one (``lane_0`` to ``lane_7``),
and so has each group of units in the open spine (``compare``, ``waveform``,
``calibration``, ``hit``, ``result`` and ``test``). These 14 clusters hold the
same mix of 41 gates and 4 scan registers with 16 tie cells, spread over the area
where the logic of their units is placed. The event-store channels of the two end
stacks hold a small cluster each (``store_south`` and ``store_north``), with 11
spares and 4 tie cells. Every spare is named ``spare_<region>_<cell>_<n>`` and its
tie cells ``spare_<region>_tielo_<n>`` and ``spare_<region>_tiehi_<n>``, so
``get_cells spare_lane_3_*`` finds one cluster. The cell of each kind and the units
behind each region are listed in *Event reconstructor specification*, Metal-only
changes. The tables below are generated from the signed database of release
1.6, the first layout that has them.

.. include:: integration_spares.rst

Every spare input is tied and every output is open, and the spares, their tie
cells and the tie nets are marked ``dont_touch``. The spares are in the hand-off
netlist and GDS, and no port or register of the design reads them.

Using a spare
~~~~~~~~~~~~~

Take the spares from the cluster of the unit that the fix changes. To use a
spare gate, move its inputs from the tie net to the nets of the fix and connect
its output. The tie cell stays, because it still ties the other spares of its
group.

A spare register is clocked from the start. Its ``CLK`` is a sink of the nearest
clock tree tap and is balanced with the registers around it, so a fix changes no
clock net and adds no skew. To use it:

1. Move ``D`` from its tie to the fix's net and connect ``Q``.
2. If the register needs the reset, move ``RESET_B`` from its own ``tiehi`` to a
   nearby net of the synchronized core reset. This adds one load and one recovery
   check.
3. If it must be tested by scan, put it into one of the shortest chains of the
   chain table above, so that the chains stay within one flop of each other.
   Connect the ``Q`` of one flop of that chain to the spare's ``SCD`` and the
   spare's ``Q`` to the ``SCD`` of the next flop, and move ``SCE`` to a nearby
   ``scan_en`` net. A spare register left off the chains loses only its own fault
   coverage.

Every net that a fix taps, the reset and ``scan_en`` included, must have at most
7 loads before the tap, because Liberty's fanout limit is 8. Where the nearby
nets are full, tap them through a spare ``buf_2``.

Changing the IDCODE
~~~~~~~~~~~~~~~~~~~

The version (IDCODE bits 31 to 28) and the manufacturer identity (bits 11 to 1)
are driven by tie cells in ``u_tap.u_idcode_fields``. Each of these 15 bits has a
``sg13g2_tiehi`` and a ``sg13g2_tielo`` side by side, and only the cell of its
present value drives it, as the second table above shows. To change a bit, move
its net from the output pin of that cell to the output pin of its neighbour,
which is a change of Metal1 and Metal2 over a few um. Version 2, for example,
moves bit 28 from ``u_version_0_high`` to ``u_version_0_low`` and bit 29 from
``u_version_1_low`` to ``u_version_1_high``. The part number and bit 0 are in the
logic of the TAP and cannot be changed in metal.

The same connections must be changed in the RTL of ``idcode_fields``, and the
expected IDCODE in the testbench, in the memory BIST netlist simulation and in
``scripts/check_idcode.tcl``, which holds the database to the pairs.

Signing off a change
~~~~~~~~~~~~~~~~~~~~

A fix is made in three steps. The RTL is changed and synthesized again, which
gives the netlist that the equivalence check compares with. The spares are then
reconnected on the release's routed database, and only the changed nets are
routed again. Last, the changed database is signed off in full on a
configuration of its own, with the block's limits and a frozen table that holds
the cells and the base layers to the release's database. The release's RTL and
scripts stay as they are, so the release still rebuilds, and the changes of the
fix to the RTL and the tests are kept as a patch.

The outline, the pins and the abstract do not change. Build the other views again
with ``make handoff HANDOFF_CONFIG=<the fix's configuration>``, and time and
verify the chip again with the new netlist, parasitics, timing models and GDS.

Known limitations
-----------------

* The hand-off views were built and read back, and the tables in these notes
  written, from release 1.7's layout after its release run (run record "Release
  1.7 run"). Its cell count stays above the plan's estimate
  (README, Status, and ``signoff/pending``).
* The flow's own final netlist leaves out the antenna diodes (1,064 in release 1.0), whose pins
  the parasitics name, so the views carry the netlist that sign-off exports
  from the same database (``HANDOFF_NETLIST``), which holds them.
* The timing models are of the functional mode only. Scan shift, scan capture and
  the memory BIST must be timed at the chip with the netlist, the parasitics and
  the constraints of the mode.
* The abstract carries no antenna values, so a check at the chip passes nets that
  cross the block's edge and can still break the rule in the GDS. Put an antenna
  diode beside every block input and beside every gate that a block output drives.
* The tap currents rest on the workload's activity at the typical corner, which is
  the corner of sign-off's power analysis, and are scaled to 1.25 times.
