Clock gates cloned at the taps
==============================

Release 1.3 missed the clock report's skew at the slow corner on sign-off's
extraction (0.613 ns against under 0.6 ns). At its tree stage the 25 clock
gates were fed from one level above the taps and drove trees of their own,
four buffer levels deep for ``u_waveform.u_gate_bins``, so the gated
registers ended about 0.5 ns after the registers of a tap. The balancing
then put 2 to 5 buffers ahead of almost every tap (123 in all), and each
macro hung three levels above its output registers, balancing buffers
included, so the macros were the earliest sinks.

Change
------

``flow/clock_tree.tcl`` now takes the gates off the clock before the tree
builder runs, and ``flow/clock_finish.tcl`` cuts each gate's registers into
clusters of at most 8 within about 100 um under each tap and gives each
cluster a clone of the gate (``<gate>_clone_<n>``, with the gate's own
``GATE`` and ``SCE`` nets). A clone drives 8 registers about 0.2 ns slower
than the tree builder's ``sg13g2_buf_16`` leaf does, and the tree builder's
tap trees are not level, so each clone hangs on the net of its tap's tree
from which its registers arrive nearest the middle of the tap's ungated
registers, measured on the placement estimate in up to four rounds. Each
macro's leaf is then set, before hold repair, to lead its earliest output
register by at least 0.1 ns and by less than one more buffer.

Run
---

``taskset -c 10-13 make cts NUM_CORES=4`` on release 1.3's placed database
(stages 1 to 3 of the release build, unchanged), first with the scripts of
999408c and then with those of 3976a3d, and ``make grt NUM_CORES=4`` after
the second. The first run wrote a database equal byte for byte to release
1.3's ``4_1_cts.odb``. Figures come from ``scripts/clock_report.tcl`` on the
tree stage's database with the placement estimate and ``constraints/func.sdc``
(one corner a session), and from the flow's logs.

.. list-table::
   :header-rows: 1

   * - tree stage
     - release 1.3 (999408c)
     - clones (3976a3d)
   * - skew, slow / fast (ns)
     - 0.529 / 0.355
     - 0.515 / 0.251
   * - insertion delay, slow / fast (ns)
     - 2.572 / 1.448
     - 2.349 / 1.281
   * - registers, slow (ns)
     - 2.118 to 2.572
     - 1.981 to 2.349
   * - macro clock pins, slow (ns)
     - 2.042 to 2.243
     - 1.834 to 2.136
   * - macros later than their output registers
     - 2 at the fast corner (0.013 ns)
     - none
   * - clock gates and clones
     - 25
     - 25 and 425
   * - balancing buffers
     - 123
     - 83, and 78 ahead of early clones
   * - tree builder's buffers, splits, added feeds
     - 1,511, 52, 9
     - 652, 36, 89
   * - hold buffers at the tree stage
     - 1,302
     - 1,067
   * - setup / hold after the stage's repair (ns)
     - -0.01 / +0.03
     - -0.29 / +0.03
   * - global route, after the second repair (ns)
     - +0.262 / +0.032
     - -0.011 / +0.031

The latest registers are now the output registers in the channel taps
(``clk_tap_CH2E_2`` 2.268 to 2.349 ns, ``clk_tap_CH1W_0`` 2.267 to 2.341 ns),
and the earliest sinks are the macros (``cal_even`` 1.834 ns, 0.20 ns ahead
of its output registers). Within a tap the clones end up to 0.24 ns off the
tap's middle after the four rounds, which leaves taps spread over 0.1 to
0.2 ns, against 0.01 to 0.05 ns in release 1.3.

Setup at the tree stage and at global route fails only on
``u_waveform.bin_hit[2]``. The late gated tree of release 1.3 clocked those
registers about 0.3 ns after their launch registers, and the balanced tree
takes that away. The next endpoint has +0.069 ns at global route. The
retimed bin compare of the plan's closure changes is not in these runs.

Not reached, and not run
------------------------

* The skew at the slow corner improved by 0.014 ns only, against an aim of
  0.35 to 0.45 ns on this estimate. The macros' lead (0.1 to 0.2 ns, in
  steps of one ``sg13g2_buf_4``) and the clones' spread inside each tap set
  it now.
* The registers next to the hit_ and res_ ports spread wider than before,
  2.050 to 2.246 ns against 2.351 to 2.443 ns, and 2.005 to 2.282 ns with the
  scan chain ends. A trial that delayed the early port leaves (27 buffers)
  narrowed the hit_ and res_ banks to 0.164 ns and left the skew as it was.
  It is not in the flow.
* Three other trials were dropped: a clone for every leaf that held gated
  registers (843 clones), every leaf one buffer deeper beside the clones
  (skew 0.818 ns), and smaller macro leaf buffers (no measurable change).
* Detailed routing, extraction, sign-off and the clock report on sign-off's
  parasitics were not run, so the routed skew of this tree is not known. The
  report on the global route's database reads the same as the tree stage's,
  since it estimates from placement.
