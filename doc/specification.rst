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

Size
~~~~

The plan estimated about 26,000 cells after synthesis and about 31,000 as placed.
The waveform bin count (``WAVEFORM_BINS``) moves the size most, at about 74 cells a
bin in the plan, and may be set anywhere from 48 to 96 to come nearest 31,000
placed cells. The first synthesis, at 64 bins, gave 32,007 cells with the generic
Yosys mapping and 46,703 with the flow's area script (its buffers included), and
48,695 cells were placed. Every bin count in the range therefore lies above the
estimate, so the block uses 48 bins, the count nearest to it. The throughput does
not depend on the bin count.

At 48 bins the synthesized netlist holds 45,458 cells beside the 14 macros
(``make synth`` at commit 2d0250f, counted by ``scripts/unit_cells.py``). 9,316 of
them are buffers and delay cells, which the flow's floorplan step removes, so
36,142 cells enter placement, 38% over the planned 26,100. The same synthesis
with the collars' registers merged (commit 999408c) gave 44,943 cells. The collars'
own registers add 237 flops, and every other row below moved by at most 1.1% without
its buffers (``waveform`` +65, ``calibration`` -51), because ABC maps the whole flat
netlist at once. In release 1.3, which had the merged registers, placement and its
repair brought the block to 46,663 cells before the clock tree, and the tree and
hold repair to 50,171 in the final netlist. Release 1.4 placed 54,246 cells
(sign-off's count, 44,986 synthesized), since the repair before routing adds a
repeater every 300 um (5,126 buffers in 2,202 nets at placement) and the tree a
leaf buffer behind each of 424 gate clones. Release 1.5 placed 46,844 standard
cells (44,931 synthesized), with 2,262 length-limit repeaters and 1,197 shared tie
cells in place of 6,282. The 16 bins fewer than the first
synthesis saved about 1,750 synthesized cells, or about 110 a bin against the 74
planned.

The plan's estimate of 31,000 placed cells remains the specification's figure,
and every bin count lies above it. Corrected by these runs, the planned size at
48 bins is about 45,300 cells synthesized (36,000 without buffers and tie cells)
and about 47,300 standard cells placed with the clock tree and every repair
(release 1.6: 45,304 synthesized, 47,262 placed without the spares, 818,931
um2). The spares of the section on metal-only changes come on top of that, 884
cells and 11,721 um2, which gives 48,146 placed cells and 830,652 um2 in
release 1.6, and 48,300 placed cells (45,441 synthesized) and 830,255 um2 in
release 1.7.

.. list-table::
   :header-rows: 1
   :widths: 22 11 13 11 43

   * - module
     - planned cells
     - synthesized, without buffers
     - with buffers
     - cause of a large excess
   * - ``hit_port``
     - 700
     - 525
     - 597
     -
   * - ``config_decoder``
     - 400
     - 148
     - 164
     -
   * - ``calibration``
     - 2,500
     - 5,766
     - 6,973
     - four 16 x 8 gain multipliers (the gain in two bytes for each of the beat's
       two PMTs), six clamped hit-time subtractions, two three-hit sorts, and 754
       flops in the four-stage pipeline
   * - ``centroid``
     - 1,200
     - 4,984
     - 6,064
     - six charge by position multipliers (16 x 6 for x and y, 16 x 4 for z, for
       both PMTs of a beat), four accumulators of 23 to 29 bits, and three 30-bit
       subtractors for the restoring division
   * - ``event_store``
     - 600
     - 879
     - 1,301
     - metadata of both banks (174 flops) and the bank selection of 128 output
       bits
   * - ``pass_control``
     - 700
     - 492
     - 651
     -
   * - ``vertex_lane`` (8 copies)
     - 8 x 1,300
     - 12,228 (1,466 to 1,614 a lane)
     - 15,830
     - in each lane, two 18-bit three-operand residual subtractions with their
       clamps, a 16-bit event-time subtraction, a three-input 16-bit score
       adder, and 233 flops, 64 of them for the grid write data. The buffers are
       mostly on the nets broadcast to all eight lanes.
   * - ``score_compare``
     - 500
     - 1,093
     - 1,365
     - 13 comparators of 16 bits, because each group of four lanes compares all
       its pairs at once to keep the choice to two comparator delays
   * - ``waveform``
     - 5,000 at 64 bins
     - 5,983
     - 7,692
     - in each of the 48 bins, six 7-bit index compares, a six-input hit count, a
       9-bit add and 9 flops, and six 18-bit delay subtractions ahead of the bins
   * - ``divider``
     - 600
     - 632
     - 766
     -
   * - ``result_port``
     - 400
     - 498
     - 626
     -
   * - ``tap_controller``
     - 500
     - 505
     - 671
     -
   * - ``mbist_controller``, ``mbist_collar``
     - 2,600
     - 1,472
     - 1,789
     - below the plan. Each collar keeps its own 19 or 20 registers (see Test), 237
       more flops than a merged synthesis
   * - wrappers
     -
     - 936
     - 960
     - the 896 output registers of the 14 macros and ``u_reset_core``
   * - top level
     -
     - 1
     - 9
     -
   * - total
     - 26,100
     - 36,142
     - 45,458
     -

``scripts/unit_cells.py`` counts every standard cell of the synthesized netlist
(``1_2_yosys.v``), before scan replacement and placement, with inverters and tie
cells and without the macros. Flat synthesis names only the registers and some
nets after their unit, so a cell is counted with the unit in its instance name,
else with the unit of its named output net, else with the unit to which most of
its loads belong, repeated until every cell has one. Logic and buffers ahead of a
register are therefore counted with that register's unit.

The calibration multipliers and the centroid products hold about 7,000 of the
10,000 cells of excess, and the lanes, the bins, the compare and the unplanned macro
output registers most of the rest. Apart from the bins, none of it depends on the
bin count, so even 48 bins leave the block above the 31,000 estimate.

Reconstruction schedule
-----------------------

Search pass
~~~~~~~~~~~

Every pass begins with the event-time read. Each lane reads the grid word that
holds its candidate's time of flight to the event's earliest PMT ``e`` and
registers its own event time ``t0_k`` before the first beat reaches it. This is
the first grid-table read of the pass. The event store is then read one beat a
cycle for 64 cycles. A read is counted at the edge at which the macro takes the
address, one edge after the lane registers it. A beat enters the lane input
registers one edge after its read, and each lane reads the grid word of the
beat's two PMTs in step with it. For every PMT the lane forms the
residual, looks it up in a fixed likelihood table built in logic, adds the
acceptance for a PMT with no hit, and accumulates a 16-bit score. The scoring, tie
and stop rules are in *Event reconstructor interface*, Grid search.

The turnaround is counted from the edge at which the last beat of a pass enters the
lane input registers (cycle 0) to the edge at which the macro takes the address
of the next pass's first grid-table read (cycle 6). The limit of seven cycles is
counted between the same two edges.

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

A pass takes 1 + 64 + 1 + 6 - 1 = 71 cycles from its first read to the next pass's
first read: one event-time read, 64 beat reads, one cycle from the last read into
the lane input registers, and the six cycles of the turnaround, of which the last
is the next pass's first read.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - cycles
   * - six search passes, 6 x 71
     - 426
   * - realignment pass, one event-time read and 64 beat reads
     - 65
   * - event
     - 491

That is within the 512 cycles an event with 21 cycles (4.1%) to spare. An
event that stops early takes 71 cycles less for every pass it does not run. The
workload run of the testbench measures cycles per event, which must not exceed 512.

Realignment pass
~~~~~~~~~~~~~~~~

The realignment pass replays the event once more, and only the winning lane sends
its stream to ``waveform``. The lane sends its event time ``t0`` first, then one
word a beat with the time of flight and acceptance of the beat's two PMTs, in step
with the beat's corrected hits from the event store. All three hits of both PMTs
are corrected, and up to six hits a cycle are added into the waveform bins of
4 ns. The waveform, divider and result buffer work behind the next event's passes.

Each beat passes three register stages in ``waveform``:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - 1
     - the lane's word and the beat's hits are registered (``input_data``,
       ``input_hits_even``, ``input_hits_odd``), and so is the sum of each PMT's
       time of flight and the event time (``base_even``, ``base_odd``)
   * - 2
     - each hit's delay from its PMT's sum is compared with the waveform's span,
       and its bin index and in-range flag are registered (``bin_index``,
       ``bin_hit``)
   * - 3
     - every bin adds the hits that match it, up to six (``bin_count``)

After the last beat the bins are summed four a cycle into ``total`` and ``tail``
for ``divider``.

The event-time word is loaded into ``result_time`` at the edge that ends its
stage 1, which is also the edge that registers the sums of the next beat. Those
sums therefore take the event time from ``input_data``, and every later beat takes
it from ``result_time``. A gap in the stream registers sums that no beat uses.

Up to release 1.3 the sums were formed in stage 2. That release's sign-off run
missed setup at the slow corner by 0.051 ns in ``func``, ``capture`` and ``mbist``
on one endpoint, ``u_waveform.result_time[1]`` to ``u_waveform.bin_hit[0]``,
because the add of the time of flight and the event time (17 bits), the
subtraction from the hit time (18 bits) and the compare with the span (17 bits)
were three carry chains in one cycle. The RTL was changed after freeze for that
reason alone. Each sum is now registered from the same operands one cycle before
it is used, so the pass keeps its cycle count and every output is the same in
every cycle as before.

The effect was measured on the synthesized netlist only (``make synth`` on commit
b18860d, against its parent 999408c), with OpenSTA's ``report_checks`` at the slow
corner under ``constraints/func.sdc``, with an ideal clock and no wires. The worst
path into ``bin_hit`` went from 46 gates and 5.13 ns to 25 gates and 3.29 ns. The
sums now follow the lane's word across the block, and their worst path from a
lane's ``stream_data`` arrives at 3.87 ns, against 0.84 ns into ``input_data``
before, which leaves about 5 ns for the wire from the channel mouth. From the
waveform's own ``lane_select``, which drives every bit of the lane select, the
sums are reached at 4.11 ns. The sums add
34 flops, and synthesis removes the 10 flops of the odd PMT's time of flight in
``input_data``, which nothing reads any more. ``scripts/unit_cells.py`` counts 7,643
cells (750 flops) in ``waveform`` against 7,610 (726), and 45,066 in all against
44,943. No layout has been built from this RTL, so its routed slack is not known.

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

The macros stand in columns. They block Metal1 to Metal4, and Metal5 runs east to
west, so a wire can cross a macro only east to west on Metal5. In columns every
wire that crosses a macro runs that way, and every north-south wire runs in one
open region. Two grid columns stand at the west and east edges of the die, and a
logic spine runs the full height between them. Each grid column holds four 1024x64
macros in two face-to-face pairs, and each pair faces its pins onto a channel that
opens onto the spine. The six small macros stand in two stacks at the south and
north ends of the spine. The open spine between the stacks holds the channel
mouths and all the logic that does not serve one lane.

The die is 2,624.64 x 1,640.52 um, and the core runs from 2.88 to 2,621.76 um in x
and from 3.78 to 1,636.74 um in y (``DIE_AREA`` and ``CORE_AREA`` in
``flow/config.mk``). ``flow/geometry.tcl`` computes every macro place, region and
channel from these edges and the macro sizes, so a change of the outline moves
them all. You can hold a placed database to this plan with ``make
check-floorplan``.

Macro places
~~~~~~~~~~~~

Each macro is the instance ``u_macro`` of its wrapper. ``flow/macros.tcl`` places
them at these lower-left corners and stops the flow if a macro's pins face neither
a channel nor the open spine.

.. list-table::
   :header-rows: 1
   :widths: 24 28 16 32

   * - wrapper
     - lower-left corner (um)
     - orientation
     - pins face
   * - ``grid_0``
     - 10.00, 10.00
     - MX
     - north, CH1W
   * - ``grid_1``
     - 10.00, 473.80
     - R0
     - south, CH1W
   * - ``grid_2``
     - 10.00, 830.26
     - MX
     - north, CH2W
   * - ``grid_3``
     - 10.00, 1,294.06
     - R0
     - south, CH2W
   * - ``grid_4``
     - 1,830.16, 10.00
     - MX
     - north, CH1E
   * - ``grid_5``
     - 1,830.16, 473.80
     - R0
     - south, CH1E
   * - ``grid_6``
     - 1,830.16, 830.26
     - MX
     - north, CH2E
   * - ``grid_7``
     - 1,830.16, 1,294.06
     - R0
     - south, CH2E
   * - ``event_a_low``
     - 920.08, 10.00
     - MX
     - north, STS
   * - ``event_b_low``
     - 920.08, 174.36
     - R0
     - south, STS
   * - ``cal_even``
     - 920.08, 258.72
     - MX
     - north, open spine
   * - ``cal_odd``
     - 920.08, 1,317.44
     - R0
     - south, open spine
   * - ``event_a_high``
     - 920.08, 1,401.80
     - MX
     - north, STN
   * - ``event_b_high``
     - 920.08, 1,566.16
     - R0
     - south, STN

Every macro stands 10 um from the die edges next to it, and the small macros are
centred in the spine. The even-PMT memories are at the south end and the odd-PMT
memories at the north end, because each beat's even record is corrected with
``cal_even`` and stored in the ``_low`` macros, and its odd record with ``cal_odd``
in the ``_high`` macros. In each stack the two event-store macros at the die edge
face each other across an end-stack channel (STS, STN), and the calibration macro
stands back to back with the inner one and faces the open spine.

Halos are 20 um on each pin edge and 10 um on the other edges (``flow/tapcell.tcl``).
The four 20 um keep-outs between back-to-back macros (``grid_1`` and ``grid_2``,
``grid_5`` and ``grid_6``, ``event_b_low`` and ``cal_even``, ``cal_odd`` and
``event_a_high``) are blocked as well. No pin faces them, so a cell placed there
would have no short way out.

Die size and utilization
~~~~~~~~~~~~~~~~~~~~~~~~

Utilization is the standard-cell area, without fill, over the free area, which is
the row area outside the macros, their halos and the keep-outs. The RTL freeze
measured 831,944 um2 of cells after the clock tree and hold repair, so the
specification's 56% needs 1,485,614 um2 free. A grid macro with its halos takes
804.48 x 366.46 um and a small macro 804.48 x 94.36 um, so the 14 macros take
8 x 294,810 + 6 x 75,911 = 2,813,942 um2. The die then needs about 4,300,000 um2,
which is about 2,623 x 1,639 um at 1.6:1. On the site and row grid it is
2,624.64 x 1,640.52 um (4,305,774 um2, 1.600:1), within the outline goal of
4,310,000 um2 that sign-off holds the die area to.

The grid columns fill the die height, so the two channels of a column share what
the 10 um margins, the four macros and the keep-out leave. Each grid channel is
(1,640.52 - 2 x 10 - 4 x 336.46 - 20) / 2 = 127.34 um tall between its macros, and
87.34 um between their 20 um halos. CH1W and CH1E are then centred at y 410.13 um,
one quarter of the height, the keep-out at 820.26 um, one half, and CH2W and CH2E
at 1,230.39 um, three quarters. These are the heights of the chip's TopMetal2 rail
pairs (Power grid).

The spine is 2,624.64 - 2 x (10 + 784.48 + 10) = 1,015.68 um wide between the
columns' halos, from x 804.48 to 1,820.16 um. Each end stack is
10 + 3 x 64.36 + 100 + 20 + 20 = 343.08 um tall with its margin, end-stack channel,
keep-out and pin-edge halo, so the open spine runs from y 343.08 to 1,297.44 um
(954.36 um). The stacks are 804.48 um wide with their halos, which leaves a strip
(1,015.68 - 804.48) / 2 = 105.6 um wide on each side of each stack. The end-stack
channels are 100 um tall between macros and 60 um between halos.

The floorplan check counts 1,481,189 um2 of free rows on this floorplan, a little
under the 1,485,614 um2 above. The 719,945 um2 of cells placed before the clock
tree stand at 48.6%, and the frozen 831,944 um2 after the tree and hold repair at
56.2%.

Release 1.4 ended at 888,865 um2 (60.0%), because the length limit put a repeater
on every net over 300 um and every tied pin had a tie cell of its own. Release 1.5
puts no repeater on a long net whose driver keeps 2.5 ns of setup slack at
placement, and lets the tied pins of one 40 um square share a tie cell, up to 8
pins. It ends at 812,231 um2 (54.8%): 48.3% before the tree, 53.8% after the tree
and hold repair and 54.4% after global route's repair.

Regions
~~~~~~~

The regions are the boxes between the macros' edges. The clock tree, the channel
straps and the placement areas below are all built from them.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - region
     - x (um)
     - y (um)
     - holds
   * - CH1W
     - 10.00 to 794.48
     - 346.46 to 473.80
     - lanes 0 and 1 with their collars, output registers of ``grid_0`` and
       ``grid_1``
   * - CH2W
     - 10.00 to 794.48
     - 1,166.72 to 1,294.06
     - lanes 2 and 3 with their collars, output registers of ``grid_2`` and
       ``grid_3``
   * - CH1E
     - 1,830.16 to 2,614.64
     - 346.46 to 473.80
     - lanes 4 and 5 with their collars, output registers of ``grid_4`` and
       ``grid_5``
   * - CH2E
     - 1,830.16 to 2,614.64
     - 1,166.72 to 1,294.06
     - lanes 6 and 7 with their collars, output registers of ``grid_6`` and
       ``grid_7``
   * - STS
     - 920.08 to 1,704.56
     - 74.36 to 174.36
     - output registers of ``event_a_low`` and ``event_b_low``
   * - STN
     - 920.08 to 1,704.56
     - 1,466.16 to 1,566.16
     - output registers of ``event_a_high`` and ``event_b_high``
   * - SPINE
     - 804.48 to 1,820.16
     - 343.08 to 1,297.44
     - the open spine: channel mouths, hit and result port areas, every other
       unit
   * - SW
     - 804.48 to 910.08
     - 0 to 343.08
     - clock root, clock, reset and scan pins
   * - SE
     - 1,714.56 to 1,820.16
     - 0 to 343.08
     - TAP pins
   * - NW
     - 804.48 to 910.08
     - 1,297.44 to 1,640.52
     - spine logic
   * - NE
     - 1,714.56 to 1,820.16
     - 1,297.44 to 1,640.52
     - spine logic

Placement does not keep the units where they belong by itself, because a wire
across a macro looks short to it. After global placement ``flow/regions.tcl``
therefore gives every cell the area of its unit, moves each cell that lies outside
it into the nearest box of that area, up to 30 um inside its edge, and places again
from there. A cell that synthesis did not name after its unit takes the area of
most of its neighbours on nets of up to 16 pins.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - units
     - area
   * - ``u_lane_0`` and ``u_lane_1``, wrappers ``grid_0`` and ``grid_1``,
       ``u_collar_grid_0`` and ``u_collar_grid_1``
     - CH1W between its halos, and its mouth, which reaches 320 um into the open
       spine and 230 um south and north of the channel's centre line, cut at the
       open spine's edges
   * - lanes 2 and 3, lanes 4 and 5, lanes 6 and 7, with their wrappers and
       collars
     - CH2W, CH1E and CH2E in the same way
   * - wrappers and collars of ``event_a_low`` and ``event_b_low``, and of
       ``event_a_high`` and ``event_b_high``
     - STS or STN between its halos, and the two strips beside its stack
   * - ``u_hit_port``, ``u_config``
     - 400 x 600 um at the open spine's west edge, centred at mid-height
   * - ``u_divider``, ``u_result_port``
     - 400 x 600 um at the open spine's east edge, centred at mid-height
   * - every other unit
     - the open spine, the end-stack channels and the four strips

The areas are kept only loosely. About as many cells drift out of them again as
were moved in (run record "Columns floorplan, placement and global route"), but the
grid channels then hold only their own lanes.

The collars are held closer. The controller in the spine reads every fail flag, so
placement pulls the flag, its clear and compare registers and the end of the
compare tree towards it, and the compare of the macro's word would then cross the
die. After the areas are placed, every collar register, and every gate that feeds
nothing but collar registers, is moved back into the collar's own box: its grid
channel between the halos, its stack's channel, or for ``cal_even`` and
``cal_odd`` a band of the open spine 100 um deep in front of the macro. Detailed
placement legalises them there. The broadcast from the controller and each flag's
wire back to it are then the only long BIST wires. In the placement of commit
2d0250f (``make place NUM_CORES=4``) every collar register lies within 98 um of
its macro, as ``make flow-reports`` prints.

The waveform's bin compare is held together too. Its base and hit-time registers,
its ``bin_hit`` and ``bin_index`` registers and every gate between them (797
cells, about 16,600 um2) are moved after global placement into one square at
their median, sized for half density (182 um). Without it placement pulled the
base registers towards the lanes that feed them and split the compare over two
clusters 250 um apart, and its path routed 1.4 ns worse than global route had
estimated (run record "Closure run with the wire-length repair").

Before the first design repair, ``flow/place_repair.tcl`` puts a repeater on every
net longer than 300 um, because longer nets routed 1.16 to 1.31 times their
placement estimate at the median in release 1.3. The 132 hit and 66 result nets
are left out, since they cross a grid column on Metal5 where no row lies under
them. Each is driven from the column's edge instead, and the result ports' edge
buffers are ``sg13g2_buf_4``, because those nets routed at up to 0.31 pF.

Pins
~~~~

``flow/pins.tcl`` places the pins from the regions above. The ranges are along the
edge, in um.

.. list-table::
   :header-rows: 1
   :widths: 34 8 28 18 12

   * - ports
     - pins
     - edge
     - range (um)
     - layer
   * - ``hit_data[127:0]``, ``hit_valid``, ``hit_last``, ``hit_config``,
       ``hit_ready``
     - 132
     - west, within 70 um of mid-height
     - y 750.26 to 890.26
     - Metal5
   * - ``res_data[63:0]``, ``res_valid``, ``res_ready``
     - 66
     - east, within 40 um of mid-height
     - y 780.26 to 860.26
     - Metal5
   * - ``clk``, ``rst_n``
     - 2
     - south, middle of SW
     - x 851.28 to 863.28
     - Metal2
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - 10
     - south, west part of SW
     - x 810.48 to 845.28
     - Metal2
   * - ``scan_out[7:0]``
     - 8
     - south, east part of SW
     - x 869.28 to 904.08
     - Metal2
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``
     - 5
     - south, SE
     - x 1,720.56 to 1,814.16
     - Metal2

The hit and result pins are on Metal5, because their wires cross the grid columns
over the macros. The 132 hit pins, two tracks apart, need 111 um of the 140 um
band. The strips are the only stretches of the south edge with rows, because the
grid columns and the south stack stand 10 um from it, so every south-edge pin is
in SW or SE.

The hit wires cross the west column on Metal5, about 800 um, to their first
registers at the open spine's west edge. The input delay of 3.8 ns and the setup
uncertainty leave 9.433 - 3.8 - 0.28 = 5.35 ns for that, so no register stands at
the pins. Before global placement ``flow/pin_registers.tcl`` fixes the 131 hit bus
input registers in name order, four to a row, in the 36 rows of the pin band at
the spine's west edge, and pin placement then orders the pins to match, so that
every wire crosses the column straight. ``hit_ready`` leaves from its register in
the spine across the same column. The result wires cross the east column in the
same way from the ``result_port`` registers, within the 4.45 ns left inside.

The same script fixes the 896 registers that take a macro's ``A_DOUT`` directly in
the two rows just beyond the 20 um halo of the macro's pin edge, each under its
pin. The floorplan run put every one within 0.5 um east or west of its pin. This
keeps the wire of the grid read short, because that path has only about 1.0 ns for
wire and skew (Timing budgets).

Routing layers
~~~~~~~~~~~~~~

Signals are routed on Metal2 to Metal5, and the power grid uses Metal5 and
TopMetal1. TopMetal2 belongs to the chip. The global router blocks its own top
routing layer over every macro, although the macros' obstructions reach only
Metal4, so with Metal5 as its top layer no wire could cross a grid column. The
global router is therefore given TopMetal1 as its top layer with no capacity
(``flow/fastroute.tcl``), and detailed routing stops at Metal5
(``flow/route_layers.tcl``). The floorplan check fails on any signal above Metal5.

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
hold are timed at the slow corner (1.08 V, 125 C) with 5% OCV and maximum RC, and
hold also at the fast corner with minimum RC. Maximum and minimum RC are the
extraction's capacitance scaled by 1.12 and 0.88, as sign-off extracts them; the
flow's estimates and its repair after routing use the same scales
(``flow/layer_rc.tcl``, ``flow/eco.tcl``). Every crossing between the two clocks goes through a two-stage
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
     - ``test_mode`` 1, ``rst_n`` 1
     - scan chains, and the ``scan_en`` net to every ``SCE`` pin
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

Insertion delay must stay under 3.0 ns and skew under 0.6 ns at the slow and the
fast corner, over every register and macro clock pin. ``make clock-report``
measures both on the routed layout with sign-off's extraction. ``A_CLK`` and
``A_BIST_CLK`` of each macro hang on one leaf net, which must reach the macro no
later than the clock of its output registers. Liberty times ``A_DOUT`` only from
``A_CLK``, so a late macro clock would eat into the 1.0 ns left on the read path.

The upper levels of the tree are the project's own. ``flow/clock_tree.tcl`` places
them as ``sg13g2_buf_16`` buffers at points computed from the regions, before the
tree builder runs.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - level
     - buffers
     - place
   * - root
     - ``clk_root``
     - beside the ``clk`` pin, in the middle of SW at the core's south edge
   * - trunk
     - ``clk_trunk_1``, ``clk_trunk_2``
     - the north end of SW, then halfway from there to the centre of the die
   * - centre
     - ``clk_centre``
     - the centre of the die (1,312.32, 820.26 um)
   * - arms
     - ``clk_arm_W``, ``clk_arm_E``
     - at mid-height, 20 um inside the open spine's west and east edges
   * - mouths
     - ``clk_mouth_CH1W`` and the three others
     - at its arm's x, on the centre line of each grid channel
   * - quadrants
     - ``clk_quadrant_SW``, ``_NW``, ``_SE``, ``_NE``
     - halfway between the centre and an arm, and halfway between mid-height and
       the open spine's south or north edge
   * - taps
     - 38 ``clk_tap_*``
     - three along each grid channel, driven by its mouth, and three along each
       end-stack channel, a 4 x 4 grid in the open spine about 250 um apart, and
       one at the centre of each strip, each driven by the quadrant that holds it

The trunk runs north through SW to the centre, and the H reaches the mouths of all
four grid channels from there at equal distance. Every register sink of ``clk``
goes to the nearest tap of the region that holds it, so no leaf spans a channel.
The clock gates and the macros' clock pins are taken off ``clk`` before the tree
is built and are added again afterwards.

The tree builder then buffers every tap net and ``tck``, with leaves of at most
8 sinks within 100 um. The trunk and the H are not buffered again. After it,
``flow/clock_finish.tcl`` splits any clock net with more than 8 loads and clones
each clock gate. The registers of a gate are cut into clusters of at most 8
within about 100 um under each tap, and each cluster gets its own copy of the
gate at its centre, named after the gate with ``_clone_`` and a number
(``u_waveform.u_gate_bins.u_cell_clone_12``, driving
``u_waveform.bin_clk_clone_12``). The first cluster keeps the gate itself. Every
clone's ``GATE`` and ``SCE`` pins are on the gate's own enable and test enable
nets, so gating is unchanged. Each clone drives one ``sg13g2_buf_4`` leaf at the
cluster's centre, which drives the registers, because an ``sg13g2_slgcp_1``
driving eight registers itself gave them clock slews of up to 268 ps at the
typical corner against the 150 ps limit. The leaf buffer is named after the
gate's clock net with ``_leaf_buffer_`` and the clone's number, and its net with
``_leaf_`` and the same number (``u_waveform.bin_clk_leaf_buffer_12`` driving
``u_waveform.bin_clk_leaf_12``), so that no instance shares a name with a net. A clone with its leaf is slower than a
leaf buffer of the tree builder's size (``sg13g2_buf_16``), and the
tree builder's trees are not level, so each clone hangs on the net of its tap's
tree from which its registers arrive nearest the middle of that tap's ungated
registers. A full net gets a new buffer beside its driver for the clones, and a
clone that is still more than 0.08 ns early gets buffers ahead of it.

Because the tree builder balances each tap net alone, buffers then go ahead of
the early taps until the middle of every tap's arrival range is within 0.08 ns
of the latest, without moving any tap's last register beyond the latest arrival
before balancing. A clock buffer that the tree builder or the balancing leaves
within 10 um of another is then moved up to 20 um towards the centre of its
loads, because buffers that switch together in one spot draw their current from
one rail segment.

Each macro's two clock pins then get a leaf buffer of their own beside them,
never behind a clock gate. The leaf is driven by an ``sg13g2_buf_16`` head that
stands beside the driver of the tree net that the macro hangs on, so the long
wire to the macro is the head's own net and adds no load to a net that clocks
registers. The head first hangs on the net that feeds the leaf of the macro's
output registers, then higher up the tree, or ``sg13g2_buf_4`` buffers go between
head and leaf, until the macro leads its earliest output register by at least
0.1 ns and by less than one more buffer. Each lead is then trimmed. The leaf
buffer (``sg13g2_buf_2``, ``_4`` or ``_8``) and at most one ``sg13g2_buf_1`` or
``sg13g2_buf_2`` ahead of it are chosen to give the smallest lead that is still
0.1 ns or more, with a clock slew of at most 0.12 ns at the macro's pins at the
slow corner. Every lead is checked again with all trims in place, and one that
falls short loses its trim buffer or moves up the tree. The read path keeps about
1.0 ns at the slow corner with the macro level with its registers, so the lead
only covers the spread between the placement estimate, the routed wires and the
fast corner. This is done before hold repair, so the macro inputs are repaired
against the final macro clocks. The SDC is read again with the tree's
latencies, and timing is repaired.

The placement estimate times clock wires at 1.21 ohm/um and 0.153 fF/um, the
values of the layer mix on which release 1.4's trunk, H and tap wires routed
(15% Metal2, 31% Metal3, 30% Metal4 and 24% Metal5), with the capacitance scaled
by the corner as for signal wires. With the platform's Metal2 value the far taps
routed up to 0.37 ns earlier than the tree stage had balanced them.

Routing can move a macro's clock against its registers' by more than the lead
(0.13 ns on ``event_a_high`` in the compare-box run). The first round of the
repair after routing therefore checks every lead on the routed extraction at
the slow corner. A macro that leads by less than 0.03 ns keeps its head and has
its lead trimmed below it, as the tree stage trims it: trim buffers between the
head and the leaf are taken out from the leaf's end and the leaf is sized among
``buf_2``, ``buf_4`` and ``buf_8``, and the smallest lead of at least 0.03 ns with
a clock slew of at most 0.12 ns is kept. A macro that no choice brings there is
listed, since only the tree stage can hang its head higher. This only makes a
macro clock earlier, which adds hold slack at the macro's inputs, and the
round's routed verdict judges the setup of those inputs.

Resets
------

``rst_n`` resets the core domain. ``reset_sync`` samples it in two stages on
``clk`` and drives the core reset from a third register, so the core reset is
asserted and released at ``clk`` edges. The core reset also clears a synchronizer
in the ``tck`` domain, so that the TAP can see that the core is in reset.
``trst_n`` resets the TAP, its registers and the ``tck`` side of every crossing.
``rst_n`` clears ``tables_valid`` and leaves the contents of every table undefined,
because a reset asserted during an access can corrupt the addressed word. Every
table must be reloaded before ``tables_valid`` is set again. The edges at which
``hit_ready``, ``res_valid`` and ``res_data`` change, what each reset does alone,
and its minimum length are given in *Event reconstructor interface*, Resets.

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

Every collar registers the broadcast itself, beside its macro. The broadcast makes
the address, data, enable, expected and compare registers of all 14 collars equal,
and flat synthesis would merge them into one set at ``u_collar_grid_0`` that drives
the BIST ports of every macro across the die. That was the worst path of release
1.0 and of release 1.3's first repair round. ``flow/synth_collars.tcl``, which the
flow runs before synthesis (``SYNTH_CANONICALIZE_TCL``), marks the collar processes
as kept, and Yosys never merges a kept flop. A collar of a 1024-word macro keeps 20
registers and one of a 64-word macro 19 (six address bits and a three-stage range
check), 274 in all, against 37 in a merged synthesis.

The TAP follows IEEE 1149.1 with BYPASS and IDCODE. EXTEST and SAMPLE/PRELOAD
select the bypass register, because the block has no pads and the chip's boundary
register sits in its pad ring. Two user instructions start the BIST and read its
status. The codes and the status word are in *Event reconstructor interface*, TAP.

Metal-only changes
------------------

The base layers of the block carry spare cells and a metal-programmable IDCODE,
so that a logic fix or a revision mark found after tape-out can be made by a
change of Metal1 to Metal5 and their vias alone.

Spare cells
~~~~~~~~~~~

A fix after tape-out is expected to be small and local: a missing qualifier or
an inverted condition in one unit, a changed select, a wrong term in a compare,
a flag that must be held for one cycle more, or a slow net. Each needs a few tens
of gates and a few registers in one unit. The spares are therefore placed in
clusters by data flow, one for each lane and one for each group of units in the
spine, and each of these 14 clusters holds the same mix.

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 58

   * - cell
     - count
     - area (um2)
     - use in a fix
   * - ``sg13g2_inv_1``
     - 6
     - 32.66
     - inverted conditions, and an AND or OR built from NAND or NOR
   * - ``sg13g2_nand2_1``
     - 6
     - 43.55
     - a missing qualifier, with an inverter an AND
   * - ``sg13g2_nor2_1``
     - 6
     - 43.55
     - a missing term, with an inverter an OR
   * - ``sg13g2_a21oi_1``
     - 4
     - 36.29
     - a changed term of an enable or a next-state equation
   * - ``sg13g2_a22oi_1``
     - 2
     - 21.77
     - a two-way select from decoded conditions
   * - ``sg13g2_xor2_1``
     - 8
     - 116.12
     - an equality compare of up to 8 bits, a polarity
   * - ``sg13g2_mux2_1``
     - 4
     - 72.58
     - a changed select of a data bit or a hold of a register
   * - ``sg13g2_buf_2``
     - 3
     - 27.22
     - a local repeater, a delay for hold, or a tap onto a full net
   * - ``sg13g2_buf_8``
     - 2
     - 47.17
     - a repeater for a long or heavily loaded net
   * - ``sg13g2_sdfrbpq_1``
     - 4
     - 254.02
     - a register with asynchronous reset, the design's own scan flop
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 12, 4
     - 116.12
     - the ties of the spares' inputs
   * - cluster
     - 61
     - 811.03
     -

A cluster holds 41 gates, 4 registers and their 16 tie cells. The event stores'
channels between the macros of each end stack get a small cluster of their own,
for the event store and its four collars, with one register, two each of
``inv_1``, ``nand2_1`` and ``nor2_1``, and one each of ``a21oi_1``, ``xor2_1``,
``mux2_1`` and ``buf_2``, tied by three ``tielo`` and one ``tiehi`` (15 cells,
183.25 um2). The 16 clusters hold 884 cells and 11,721 um2, 1.44% of release
1.5's 812,231 um2 of standard cells and 0.79 points of utilization on its
1,481,189 um2 of free rows.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - region
     - units whose cells set the place
     - where that is
   * - ``lane_0`` to ``lane_7``
     - ``u_lane_0`` to ``u_lane_7``, one cluster each (score logic, residual
       and likelihood lookup, pass flags)
     - the lane's grid channel and its mouth
   * - ``compare``
     - ``u_score_compare``, ``u_pass_control``
     - open spine
   * - ``waveform``
     - ``u_waveform`` (bins, sums and bin compare)
     - open spine
   * - ``calibration``
     - ``u_calibration``, ``u_centroid``
     - open spine, towards the stacks
   * - ``hit``
     - ``u_hit_port``, ``u_config``
     - spine's west side, at the hit bus
   * - ``result``
     - ``u_result_port``, ``u_divider``
     - spine's east side, at the result bus
   * - ``test``
     - ``u_tap``, ``u_mbist``, ``u_reset_core``
     - south of the spine, beside the TAP and scan pins
   * - ``store_south``, ``store_north`` (small)
     - ``u_event_store`` and the collars of the stack's event-store macros
     - the end-stack channel, STS or STN

``flow/spares.tcl`` creates the spares as the last step after global placement,
after the regions are placed again, the chains stitched and the tie cells shared,
so that no earlier step of that stage sees them. It finds each region's cells by
their instance names, sorts them along the rows and puts the cluster's spares on
the places of cells taken at even steps through that order. The kinds are dealt
in turn (a register, a mux, an XOR, and so on), so that every kind, the registers
too, is spread over the area where the unit's logic stands. Detailed placement
then legalises them before the clock tree. Every spare is named
``spare_<region>_<cell>_<n>`` (``spare_lane_3_nand2_1``, ``spare_test_reg_0``),
its tie cells ``spare_<region>_tielo_<n>`` and ``spare_<region>_tiehi_<n>``, so
that ``get_cells spare_*`` finds them all and ``get_cells spare_lane_3_*`` one
cluster.

Every gate input and each register's ``D``, ``SCD`` and ``SCE`` is tied low, and
each register's ``RESET_B`` is tied high. A ``tielo`` drives at most 8 pins,
Liberty's fanout limit, cut from the cluster's pins by place, and stands among
them. Each register has a ``tiehi`` of its own, because one for the four
registers spread over a cluster made a net of up to 1,350 um and 0.27 pF on the
placement estimate, against the tie cell's 0.3 pF limit. The outputs are left unconnected. Every spare and its tie cells
are marked ``dont_touch`` when they are created, so no repair, resizing, buffer
removal or tie sharing changes them, and repair leaves the nets that they drive
alone. The tie nets themselves are not marked, because the antenna repair must
be able to add a diode to a long one. The tree stage connects
register clock pins itself (``flow/clock_tree.tcl`` moves every sink to its tap,
and ``flow/clock_finish.tcl`` clones the gates and hangs the macros), and an
instance marked ``dont_touch`` cannot be reconnected, so the mark is cleared on
the spare registers when the tree stage starts and set again when it ends. ``make
check-floorplan`` holds the count of each cell in each region, the ties and the
marks, and the spread of each cluster.

A spare register is clocked from the start. Its ``CLK`` is on ``clk`` when it is
created, so the tree takes it as a sink of the nearest tap and balances it with
the registers around it. A fix that uses it therefore changes no clock net and
adds no skew. The 58 spare registers add 58 sinks (about 1% of the tree's), and
their clock pins are a small part of the clock power. A fix that needs the reset
moves ``RESET_B`` from its tie to a nearby net of the synchronized core reset that
has at most 7 loads, or else through a spare ``buf_2`` from that net, because
Liberty's fanout limit is 8. That adds one load and one recovery check. The
register is left off the scan chains while it is unused, because its inputs are
tied. A fix that wants it tested passes it through a chain that is now one of the
shortest (the release 1.5 chains hold 760 flops in chains 0 to 4 and 759 in
chains 5 to 7), so that the chains stay within one flop of each other: the first
flop's ``Q`` goes to the spare's ``SCD``, the spare's ``Q`` to the second flop's
``SCD``, and ``SCE`` moves to a ``scan_en`` net with room, by the same fanout rule.
A fix that leaves the register off the chains loses its fault coverage only. Every
net that a fix taps follows the same fanout rule.

A spare gate is used by moving its inputs from the tie net to the fix's nets and
connecting its output. The tie cell stays and serves the remaining spares.

Both logic comparisons of sign-off read the final netlist, so they see the
spares. The equivalence check compares it with the synthesized netlist, and the
RTL match with the RTL. The spares have constant inputs and drive nothing, so no
port or register of the design reads them. The scan check and the floorplan
check leave the unused spare registers out of the chains by name, and say so. A
fix is made in three steps. The RTL is changed and synthesized again, which gives
the netlist that the equivalence check compares. The change is made on the
routed database by reconnecting spares and rerouting the changed nets only. The
sign-off of the fix holds the base layers frozen against the release's database.

IDCODE fields
~~~~~~~~~~~~~

The IDCODE is 0x1524_3001. Its part number (bits 27 to 12) and the fixed 1 of bit
0 stay in the TAP's logic. The version (bits 31 to 28) and the manufacturer
identity (bits 11 to 1) come from ``idcode_fields``, which holds for each of
these 15 bits one ``sg13g2_tiehi`` and one ``sg13g2_tielo``
(``u_tap.u_idcode_fields.u_version_0_high`` and ``u_version_0_low``). The bit's
net is connected to the cell of today's value, and the other cell's output is
left open. Both cells are kept in synthesis and marked ``dont_touch`` before the
floorplan step, so dead-logic removal, tie repair and tie sharing leave them.
After global placement the open cell is placed right beside the connected one,
and the pair is then held in place. A new revision or manufacturer code moves
each changed bit's connection from one cell's output pin to its neighbour's, a
change of Metal1 and Metal2 over a few um. ``scripts/check_idcode.tcl`` holds a
database to this: 30 cells, each bit on the cell of its value, each pair side by
side. The bench and the BIST netlist run compare the IDCODE read through the TAP
with 0x1524_3001, so a revision changes their expected value with it.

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
``flow/pdn.tcl`` builds the rails, the TopMetal1 straps and the macro grids, and
``flow/pdn_finish.tcl`` clears the pin bands, adds the channel straps and widens
the straps under the taps.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - layer
     - direction
     - use
   * - Metal1
     - east-west
     - standard-cell rails along the rows, 0.44 um
   * - Metal4
     - north-south
     - the macros' own ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins
   * - Metal5
     - east-west
     - macro straps, 5 um wide at a pitch of 40 um a net, over every macro, and
       channel straps, 5 um wide, in the open spine, the grid channels and the
       end-stack channels
   * - TopMetal1
     - north-south
     - straps 16 um wide and 9 um apart in a pair, at a pitch of 50.47 um a
       net, over the whole die, 20 um wide under each tap
   * - TopMetal2
     -
     - belongs to the chip, nothing is drawn on it

The TopMetal1 pitch is about 50 um a net, made a whole fraction of the die width
(2,624.64 / 52 = 50.47 um), with each VDD and VSS pair centred in its pitch. The
Metal1 rails are joined to TopMetal1 by via stacks at most four columns wide. A rail
meets a strap every 25 um, and full-width stacks would close Metal2 to Metal4 under
every strap. TopMetal1 carries no signal, so its straps are made wide: the first
grid's 10 um straps and two-column stacks were the two largest shares of its drop
(see the drop section below).

The macro straps cross each macro's Metal4 supply pins and are joined to them and
to the TopMetal1 straps above. Over the grid columns Metal5 is also the only layer
on which signals cross, so these straps are kept sparse. In the pin bands, within
75 um of mid-height over the west column (y 745.26 to 895.26 um) and within 45 um
over the east column (y 775.26 to 865.26 um), the macro straps are removed with
their vias, so that the hit and result wires have clear Metal5 tracks. The
floorplan run removed 12 straps there.

The channel straps are the only east-west supply conductors above Metal1 outside
the macros. Each is centred on a Metal1 rail and carries that rail's net, so that
it never covers a rail via stack of the other net, and it has a via to every
TopMetal1 strap of its net that it crosses. In the open spine every third rail
takes a strap, which gives a strap every 22.68 um for each net. In the grid
channels and the end-stack channels only every sixth rail takes one, because the
lanes' wires run along them on Metal5 too. The rails alternate between the nets,
so every sixth rail is a VSS rail. As built, each grid channel therefore holds five
VSS straps and each end-stack channel four, 22.68 um apart, and there VDD has no
Metal5 strap and reaches the cells through the rails and the TopMetal1 straps
alone.

Taps
~~~~

The chip's TopMetal2 rails cross the block east to west in VDD and VSS pairs at one
quarter, one half and three quarters of its height, over the centres of the CH1
channels, the keep-out at mid-height and the CH2 channels. The chip feeds each rail
only at five taps, at one quarter and three quarters of the width on the outer
pairs and at the centre of the die on the middle pair. Each tap lands on the
nearest TopMetal1 strap of its net, which is widened to 20 um to take the chip's
via array. The flow writes the tap points to ``power_sources.toml`` in its reports
folder, and the sign-off configuration lists them as its power sources.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - tap
     - VDD (um)
     - VSS (um)
     - over
   * - quarter height, quarter width
     - 635.37, 410.13
     - 660.84, 410.13
     - CH1W
   * - quarter height, three quarters width
     - 1,947.59, 410.13
     - 1,973.06, 410.13
     - CH1E
   * - centre
     - 1,291.48, 820.26
     - 1,316.95, 820.26
     - open spine
   * - three quarters height, quarter width
     - 635.37, 1,230.39
     - 660.84, 1,230.39
     - CH2W
   * - three quarters height, three quarters width
     - 1,947.59, 1,230.39
     - 1,973.06, 1,230.39
     - CH2E

Power virus and limit
~~~~~~~~~~~~~~~~~~~~~

The power virus is back-to-back full events with three hits on every PMT, six
passes each, and data that toggles the lanes and the waveform on every beat with
all 14 macros busy. Its power is estimated at 250 mW: the 8 grid macros at 12.5 mW
each, the 6 small macros at 6 mW each, and logic and clock at about 110 mW.

On release 1.0 the virus draws 112.92 mW at the typical corner (sign-off's
power check; ``make power-split`` reads 113.33 mW with the netlist's own
activity file): macros 64.69 mW (57%), clock 25.68 mW (23%), registers 19.28 mW
(17%) and the other logic 3.68 mW (3%), 45% of the estimate. On release 1.3
sign-off reads 112.94 mW and ``make power-split`` 113.34 mW: macros 64.69 mW,
clock 25.67 mW, registers 19.26 mW and logic 3.72 mW. On release 1.4 sign-off
reads 113.73 mW and ``make power-split`` 114.20 mW: macros 64.69 mW, clock
24.81 mW, registers 20.04 mW and logic 4.66 mW. The collars' own registers and
the repeaters of the repair before routing add to the registers and the logic,
and the clock draws 0.86 mW less. On release 1.5 sign-off reads 112.03 mW and
``make power-split`` 112.50 mW: macros 64.69 mW, clock 23.45 mW, registers
20.37 mW and logic 4.00 mW. The clock draws 1.36 mW less than on release 1.4,
with smaller clone leaves and fewer clock buffers. On release 1.6 sign-off reads 113.78 mW
and ``make power-split`` 114.28 mW: macros 64.69 mW, clock 24.91 mW, registers
20.61 mW and logic 4.06 mW, with the spare registers on the tree. On release
1.7 sign-off reads 114.21 mW (macros 64.73 mW). The macros take
less than half of the 136 mW estimated for them: the estimate counted every
macro busy on every cycle, while the virus keeps the grid macros busy on 81 to
82% of the cycles and the event stores on 52% (``make virus``), and the kit's
Liberty gives less energy an access than the estimate assumed. Logic and clock
take 48.6 mW against about 110 mW: the activity comes from a simulation without
cell delays, so glitches are left out, and the combinational logic is small
beside the registers and the clock tree.

The specification's limit is 2% of 1.2 V (24 mV) per rail at 1.25 times the virus
power. Static drop scales with current, so the limit at the virus power is 1.6%
(19.2 mV), which is the figure that sign-off checks. At 1.25 x 250 mW each rail
carries 260 mA, or 52 mA a tap. The drop of this grid is reported by sign-off's
static IR-drop analysis, with the virus activity on the routed layout.

The centre tap is the nearest tap for about three fifths of the open spine, which
holds most of the logic, so it will carry the largest share of the current. Hot
spots are expected where current is dense, in the open spine around the centre
tap, at the channel mouths and along the clock trunk and H. The first grid is
analysed as it is. The hot spots then get added straps and vias and spread clock
buffers, and the worst drop of each rail is reported before and after, with timing
closed in every mode.

The first grid, routed and analysed at the virus activity (111.95 mW), dropped
5.74 mV on VDD and 5.91 mV on VSS, with the centre tap carrying 37 mA of each
rail's 93 mA. The spine stood at about 4.5 mV almost everywhere, and the worst
spots, at clusters of clock buffers and at the east channel mouths, about 1 mV
above their surroundings. TopMetal1 and the rail stacks were the largest shares,
which the wider straps, the four-cut stacks and the spread clock buffers above
address. The widened grid with the spread clock buffers dropped 5.43 mV on VDD
and 5.16 mV on VSS on release 1.0, 5.45 and 5.17 mV on release 1.3 and 5.47 and
5.31 mV on release 1.4 at 113.73 mW, 5.25 and 5.20 mV on release 1.5 at 112.03
mW, 5.42 and 5.39 mV on release 1.6 at 113.78 mW, and 5.41 and 5.38 mV on
release 1.7 at 114.21 mW (sign-off's drop check; run records "Drop of the
columns power grid", "Release 1.3 run" to "Release 1.7 run"): the spine's
level stayed, and the spots above it went. ``doc/ir_after.png`` maps release
1.7's drop on the limit's scale, and ``doc/ir_after_own_scale.png`` on the
scale of its own worst drop, where the worst spots stand in the south strip
under the STS_1 and STS_2 taps, near (1,330, 125) um and (1,580, 130) um. On
release 1.7 each rail's five taps carry 95.2 mA, 36.4 (VDD) and 36.7 mA (VSS)
of it at the centre taps (release 1.6: 94.8 mA, 36.4 and 36.6 mA). Since release 1.6 each macro's head stands 20 um from
the tree buffer it hangs on. No head was a local hot spot on release 1.6; on
release 1.7 one is (``grid_1``, 21.4% above its ring on VDD at 2.25 mV, ``make
clock-drop``).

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
       Long nets are registered at both ends. One turnaround cycle and 21 cycles
       an event are in hand, and one more broadcast register stage would still
       fit (497 cycles an event).
   * - Each waveform bin counts up to six hits a cycle, next to clock buffers packed
       between the macros, so the drop gathers there.
     - Metal5 straps run through L3 and every channel, hot spots get added straps
       and vias, clock buffers are spread, and the worst drop per rail is reported
       before and after.
