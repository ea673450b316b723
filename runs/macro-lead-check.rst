Macro lead check below the heads
================================

Since release 1.5 each macro hangs on the clock tree through a ``buf_16``
head placed beside the driver of its tree net (``flow/clock_finish.tcl``).
The head drives the long wire to the macro's leaf, which stands just
outside the macro's pin edge and drives ``A_CLK`` and ``A_BIST_CLK``. The
tree stage trims each lead by the leaf's size (``buf_2``, ``buf_4`` or
``buf_8``) and by trim buffers between the head and the leaf. In release 1.5 only
``event_a_low`` has one (``clock_delay_107``, ``buf_4``).

The repair stage's first round measures each macro's lead over its earliest
output register on the routed extraction, at the slow corner, and acts on
a lead under 0.03 ns. Until now it hung the leaf's input on the input net of
the cell that drove the leaf. With the heads that cell is the head for 13 of
the 14 macros, so the leaf would have moved onto the tree net, the head
would have kept no load, and the long wire would have hung on a tree net
again, which is what the heads were added to avoid. For ``event_a_low`` the
move would have skipped the trim buffer and left it in the netlist without
a load. Release 1.5's round found no macro under 0.03 ns (``eco: 0 macro
leaves hung one level up``), so neither case occurred.

Change
------

The step in ``flow/eco.tcl`` now keeps the head and trims the lead below
it, as the tree stage does. It walks from the leaf up to the head (found by
the tree stage's name, ``<macro>_clk_head_buffer``) through nets with one
load each, and refuses a macro whose chain is broken. Every choice of trim
buffers taken out from the leaf's end, combined with each of the three leaf
sizes, is timed on the routed extraction of the unchanged nets and an
estimate of the leaf's input and output nets. The smallest lead of at least
0.03 ns with at most 0.12 ns of clock slew at ``A_CLK`` is kept, because the
macros are the earliest clock pins and a larger lead widens the skew. The
trim buffers left without a load are deleted with their nets. A macro that
no choice brings to 0.03 ns takes its earliest choice and is listed. After
the trim the step checks that the head still drives the leaf, and it stops
the stage if not. After the changed nets are routed, the stage lists every
macro that leads by less than 0.03 ns on the new extraction.

Run on a copy of release 1.5
----------------------------

The run used a copy of release 1.5's routed database after its repair round
(``5_3_eco_routed.odb`` with its slow and fast extraction). It was a scratch
session through ORFS's ``make run`` at 4 threads that loaded the copy as
the first round does: ``constraints/flow.sdc`` with propagated clocks, the
global route and its estimate, then the slow and fast SPEF. The session
then opened the incremental global route, made ``event_a_low`` late, and
ran the step's text as taken from ``flow/eco.tcl``. To make the macro late,
a ``buf_16`` was put right below its head, on the head's own site and not
legalised, so that it drove the 0.3 mm wire to the trim buffer, as a
weaker head would. The step took
0.7 s and logged:

.. code-block:: text

   eco: event_a_low.u_macro leads its output registers by -0.068 ns, below its head event_a_low_u_macro_clk_head_buffer (sg13g2_buf_16) on clock_delay_75_clk, with 2 trim buffers and its leaf event_a_low_u_macro_clk_buffer (sg13g2_buf_8)
   eco: event_a_low.u_macro with 2 of 2 trim buffers and a sg13g2_buf_2 leaf: lead -0.087 ns, clock slew 0.084 ns
   eco: event_a_low.u_macro with 2 of 2 trim buffers and a sg13g2_buf_4 leaf: lead -0.100 ns, clock slew 0.066 ns
   eco: event_a_low.u_macro with 1 of 2 trim buffers and a sg13g2_buf_2 leaf: lead 0.055 ns, clock slew 0.084 ns
   eco: event_a_low.u_macro with 1 of 2 trim buffers and a sg13g2_buf_4 leaf: lead 0.044 ns, clock slew 0.066 ns
   eco: event_a_low.u_macro with 1 of 2 trim buffers and a sg13g2_buf_8 leaf: lead 0.076 ns, clock slew 0.045 ns
   eco: event_a_low.u_macro with 0 of 2 trim buffers and a sg13g2_buf_2 leaf: lead 0.154 ns, clock slew 0.084 ns
   eco: event_a_low.u_macro with 0 of 2 trim buffers and a sg13g2_buf_4 leaf: lead 0.143 ns, clock slew 0.066 ns
   eco: event_a_low.u_macro with 0 of 2 trim buffers and a sg13g2_buf_8 leaf: lead 0.174 ns, clock slew 0.045 ns
   eco: event_a_low.u_macro takes out clock_delay_107 and sizes its leaf from sg13g2_buf_8 to sg13g2_buf_4, lead 0.045 ns and clock slew 0.066 ns on the estimate of the leaf's nets
   eco: event_a_low.u_macro keeps its head event_a_low_u_macro_clk_head_buffer on clock_delay_75_clk, which drives its leaf through 1 trim buffer
   eco: 1 macro lead trimmed below the heads, 0 macros left under 0.03 ns

The leads below are measured as the step measures them, from the slow
corner's clock arrival at ``A_CLK`` to the earliest clock arrival at the
macro's output registers. Unchanged nets are timed on the routed
extraction and changed nets on the estimate. In the last row the
incremental global route had routed the changed nets, and they were
estimated from those routes.

.. list-table::
   :header-rows: 1

   * - ``event_a_low``
     - lead (ns)
     - slew at ``A_CLK`` (ns)
     - below the head
     - estimated nets
   * - routed copy
     - 0.049
     - 0.043
     - ``clock_delay_107``, leaf ``buf_8``
     - none
   * - made late
     - -0.068
     - 0.043
     - added ``buf_16``, ``clock_delay_107``, leaf ``buf_8``
     - the head's output and the added buffer's
   * - after the step
     - 0.045
     - 0.066
     - added ``buf_16``, leaf ``buf_4``
     - the leaf's input and output
   * - after the incremental global route
     - 0.045
     - 0.066
     - as above
     - the same, from their routes (302 um and 58 um)

The head still drives the leaf through the added buffer, and the head's
tree net (``clock_delay_75_clk``) kept its pins and its routed wire through
the incremental global route. The other 13 macros kept their leads (0.108
to 0.192 ns). The estimate reads the head's long wire at 0.049 pF, against
0.032 pF extracted for the same wire in the routed copy, so a lead on the
estimate is about 0.02 ns smaller than the routed wire will give. In a probe session on the same copy,
``event_a_low``'s original chain read 0.027 ns with its two changed nets
estimated, against 0.049 ns routed.

Two further checks ran. In a second session on the copy, two ``buf_2``
were put above ``grid_1``'s head, which has no trim buffer, and its lead
fell from 0.160 to -0.092 ns. The earliest choice, a ``buf_8`` leaf, brought
it to -0.056 ns, and the step listed it (``eco: grid_1.u_macro still
leads by less than 0.03 ns, so its head must move up the tree at the tree
stage``). At the end of the first session, ``grid_1``'s leaf was hung on
its head's input, as the old step would have hung it, and the chain check
refused the macro (``clk_tap_CH1W_1_net below its head has 5 loads``).

Not run
-------

* The rest of the repair stage was not run on the copy: no repair,
  legalisation, detailed route or extraction of the changed nets, and no
  verdict. The new list of leads on the routed result therefore has not
  run yet.
* Sign-off, the clock report and the fast corner were not run. The step
  checks the slow corner only, as before.
* Below its head, a macro without a trim buffer can gain only about
  0.036 ns from its leaf's size (``grid_1``, ``buf_4`` to ``buf_8``). That is
  less than the 0.064 ns by which ``event_a_high`` came late in the first
  routed run of the gate clones. Such a macro is listed but does not fail
  the round's verdict.
