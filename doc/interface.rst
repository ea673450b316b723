Event reconstructor interface
=============================

The event reconstructor (top module ``reconstructor``) takes one event of 128 PMT
records from the hit bus on its west edge, reconstructs the vertex, energy and
pulse shape, and returns one 64-bit result per event on the result bus at its east
edge. Configuration shares the hit bus. A TAP on the south edge starts the memory
BIST and reads the status. This document gives everything that can be seen at the
ports and is enough to verify the block from. The reference model
(``model/reconstructor_model.py``) implements the same rules bit for bit.

Ports
-----

Every port except ``res_ready`` and the clocks goes straight into a register.
``hit_ready``, ``res_valid`` and ``res_data`` come straight from registers.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - width
     - dir
     - description
   * - ``clk``
     - 1
     - in
     - core clock ``core_clk``, 106 MHz (9.433 ns); 25 MHz in scan shift
   * - ``rst_n``
     - 1
     - in
     - core reset, active low, asynchronous; asserted and released through a
       synchronizer at ``clk`` edges
   * - ``hit_data``
     - 128
     - in
     - hit bus data: two PMT records, or one configuration command and word
   * - ``hit_valid``
     - 1
     - in
     - hit bus beat valid; a beat that has not transferred may be withdrawn or
       changed
   * - ``hit_last``
     - 1
     - in
     - marks beat 63 of an event; ignored on configuration beats
   * - ``hit_config``
     - 1
     - in
     - the beat is a configuration beat
   * - ``hit_ready``
     - 1
     - out
     - the block takes the beat; a beat transfers on a rising ``clk`` edge with
       ``hit_valid`` and ``hit_ready`` both 1
   * - ``res_data``
     - 64
     - out
     - result word
   * - ``res_valid``
     - 1
     - out
     - result valid
   * - ``res_ready``
     - 1
     - in
     - the receiver takes the result; a result transfers on a rising ``clk``
       edge with ``res_valid`` and ``res_ready`` both 1
   * - ``tck``
     - 1
     - in
     - TAP clock, 10 MHz, asynchronous to ``clk``
   * - ``tms``, ``tdi``
     - 1
     - in
     - TAP mode select and data in, sampled on the rising edge of ``tck``
   * - ``trst_n``
     - 1
     - in
     - TAP reset, active low, asynchronous; released while ``tck`` is low
   * - ``tdo``
     - 1
     - out
     - TAP data out, changes on the falling edge of ``tck``
   * - ``scan_en``
     - 1
     - in
     - scan shift enable; also holds every clock gate open
   * - ``test_mode``
     - 1
     - in
     - scan test mode: ``rst_n`` bypasses the reset synchronizer
   * - ``scan_in``
     - 8
     - in
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - scan chain outputs (0 in the RTL; the chains are stitched in the layout)

In functional operation ``scan_en`` and ``test_mode`` are 0.

Hit bus
-------

A beat with ``hit_config`` at 0 is an event beat. The block counts event beats from
0. Beat ``b`` carries PMT ``2b`` in ``hit_data[63:0]`` and PMT ``2b+1`` in
``hit_data[127:64]``. An event has exactly 64 beats, and ``hit_last`` is 1 on beat
63 and on no other.

PMT record
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - unit
   * - 15:0
     - charge
     - ADC counts, unsigned
   * - 31:16
     - hit time 0
     - 0.25 ns, unsigned, from the start of the event window
   * - 47:32
     - hit time 1
     - as hit time 0
   * - 63:48
     - hit time 2
     - as hit time 0

A hit time of ``0xFFFF`` means that there is no hit. The three hits may come in any
order.

Malformed events
~~~~~~~~~~~~~~~~

An event is dropped, with no result, and counted once in the drop counter when:

* ``hit_last`` is 1 on a beat before beat 63 (early). The next beat starts a new
  event.
* ``hit_last`` is 0 on beat 63 (late). The following event beats are discarded up
  to and including the next beat with ``hit_last`` at 1. A configuration beat also
  ends the discard.
* a configuration beat arrives after beat 0 and before beat 63 (interrupted). The
  configuration beat is then handled as any other.

Ingest needs 23 cycles after an event's last beat, a dropped event's included,
before it starts the next event.

Configuration beats
-------------------

A configuration beat carries a command in ``hit_data[127:64]`` and a 64-bit word in
``hit_data[63:0]``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 79:64
     - address
   * - 83:80
     - target: 0 control register, 1 calibration table, 2 grid table; other values
       are ignored
   * - 127:84
     - reserved, write 0

.. list-table:: Targets
   :header-rows: 1

   * - target
     - address
     - word
     - takes effect
   * - 0 control
     - register number (0 to 2); other numbers are ignored
     - see `Control registers`_
     - for every event whose first beat follows the configuration beat on the
       hit bus
   * - 1 calibration
     - PMT number ``p`` (0 to 127); bits 15:7 are ignored
     - see `Calibration word`_
     - for every event whose first beat follows it; the write is held inside
       the block until every event taken before it has finished its
       calibration (see `Calibration writes behind an event`_)
   * - 2 grid table
     - bits 12:10 lane, bits 9:0 word address; bits 15:13 are ignored
     - see `Grid table`_
     - for every event whose first beat follows it; the write is held inside
       the block until every event taken before it has finished its passes and
       its realignment pass (see `Grid writes behind an event`_)

A configuration beat never waits for the result bus, except that a held grid-table
write waits for the passes of earlier events, and those can wait for a free result
slot (see `Result bus`_).

Grid writes behind an event
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hit bus input can hold two beats inside the block. When you offer a grid-table
write after the last beat of an event that has not yet finished its passes, the
block takes the write at once. It also takes the beat that you offer on the next edge,
whether that is a second grid-table write or the first beat of the next event.
``hit_ready`` falls at the edge that takes that second beat, so a third beat waits
on the bus until the held writes have been applied. If you offer nothing on that
edge, ``hit_ready`` falls all the same and the next beat waits.

The held writes are applied in bus order, on consecutive cycles, only after every
event taken before them has finished all of its passes, the realignment pass
included. Those events therefore read the old table in every pass, and every event
whose first beat follows the writes on the bus reads the table with all of them
applied. This holds whether the first beat of that event was held with a write or
waited on the bus. A write and the reads of a pass never meet on a grid table.

``hit_ready`` returns to 1 once the held beats have left. The wait is set by the
passes of the event before, so it is longer when that event needs more passes or
its passes wait for a result slot.

The testbench run ``+test=gridwrite_passes`` covers this in every lane. It offers a
write that changes the word deciding an event, and a write that restores it,
behind that event in its passes, both as two writes on consecutive edges and as
one write followed at once by the next event. It checks that the first two beats
are taken on the two edges after the event's last beat, that the next beat waits
at least 128 cycles, and that every result matches the reference model. In that
run the third beat is taken 233 to 234 cycles after the last beat of the event
before.

Calibration writes behind an event
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A calibration write that you offer after the last beat of an event is held in
the same two beats as a grid-table write (see `Grid writes behind an event`_).
The block takes it on the next edge and takes the beat that you offer on the edge
after, and ``hit_ready`` falls at that edge.

The held writes are applied in bus order once the event taken before them has
finished its calibration, a few cycles after its last beat. They do not wait for
its passes or for the result bus. That event and every event before it read the
old words, PMTs 126 and 127 of the last beat included. Every event whose first
beat follows the writes on the bus reads them from its first beat on (PMTs 0 and
1), whether that beat was held with a write or waited on the bus. When two held
writes name the same PMT, the later one is the word that remains. A calibration
write and a calibration read never meet on a memory.

With two writes held behind an event that has started, ``hit_ready`` returns to 1
at the ninth edge after that event's last beat, so the beat after the writes can
be taken at the tenth. A first beat held with a write is taken when the block can start that event, as it would be
from the bus, so the beat after it can wait far longer.

The testbench run ``+test=calwrite_passes`` covers this for PMTs 0, 1, 126 and 127.
For each PMT it offers a write that changes an event's result and a write that
restores it behind that event, both as two writes on consecutive edges and as one
write followed at once by the next event, and then one write 1 to 8 idle edges
after the last beat. It checks that the held beats are taken on the two edges
after the event's last beat, that the beat after two held writes waits but is taken
within 64 cycles, and that every result matches the reference model. In that run
the beat after two held writes is taken 10 cycles after the last beat of the event
before, and the beat after a held write and first beat 145 to 287 cycles after it.

Control registers
~~~~~~~~~~~~~~~~~

Each event takes a copy of the control registers at its first beat and keeps it
through its passes, waveform and division, so a write never changes an event whose
first beat came before it.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - field
     - reset
   * - 0 search
     - 2:0
     - ``max_passes``: the most passes of the grid search; 0 counts as 1 and 7 as 6
     - 6
   * -
     - 3
     - ``early_stop``: stop when the same grid point wins two passes in a row
     - 1
   * - 1 waveform
     - 6:0
     - ``tail_start``: first waveform bin of the tail
     - 8
   * - 2 tables
     - 0
     - ``tables_valid``: the calibration and grid tables are loaded
     - 0

Other bits are ignored when written. While an event's copy of ``tables_valid`` is
0, the event is dropped when its last beat arrives and counted.

``rst_n`` and the memory BIST clear ``tables_valid``. After ``rst_n`` the contents
of every table are undefined, because a reset that is asserted during an access can
corrupt the addressed word. After either, every calibration and grid-table word
must be written again before ``tables_valid`` is set.

Calibration word
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - pedestal, ADC counts, unsigned
   * - 31:16
     - gain, unsigned with 12 fraction bits (``0x1000`` is 1.0)
   * - 47:32
     - time offset, two's complement, 0.25 ns
   * - 53:48
     - x position, unsigned, a quarter of a grid step
   * - 59:54
     - y position, as x
   * - 63:60
     - z position, as x

PMT ``p`` is stored in ``cal_even`` at ``p/2`` when ``p`` is even and in
``cal_odd`` at ``(p-1)/2`` when it is odd.

Grid table
~~~~~~~~~~

The 256 grid points are ``(x, y, z)`` with ``x`` and ``y`` from 0 to 7 and ``z``
from 0 to 3. Grid point ``(x, y, z)`` belongs to lane
``k = 4(x mod 2) + 2(y mod 2) + (z mod 2)``, at point index
``g = 8(x div 2) + 2(y div 2) + (z div 2)`` within the lane. The word for PMT ``p``
is at address ``32g + (p div 4)`` of lane ``k``, and PMT ``p`` occupies bits
``16(p mod 4) + 15`` to ``16(p mod 4)``:

.. list-table::
   :header-rows: 1

   * - bits of the PMT's 16
     - field
   * - 9:0
     - time of flight from the grid point to the PMT, 0.25 ns, unsigned
   * - 15:10
     - acceptance: expected charge share of the PMT, unsigned, 0 to 63

Reconstruction
--------------

This section defines every result bit. Integer division rounds down. ``clamp(v,
lo, hi)`` is ``min(hi, max(lo, v))``.

Calibration
~~~~~~~~~~~

For each PMT, with its calibration word:

* corrected charge ``q = min(0xFFFF, ((charge - pedestal) * gain) >> 12)`` when
  ``charge > pedestal``, else 0;
* each present hit time ``h`` becomes ``clamp(h - offset, 0, 0xFFFE)``, where the
  offset is signed; an absent hit stays ``0xFFFF``;
* the first hit ``t`` is the smallest corrected hit time, ``0xFFFF`` if the PMT has
  no hit.

The event's earliest PMT ``e`` is the PMT with the smallest first hit, the lowest
number on a tie; its first hit is ``t_e``. An event with no hit at all has ``e = 0``
and ``t_e = 0xFFFF``.

Coarse vertex
~~~~~~~~~~~~~

With ``Q`` the sum of ``q`` over all 128 PMTs, the charge centroid is
``cx = (sum of q * x) / Q``, and likewise ``cy`` and ``cz``, in quarter grid steps.
When ``Q`` is 0, ``cx = cy = 16`` and ``cz = 6``. The first cell's origin is

* ``ox = min(6, max(0, cx - 2) div 4)``, ``oy`` likewise,
* ``oz = min(2, max(0, cz - 2) div 4)``.

Grid search
~~~~~~~~~~~

A cell with origin ``(ox, oy, oz)`` holds the eight grid points
``(ox + i, oy + j, oz + l)``, ``i, j, l`` in 0 and 1, one in each lane. Lane ``k``'s
candidate is ``x_k = ox + (k[2] xor ox[0])``, ``y_k = oy + (k[1] xor oy[0])``,
``z_k = oz + (k[0] xor oz[0])``.

Each pass scores the eight candidates. Lane ``k`` first takes its own event time
``t0_k = t_e - f_k(e)`` when ``t_e >= f_k(e)``, else 0, where ``f_k(p)`` is the
time of flight from the lane's candidate to PMT ``p``. The lane then adds, over
all 128 PMTs:

* for a PMT with no hit, its acceptance ``a_k(p)``;
* for a PMT with first hit ``t``, ``P(clamp(t - f_k(p) - t0_k, -16, 47))``, with
  ``P(r) = r`` for ``r >= 0`` and ``P(r) = min(255, 4 r^2)`` for ``r < 0``.

The lowest score wins, and the lower lane wins a tie. The winner is
``w = (x_w, y_w, z_w)``. The search stops after pass ``max_passes``, or, with
``early_stop`` set, after a pass whose winner equals the winner of the pass before.
Otherwise the next origin is ``ox' = clamp(ox + 1, 0, 6)`` when ``x_w = ox + 1``
and ``ox' = clamp(ox - 1, 0, 6)`` when ``x_w = ox``; likewise ``oy'``, and ``oz'``
clamped to 0 to 2. The winner of the last pass is the vertex, with lane ``k*`` and
event time ``t0 = t0_k*`` of that pass.

Waveform and energy
~~~~~~~~~~~~~~~~~~~

The waveform has ``WAVEFORM_BINS`` bins of 4 ns (48 in this design). Every present
corrected hit ``h`` of every PMT, all three of them, gives ``d = h - f_k*(p) - t0``;
when ``d >= 0`` and ``d div 16 < WAVEFORM_BINS`` it adds one to bin ``d div 16``.

* ``total`` is the sum of all bins and ``tail`` the sum of bins ``tail_start`` and
  above;
* the tail-to-total ratio is ``min(0xFFFF, (tail << 16) / total)``, 0 when
  ``total`` is 0;
* with ``A`` the sum of ``a_k*(p)`` over all 128 PMTs, the energy is
  ``min(0xFFFF, (Q << 4) / A)``, ``0xFFFF`` when ``A`` is 0.

Result bus
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - vertex grid point, ``32 x_w + 4 y_w + z_w``
   * - 23:8
     - energy, unsigned with 4 fraction bits, in units of the acceptance's charge
   * - 39:24
     - tail-to-total ratio, unsigned with 16 fraction bits
   * - 55:40
     - event time ``t0``, 0.25 ns from the start of the event window
   * - 63:56
     - event tag: the number of well-formed events received since reset, modulo 256,
       counting this one from 0

Results leave in the order of their events. ``res_data`` and ``res_valid`` hold
while ``res_valid`` is 1 and ``res_ready`` is 0. The block holds at most two
results and starts an event's passes only when a result slot is reserved for it,
so a receiver that stops taking results stops the passes, then the hit bus.
With results stalled, the block holds at most four events whose results are not
yet taken, and the first two beats of the next, before ``hit_ready`` stays 0.
Dropped events take no slot and give no result; their tags are skipped.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
``0101``. Test-Logic-Reset, from ``trst_n`` or from five ``tms`` ones, selects
IDCODE.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - EXTEST
     - ``0000``
     - bypass (the chip's boundary register is in its pad ring)
   * - SAMPLE/PRELOAD
     - ``0001``
     - bypass
   * - IDCODE
     - ``0010``
     - 32-bit identification, ``0x1524_3001`` (version 1, part ``0x5243``,
       manufacturer code 0 until the chip assigns one)
   * - BIST_START
     - ``1000``
     - 1 bit, captures 0; with 1 shifted in, the request is made at the rising
       ``tck`` edge that leaves Update-DR
   * - BIST_STATUS
     - ``1001``
     - 34-bit status, captured at Capture-DR
   * - BYPASS
     - ``1111``
     - bypass; every other code also selects bypass

.. list-table:: Status word
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - BIST fail flags: ``grid_0`` to ``grid_7`` in bits 7:0, then ``cal_even``,
       ``cal_odd``, ``event_a_low``, ``event_a_high``, ``event_b_low``,
       ``event_b_high``
   * - 14
     - BIST done: the last run completed
   * - 15
     - BIST running
   * - 16
     - ``tables_valid``
   * - 17
     - core in reset
   * - 33:18
     - drop counter: dropped events since reset, saturating at ``0xFFFF``

While ``tck`` runs, the status word is at most six ``tck`` periods old. After
``tck`` has been stopped, it is that fresh from the seventh rising ``tck`` edge
after the restart, so clock four ``tck`` cycles (in Run-Test/Idle, for example)
before a DR scan that reads it. While the core is in reset (from the third
``clk`` edge that samples ``rst_n`` low, counted as in Resets, until its release
has been seen in the ``tck`` domain) the status captures 1 in bit 17 and 0
elsewhere, and Update-DR of a user instruction does nothing.

Memory BIST
-----------

A BIST start request is taken once the core is idle. From the request on,
``hit_ready`` is 0 after the event in progress on the hit bus (if any) completes.
An event whose first beat has been taken is in progress, and configuration beats
taken before ``hit_ready`` falls take effect before the run, in bus order.
Accepted events finish and their results must be taken. A discard after a late
event is not an event in progress, so the run does not wait for it. The discard
ends only at a beat with ``hit_last`` or a configuration beat, and whether the
block takes such beats during the run is free. Then all 14 macros run a
March C- test at ``core_clk`` speed through their BIST ports. The run clears the
fail flags and done, sets running, and at its end sets done and the fail flag of
every macro that read a wrong value. It clears ``tables_valid``, after which events
are dropped and counted until configuration sets it again. ``hit_ready`` returns to
1 after the run. Running is set, and done and the fail flags are cleared, as soon
as the request is taken, so that running also covers the wait for the drain; the
fail flags are updated at the end of the run. ``rst_n`` aborts a run, and leaves running and done at 0. A request
made while a run is pending or running is ignored.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_n`` alone
     - every core register, the ingest and all events in flight, results not yet
       taken, the drop counter and event tag, ``tables_valid``, the control
       registers, a pending or running BIST and its flags, a BIST request in flight
       from the TAP; table contents become undefined; the TAP and its instruction
       are kept
     - 4 ``tck`` periods and 10 ``clk`` periods, with both clocks running, or 10
       ``clk`` periods while ``trst_n`` is asserted, when ``tck`` may be stopped
   * - ``trst_n`` alone
     - the TAP controller, instruction and data registers and the ``tck`` side of
       the crossings; a BIST request not yet taken by the core; a running BIST
       continues
     - 2 ``tck`` periods
   * - both
     - all of the above
     - the longer of the two

``rst_n`` is sampled by a two-stage synchronizer on ``clk``, so the core reset is
asserted and released at ``clk`` edges, and ``hit_ready``, ``res_valid`` and
``res_data`` change only at ``clk`` edges. Count the rising ``clk`` edges from the
first one that samples ``rst_n`` low (a change within a flip-flop's setup and hold
window can be seen one edge later):

* ``hit_ready`` and ``res_valid`` fall, and ``res_data`` is cleared, at the third
  edge, and the logic behind both buses is reset just after that edge;
* a result taken at the third edge or earlier is a normal transfer, and a beat
  taken then is lost with the rest of the ingest;
* ``res_data`` stays 0 until the first result after the release.

Counted the same way from the first edge that samples ``rst_n`` high, the core
leaves reset just after the third edge and ``hit_ready`` rises at the fourth, so
the first beat can be taken at the fifth. A reset that falls while an event is in
its realignment pass, its waveform sums or its division leaves nothing of that
event in the next event's result. In test mode (``test_mode`` at 1) ``rst_n``
reaches the core registers directly.

``trst_n`` has no synchronizer. It must be released while ``tck`` is low, so that
the release reaches every ``tck`` register half a period (50 ns) before the next
rising edge. The constraints bound the release path to 9.433 ns.

Free orders
-----------

Where two requests meet on one resource, the outcome is:

* configuration and event beats on the hit bus take effect in bus order, as the
  targets table says;
* a calibration write and the calibration reads of an event never overlap,
  because a held write is applied only after every earlier event has finished
  its calibration, and every later event reads the written word;
* a grid-table write and the reads of the passes never overlap, because a held
  write is applied only after every earlier event has finished its realignment
  pass, and every later event reads the written table;
* a BIST request and hit-bus traffic: the event in progress completes first, then
  the bus stops;
* a BIST request and ``rst_n``: the reset wins, and no run starts after it;
* a result and ``res_ready``: the result is taken exactly once.
