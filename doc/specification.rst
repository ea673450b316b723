Event reconstructor specification
=================================

The event reconstructor is the complete event reconstruction of a reactor-monitor
trigger that watches one ton of liquid scintillator through 128 PMTs. It is one
flat block, top module ``reconstructor``, on IHP SG13G2 at 106 MHz (``core_clk``,
9.433 ns). An event arrives on the hit bus at the west edge as 64 beats of two PMT
records. The block corrects every record with its PMT's calibration, stores the
event, and finds the vertex by a grid search over 256 points held in eight vertex
lanes. A last pass through the winning lane builds a time-of-flight-corrected
waveform for pulse-shape discrimination, and one 64-bit result per event leaves on
the result bus at the east edge. The block accepts one event every 512 cycles.

What you see at the ports, including every format and every arithmetic rule, is
defined in *Event reconstructor interface*. Instance names and the signals between
the unit groups are defined in *Event reconstructor microarchitecture*. This
document gives the plan that both follow. Its cell counts, densities and power
figures are estimates made before synthesis.

Data flow
---------

Two events are in the block at once. The event store has two banks (A and B) of
two 64x64 macros each. While bank A is replayed for the passes of event N, bank B
takes event N+1 from the hit bus.

During ingest, ``hit_port`` registers the bus at the west edge and frames the
events. ``calibration`` reads the calibration words of each beat's two PMTs,
corrects the charge and the three hit times, and finds each PMT's first hit. The
corrected records go to the bank being filled. ``centroid`` accumulates the charge
centroid, which sets the origin of the first search cell, and finds the earliest
PMT of the event. The centroid of event N+1 is complete before event N leaves the
lanes.

``pass_control`` then runs at most six search passes over the stored event. In
every pass the event store is replayed one beat a cycle, and each beat's two
first-hit times are broadcast to the eight lanes. Every lane scores one candidate
of the current 2 x 2 x 2 cell, ``score_compare`` picks the winner, and the cell
moves one step on each axis toward it. After the search, the realignment pass
replays the event through the winning lane into ``waveform``. ``divider`` then
forms the tail-to-total ratio and the energy while the next event's passes run,
and ``result_port`` holds up to two results for the east edge.

Configuration beats share the hit bus, and ``config_decoder`` writes them to the
calibration tables, the grid tables or the control registers. Each event takes a
copy of the control settings and of ``tables_valid`` at its first beat and carries
it through its passes, waveform and division. A control write therefore changes
only events whose first beat follows it on the bus.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 36 26 26 12

   * - unit
     - module
     - memories
     - planned cells
   * - hit bus input and framing
     - ``hit_port``
     -
     - 700
   * - configuration writes
     - ``config_decoder``
     -
     - 400
   * - pedestal, gain, time offset, first hit
     - ``calibration``
     - ``cal_even``, ``cal_odd``
     - 2,500
   * - charge centroid, first cell, earliest PMT
     - ``centroid``
     -
     - 1,200
   * - ping-pong store and replay
     - ``event_store``
     - ``event_a_low``, ``event_a_high``, ``event_b_low``, ``event_b_high``
     - 600
   * - passes, cell moves, event time
     - ``pass_control``
     -
     - 700
   * - residual likelihood and score (8 copies)
     - ``vertex_lane``
     - ``grid_0`` to ``grid_7``
     - 8 x 1,300
   * - eight-way compare
     - ``score_compare``
     -
     - 500
   * - realignment, waveform, tail and total sums
     - ``waveform``
     -
     - 5,000
   * - divider for ratio and energy
     - ``divider``
     -
     - 600
   * - result buffer
     - ``result_port``
     -
     - 400
   * - TAP
     - ``tap_controller``
     -
     - 500
   * - March sequencer and 14 collars
     - ``mbist_controller``, ``mbist_collar``
     -
     - 2,600
   * - wrappers
     - ``sram_grid``, ``sram_small``, ``clock_gate``, ``sync_cell``,
       ``reset_sync``
     -
     -

The plan estimated about 26,000 cells after synthesis and about 31,000 as placed.
The waveform bin count (``WAVEFORM_BINS``) moves the size most, at about 74 cells a
bin, and may be set anywhere from 48 to 96 to come nearest 31,000 placed cells. The
first synthesis, at 64 bins, gave 32,007 cells with the generic Yosys mapping and
46,703 with the flow's area script (its buffers included), and 48,695 cells were
placed. Every bin count in the range therefore lies above the estimate, so the
block uses 48 bins, the count nearest to it. The calibration products and the
centroid sums account for most of the excess (about 9,500 cells against 3,700
planned). The throughput does not depend on the bin count.

Reconstruction schedule
-----------------------

Search pass
~~~~~~~~~~~

Every pass begins with the event-time read. Each lane reads the grid word that
holds its candidate's time of flight to the event's earliest PMT ``e`` and
registers its own event time ``t0_k`` before the first beat reaches it. This is
the first grid-table read of the pass. The event store is then read one beat a
cycle for 64 cycles. A beat enters the lane input registers two cycles after its
read (macro output register, then lane input register), and each lane reads the
grid word of the beat's two PMTs in step with it. For every PMT the lane forms the
residual, looks it up in a fixed likelihood table built in logic, adds the
acceptance for a PMT with no hit, and accumulates a 16-bit score. The scoring, tie
and stop rules are in *Event reconstructor interface*, Grid search.

The turnaround is counted from the edge at which the last beat of a pass enters the
lane input registers (cycle 0) to the next pass's first grid-table read.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 1
     - residual and likelihood lookup for the last beat
   * - 2
     - final accumulate, score registered in the lane
   * - 3
     - all eight scores registered at ``score_compare``
   * - 4
     - winner and next cell origin registered (the eight possible next origins are
       precomputed)
   * - 5
     - next cell origin registered in each lane, which forms its own address
   * - 6
     - first grid-table read of the next pass (the event-time read)

The specification's limit is seven cycles, so one cycle is in hand.

Event budget
~~~~~~~~~~~~

A pass takes 1 + 64 + 2 + 6 - 1 = 72 cycles from its first read to the next pass's
first read: one event-time read, 64 beat reads, two cycles from the last read into
the lane, and the six cycles of the turnaround, of which the last is the next
pass's first read.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - cycles
   * - six search passes, 6 x 72
     - 432
   * - realignment pass, 64 reads
     - 64
   * - bank switch
     - about 3
   * - event
     - about 499

That is within the 512 cycles an event with about 13 cycles (2.5%) to spare. An
event that stops early takes 72 cycles less for every pass it does not run. The
workload run of the testbench measures cycles per event, which must not exceed 512.

The realignment pass reads the winning lane's time of flight for both PMTs of each
beat, corrects all three hits of each PMT, and adds up to six hits a cycle into the
waveform bins of 4 ns. The waveform, divider and result buffer work behind the
next event's passes.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 30 32 12

   * - instances
     - macro
     - contents
     - size (um)
   * - ``grid_0`` to ``grid_7``
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - time of flight and acceptance, lane k holds the 32 grid points of parity
       class k
     - 784.48 x 336.46
   * - ``cal_even``, ``cal_odd``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - calibration of the even and the odd PMTs
     - 784.48 x 64.36
   * - ``event_a_low``, ``event_a_high``, ``event_b_low``, ``event_b_high``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - corrected records, one bank of two macros an event, even PMTs low and odd
       PMTs high
     - 784.48 x 64.36

Each grid point needs 16 bits for each of the 128 PMTs, which is 2 Kbit a point,
and 256 points x 128 PMTs x 16 bits = 512 Kbit = 8 x 1024 x 64 bits. The eight grid
macros are therefore exactly full, with 32 points of 32 words in each lane. Grid
point ``(x, y, z)`` is held in lane ``k = 4(x mod 2) + 2(y mod 2) + (z mod 2)`` at
point index ``g = 8(x div 2) + 2(y div 2) + (z div 2)``. The word of PMT ``p`` is at
address ``32g + (p div 4)``, and PMT ``p`` occupies bits ``16(p mod 4)`` to
``16(p mod 4) + 15``, with the time of flight in the low 10 bits and the acceptance
in the high 6 bits.

Functional accesses use the ``A_`` port and BIST uses the ``A_BIST_`` port, so no
test multiplexer sits in the functional address or data path. ``A_DLY`` is tied
to 1. The 1024x64 read (7.35 ns clock to output at the slow corner) sets the clock
period, so its output goes straight to a register placed within 50 um of the
macro pins.

Floorplan
---------

All macros are 784.48 um wide and stand in three columns. Every macro faces its
pins onto a horizontal channel. The rows are, from south to north:

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - row
     - contents
     - orientation
     - height (um)
   * - R1
     - ``grid_0``, ``grid_1``, ``grid_2``
     - MX, pins north
     - 336.46
   * - CH1
     - lanes 0 to 5 and their collars
     -
     - 160 planned, 170 built
   * - R2
     - ``grid_3``, ``grid_4``, ``grid_5``
     - R0, pins south
     - 336.46
   * -
     - keep-out between back-to-back rows
     -
     - 20
   * - R3
     - ``grid_6``, ``grid_7`` in columns 1 and 2, region L3 in column 3
     - MX, pins north
     - 336.46
   * - CH2
     - lanes 6 and 7 and their collars, replay broadcast
     -
     - 110 planned, 170 built
   * - R4
     - ``cal_even``, ``event_a_low``, ``event_b_low``
     - MX, pins north
     - 64.36
   * - CH3
     - ``hit_port``, ``config_decoder``, ``calibration``, ``event_store``, six
       collars
     -
     - 110 planned, 125 built
   * - R5
     - ``cal_odd``, ``event_a_high``, ``event_b_high``
     - R0, pins south
     - 64.36

Halos are 20 um on each pin edge and 10 um on the other edges. The channel heights
include the halos on both sides.

Die size
~~~~~~~~

The row stack is 3 x 336.46 + 2 x 64.36 + 160 + 110 + 110 + 20 = 1,538 um. With
15 um margins at the north and south edges the die is about 1,570 um tall. The
specification's aspect ratio of 1.6 then gives about 2,510 um of width. Three
columns take 3 x 784.48 = 2,353 um, which leaves two column gaps of about 50 um and
east and west margins of about 28 um. The die is about 2,510 x 1,570 um (3.9 mm2).
Without the 15 um margins the row stack alone gives about 2,460 x 1,540 um at the
same aspect ratio, and three columns with 40 um gaps (2,433 um) still fit in that
width. This is the smallest die that the macros permit.

The placed cell area came out at about 0.74 mm2, not the 0.56 mm2 of the plan, and
at the first outline placement stood at 72% of the free area and failed to
legalize. The outline was therefore recomputed from the measured area: CH1 and CH2
are 170 um and CH3 125 um tall, the column gaps are 60 um, and the 1.6:1 ratio
gives east and west margins of 85.8 um. The die is now 2,644.96 x 1,653.10 um
(4.37 mm2) with 1.464 mm2 free of macros and halos. The outline is computed again
at RTL freeze, from the cell area after clock tree and hold repair.

The RTL is frozen at commit d8e9e30. After the clock tree and hold repair the cells
take 831,944 um2 (without fill), which is 56.8% of the free area. At 56%, with the
macros, halos and keep-out unchanged and the same margins, the die would be about
2,651.6 x 1,657.3 um (4.394 mm2). The built die stays at 2,644.96 x 1,653.10 um.

North-south connections run only in the column gaps and in the east and west
margins, because the macros block Metal1 to Metal4 and Metal5 is horizontal. The
hit bus pins are placed on the west edge beside CH3, the result pins on the east
edge beside L3, and the clock, reset, TAP and scan pins on the south edge, with
``clk`` and ``rst_n`` in a column gap near the middle.

Regions and utilization
~~~~~~~~~~~~~~~~~~~~~~~

Region L3 is column 3 of row R3 together with the keep-out below it and the east
end of CH2, about 784 x 470 um. It holds the units that do not serve one lane or
one macro, so that the channels, which also take macro pins, buffers and straps,
are not the fullest regions.

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - region
     - units
     - density (estimate)
   * - CH1
     - ``u_lane_0`` to ``u_lane_5``, collars of ``grid_0`` to ``grid_5``
     - 63%
   * - CH2
     - ``u_lane_6``, ``u_lane_7``, collars of ``grid_6`` and ``grid_7``
     - 47%
   * - CH3
     - ``u_hit_port``, ``u_config``, ``u_calibration``, ``u_event_store``, collars
       of the six small macros
     - 63%
   * - L3
     - ``u_waveform``, ``u_divider``, ``u_result_port``, ``u_pass_control``,
       ``u_score_compare``, ``u_centroid``, ``u_mbist``, ``u_tap``
     - 59%

The densities assume about 18 um2 a placed cell over the region less its halos.
The first placement measures them per region.

Placement does not keep the units in their regions by itself, because a wire across
a macro looks short to it. The flow therefore labels every cell with its unit's
region after global placement, moves the cells that lie outside it into the region
and places again from there (``flow/regions.tcl``). The CH3 units need more than CH3
holds, so their region also takes column 1 of CH2, beside the calibration tables.
The column gaps and edge strips beside the macro rows keep at most a fifth of their
area for cells, so that their Metal2 is left to the wires that cross the rows.

Utilization is the standard-cell area, without fill, over the core area less the
macros and their halos. The free area is about 1.0 mm2, and about 0.56 mm2 of cells
fill it to the specification's 56%. At RTL freeze the outline is recomputed from
the measured cell area and becomes the goal for the die area. If the cells come out
under about 0.5 mm2, the macro columns hold the die at its smallest width and the
utilization falls below 56%, which is then reported with the figure.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 14 10 30 46

   * - clock
     - port
     - period
     - use
   * - ``core_clk``
     - ``clk``
     - 9.433 ns, 40 ns in scan shift
     - all logic and all 14 macros
   * - ``tck``
     - ``tck``
     - 100 ns
     - TAP, asynchronous to ``core_clk``

Clock uncertainty is 280 ps for setup and 50 ps for hold on both clocks. Setup and
hold are timed at the slow corner (1.08 V, 125 C) with 5% OCV, and hold also at
the fast corner. Every crossing between the two clocks goes through a two-stage
``sync_cell`` or is held data qualified by one, and is bounded by a
``set_max_delay`` of at most 9.433 ns.

.. list-table::
   :header-rows: 1
   :widths: 12 16 34 38

   * - mode
     - ``core_clk``
     - case analysis
     - timed paths
   * - ``func``
     - 9.433 ns
     - ``test_mode`` 0, ``scan_en`` 0
     - every functional path, crossings bounded
   * - ``shift``
     - 40 ns
     - ``test_mode`` 1, ``scan_en`` 1, ``rst_n`` 1
     - scan chains
   * - ``capture``
     - 9.433 ns
     - ``test_mode`` 1, ``scan_en`` 0
     - at-speed launch and capture, recovery and removal from ``rst_n``
   * - ``mbist``
     - 9.433 ns
     - ``test_mode`` 0, ``scan_en`` 0, ``A_BIST_EN`` 1 on every macro
     - BIST ports of all macros

Clock gates are ``sg13g2_slgcp_1`` cells behind ``clock_gate``. Their test enable
is ``scan_en``, which holds every gate open while the chains shift.

Clock tree
~~~~~~~~~~

The root is the ``clk`` pin on the south edge. A trunk runs north in a column gap
and branches into CH1, CH2, L3 and CH3, and every leaf drives at most 8 sinks.
Insertion delay must stay under 3.0 ns and skew under 0.6 ns at every corner,
measured over every register and macro clock pin. ``A_CLK`` and ``A_BIST_CLK`` of
each macro hang on one leaf net, which must reach the macro no later than the clock
of its output registers. This is needed because Liberty times ``A_DOUT`` only from
``A_CLK``, and a late macro clock would eat into the 1.0 ns left on the read path.

As built (``flow/clock_tree.tcl`` and ``flow/clock_finish.tcl``), a root buffer
beside the ``clk`` pin drives the trunk up the east column gap. On the trunk, a
branch buffer at the height of each region drives a tap buffer at the region's
centre, and every sink is moved to the tap of its region. The tree builder then
adds leaves of at most 8 sinks below each tap and below each clock gate. Because it
balances each of those nets alone, the flow puts buffers ahead of the early clock
gates and tap subtrees until the middles of all groups' arrival ranges are within
0.08 ns of the latest. Each macro's two clock pins get a leaf buffer of their own,
driven two levels above the leaf of the macro's output registers, or from the net
ahead of their clock gate.

Resets
------

``rst_n`` resets the core domain. It is asserted asynchronously and released
through ``reset_sync``, and it is also synchronized into ``tck`` so that the TAP
can see that the core is in reset. ``trst_n`` resets the TAP, its registers and the
``tck`` side of every crossing. ``rst_n`` clears ``tables_valid`` and leaves the
contents of every table undefined, because a reset asserted during an access can
corrupt the addressed word. Every table must be reloaded before ``tables_valid`` is
set again. While ``rst_n`` is asserted or its release is still in the synchronizer,
``hit_ready`` and ``res_valid`` are low. What each reset does alone, and its minimum
length, is given in *Event reconstructor interface*, Resets.

Test
----

Every core-domain flop is a scan flop on one of eight chains of equal length,
stitched in placement order. While ``test_mode`` is 1, ``reset_sync`` passes
``rst_n`` straight to the flops, so no shifted or captured value can reset the
chains. No chain ends on the first stage of a synchronizer. The TAP registers are
in the ``tck`` domain and are not on the chains.

``mbist_controller`` runs a March C- test at full ``core_clk`` speed on all 14
macros at once through their BIST ports, and each ``mbist_collar`` checks its
macro's output and keeps a fail flag. A start request waits for an idle core. The
hit bus is stopped and the lanes, ``waveform``, ``divider`` and ``result_port``
drain first. ``A_MEN`` and ``A_BIST_MEN`` are 0 in the cycle before and the cycle
after every change of ``A_BIST_EN``, as the SRAM datasheet requires, at the end of
a test, on an abort and on reset. The test overwrites the tables, so it clears
``tables_valid``.

The TAP follows IEEE 1149.1 with BYPASS and IDCODE. EXTEST and SAMPLE/PRELOAD
select the bypass register, because the block has no pads and the chip's boundary
register sits in its pad ring. Two user instructions start the BIST and read its
status. The codes and the status word are in *Event reconstructor interface*, TAP.

Timing budgets
--------------

All budgets are at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - path
     - budget
   * - grid macro read
     - 7.36 ns clock to output at 7.5 fF, 7.73 ns with the 5% derate. With 0.30 ns
       flop setup and 0.28 ns uncertainty, 9.433 ns leaves about 1.1 ns, and about
       1.0 ns after clock OCV, for the wire to the output register and the clock
       skew between them.
   * - hit bus
     - 3.8 ns outside for inputs and for ``hit_ready``, so the first register and
       the ``hit_ready`` register sit at the west edge.
   * - result bus
     - 4.7 ns outside, so ``res_data`` and ``res_valid`` leave from registers at the
       east edge. ``res_ready`` drives the result register enables directly, which
       leaves 9.433 - 4.7 - 0.28 = 4.45 ns inside for that path.
   * - TAP and scan ports
     - 40% of the clock period outside.
   * - cross-die nets
     - every net longer than about 1.5 mm is registered at both ends.
   * - clock crossings
     - ``set_max_delay`` of at most 9.433 ns.
   * - turnaround
     - six register stages as tabled above, one cycle in hand.

``res_ready`` is the only input that is not registered first. A registered ready
would send a result twice or lose it.

Power grid
----------

The supplies are VDD, to which each macro's VDDARRAY is also connected, and VSS.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - layer
     - direction
     - use
   * - Metal1
     - east-west
     - standard-cell rails along the rows
   * - Metal5
     - east-west
     - straps crossing the Metal4 supply pins of every macro (5 um every 40 um a
       net as built, 5 um every 20 um in the estimate), and straps through every
       channel and region L3 (5 um every 22.68 um a net, every 45.36 um in CH3)
   * - TopMetal1
     - north-south
     - straps over the whole die (10 um every 50 um a net in the estimate), widened
       under each tap to hold the chip's via array
   * - TopMetal2
     - none
     - belongs to the chip, nothing is drawn on it

Without the Metal5 straps in the channels and L3, those areas have no east-west
conductor above Metal1. The macro straps and the CH3 straps were thinned from the
estimate's density because the wires that cross the macro rows and run along CH3
found too few Metal5 tracks at global routing (run record "Wires across the macro
rows").

The chip's TopMetal2 rails cross the block east to west in VDD and VSS pairs at one
quarter, one half and three quarters of its height. The block is fed only at five
taps a rail, and each tap lands on the nearest TopMetal1 strap of its net. The
sign-off configuration lists the tap points as its power sources.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - rail pair
     - taps (fraction of the width)
     - taps (um, about)
   * - one quarter of the height (y 392)
     - 1/4 and 3/4
     - x 628 and 1,883
   * - one half of the height (y 785)
     - 1/2
     - x 1,255
   * - three quarters of the height (y 1,178)
     - 1/4 and 3/4
     - x 628 and 1,883

Power virus and limit
~~~~~~~~~~~~~~~~~~~~~

The power virus is back-to-back full events with three hits on every PMT, six
passes each, and data that toggles the lanes and the waveform on every beat with
all 14 macros busy. Its power is estimated at 250 mW: the 8 grid macros at 12.5 mW
each, the 6 small macros at 6 mW each, and logic and clock at about 110 mW.

The specification's limit is 2% of 1.2 V (24 mV) per rail at 1.25 times the virus
power. Static drop scales with current, so the limit at the virus power is 1.6%
(19.2 mV), which is the figure that sign-off checks. At 1.25 x 250 mW each rail
carries 260 mA, or 52 mA a tap. A resistive estimate of the grid above gives about
17 mV at 1.25 times the virus power with the channel straps and 25 mV without,
before the share of Metal1 and the via stacks. Most of the drop therefore comes from
spreading the current of five taps across the die, and the strap density is sized
for that first.

Hot spots will gather where current is dense, under the waveform bins and the clock
buffers between the macros. The first grid is analysed as it is. The hot spots
then get added straps and vias and spread clock buffers, and the worst drop of each
rail is reported before and after, with timing closed in every mode.

Known risks
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - risk
     - what the design does
   * - The 1,024-deep macros block Metal1 to Metal4, so the logic crowds the
       channels between them, and every added strap costs tracks there.
     - The control, waveform and test units are placed in region L3, which keeps
       the channels near 63%. CH1 is the tallest channel because it holds six
       lanes. North-south wiring is kept to the column gaps and margins.
   * - The turnaround is paid six times an event, and the eight-way compare and the
       address broadcast cross the whole block.
     - The compare sits in L3 at the east end of CH2, the eight next origins are
       precomputed, and each lane forms its own address from a registered origin.
       Long nets are registered at both ends. One turnaround cycle and about 13
       cycles an event are in hand, and one more broadcast register stage would
       still fit (505 cycles an event).
   * - Each waveform bin counts up to six hits a cycle, next to clock buffers packed
       between the macros, so the drop gathers there.
     - Metal5 straps run through L3 and every channel, hot spots get added straps
       and vias, clock buffers are spread, and the worst drop per rail is reported
       before and after.
