Event reconstructor design review
=================================

The plan was reviewed before any design work, against the requirements alone, by
working concrete cases through it and recomputing its budgets. Only faults that
could be shown with a failing case were kept. Every fix below is part of the
specification, and no requirement was eased. Later changes to the architecture get
the same review.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - ``res_ready`` was registered like every other input. With a result shown
       in cycle t and ``res_ready`` at 0, 1, 1 in cycles t-1, t, t+1, the result is
       taken twice. With ``res_ready`` at 1, 0 in t-1, t, it is dropped untaken.
     - serious
     - ``res_ready`` drives the result register enables directly, with 4.45 ns
       inside.
     - backpressure run
   * - DR-2
     - A BIST start from the TAP in mid-traffic breaks the datasheet rule that
       ``A_MEN`` and ``A_BIST_MEN`` are 0 around each ``A_BIST_EN`` change. The
       lanes read BIST data, configuration writes are lost, and afterwards the
       tables hold March patterns with no flag. ``rst_n`` during BIST dropped both
       enables at once.
     - serious
     - BIST waits for an idle, drained core with ``hit_ready`` low. The enables
       idle around every ``A_BIST_EN`` edge (end, abort, reset), and BIST clears
       ``tables_valid``.
     - tap_bist run
   * - DR-3
     - With event N in the lanes and beats 0 to 29 of event N+1 taken, a
       configuration beat waited for an empty pipeline while beats 30 to 63 stood
       behind it, so ``hit_ready`` stayed low for good. A drain for every
       configuration beat also broke one event per 512 cycles.
     - serious
     - A configuration beat inside an event drops that event and counts it. A beat
       waits only for the units that read its target.
     - config and malformed runs
   * - DR-4
     - Both ``reset_sync`` flops were scan flops driving every asynchronous reset,
       so a 0 shifted into the second stage cleared all chains in mid-shift and a
       captured 0 reset the design.
     - serious
     - ``reset_sync`` passes ``rst_n`` through in test mode, ``rst_n`` is held at 1
       in ``shift``, and recovery and removal are timed in ``capture``.
     - scan shift simulation, sign-off timing in ``capture``
   * - DR-5
     - ``rst_n`` alone cleared a status word whose flag was in the first ``tck``
       synchronizer stage, and the TAP then captured a zero or changing word as
       valid. The TAP also accepted a BIST start while the core was in reset.
     - serious
     - The core reset is synchronized into ``tck``. User instructions ignore
       Update-DR and read a core-in-reset bit meanwhile, and held status words are
       not cleared in flight.
     - resets and tap_bist runs
   * - DR-6
     - For an event at the center of the volume, pass 1 took the earliest hit with
       no time of flight removed while later passes removed it. Every residual of
       pass 1 sat about 2.6 ns lower (0.5 ns near a wall), and the first move could
       be wrong or decided by the tie rule.
     - serious
     - Each lane reads the earliest PMT's grid word and subtracts its own time of
       flight. R2-1 extends this to every pass.
     - geometry run, workload run for cycles per event
   * - DR-7
     - Four PMTs a word with 16 bits each for time of flight and for acceptance is
       128 bits a word, or 2,048 words a lane against 1,024.
     - serious
     - 16 bits a PMT for both fields together (10 and 6 bits), with the bit
       positions stated.
     - gridload run
   * - DR-8
     - At 1.25 x 250 mW the rails carry 260 mA, 52 mA a tap. A resistive model gave
       24.9 mV at the east end of CH3 and 24.7 mV in L3 against 24 mV, before any
       Metal1 or via drop, because only the macros carried east-west metal.
     - serious
     - Metal5 straps east to west through every channel and L3 (17.1 mV in the same
       model), strap density sized for spreading first, and a widened TopMetal1
       strap under each tap.
     - IR drop runs before and after hot-spot repair
   * - DR-9
     - At about 18 um2 a placed cell, CH1 came to 72%, CH2 to 76% and CH3 to 68%,
       with L3 at 37%. The channels, which also take pins, buffers and straps, were
       the fullest regions.
     - serious
     - ``pass_control``, ``score_compare``, ``centroid``, ``mbist_controller`` and
       ``tap_controller`` move to L3, and CH1 takes 10 um of height from CH3
       (about 63%, 47%, 63% and 59%).
     - region density script at first placement
   * - DR-10
     - The Liberty clock to output is 7.36 ns at 7.5 fF, which leaves 1.1 ns, or
       about 1.0 ns after clock OCV, not 1.3 ns. In BIST the macro runs on
       ``A_BIST_CLK``, but Liberty times ``A_DOUT`` only from ``A_CLK``, so the BIST
       read was untimed.
     - minor
     - A 1.0 ns budget, and ``A_CLK`` and ``A_BIST_CLK`` on one leaf net that
       reaches the macro no later than its output registers' clock.
     - worst grid-read path at placement and after routing, sign-off timing in
       ``func`` and ``mbist``

Second review
-------------

A second review of the plan found three more cases, which changed the event-time
read, the control registers and the reset rule.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - One event time common to all candidates in passes 2 to 6 can stop the
       search on a wrong point. Take one axis with PMTs at x = 0 and x = 8 and a
       vertex at x = 5 at time 100, so the hits are 105 and 103. Pass 1 picks
       x = 4, whose reference is 99. With that reference x = 4 and x = 5 both score
       2 under a linear likelihood. x = 4 wins the tie, has then won twice in a
       row, and the search stops.
       With its own reference (100), x = 5 scores 0 and wins.
     - serious
     - Every lane reads its own event time before every pass. The read is the
       pass's first grid-table read, so it costs one cycle a pass and the event
       takes 491 cycles.
     - geometry run
   * - R2-2
     - With event N-1 in its passes and event N fully taken, a control write meant
       for event N+1 took effect at the next event boundary and changed N-1 or N.
     - serious
     - A control write applies only to events whose first beat follows it. Each
       event keeps its own copy of the settings through its passes, waveform and
       division.
     - config run
   * - R2-3
     - The state of the tables after ``rst_n`` alone was not defined, and a reset
       asserted during a pass or a write can corrupt the word being accessed.
     - serious
     - ``rst_n`` clears ``tables_valid`` and leaves the table contents undefined.
       Every table must be reloaded before ``tables_valid`` is set.
     - resets run

Review of the columns floorplan
-------------------------------

The first layout's routes failed on the five-row floorplan, so the floorplan,
power grid and clock tree were replanned in columns: two grid columns at the west
and east edges, a full-height logic spine between them, and the small macros in
stacks at the spine's ends. The change was reviewed like the plan, by working
cases through it by arithmetic. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - FR-1
     - The row floorplan's outline of 2,652 x 1,657 um leaves 1,580,421 um2
       free beside the columns' macros and halos, so 831,944 um2 of cells stand
       at 52.6%. At 56% the die is about 2,623 x 1,639 um, and columns with
       136 um channels would be 1,657.8 um tall, 18.6 um more than the die.
     - serious
     - Each grid channel takes what the outline leaves,
       (H - 4 x 336.46 - 40) / 2, about 127 um, and the rest of each lane pair
       stands at its channel's mouth. The outline goal is 4,310,000 um2.
     - floorplan check on the placed and final databases (utilization, die,
       channel heights), sign-off goals
   * - FR-2
     - ``hit_ready`` and ``res_valid`` were said to leave from registers beside
       their edges, but about 800 um of macro column stands between each
       register and its pin.
     - minor
     - Those registers stand at the spine's sides and drive across the column
       on Metal5, within 5.35 ns inside on the hit bus and 4.45 ns on the
       results.
     - port budgets in every mode in sign-off
   * - FR-3
     - The centre tap is the nearest of the five for about three fifths of the
       open spine, which holds most of the logic, and sparse Metal5 over the
       columns adds resistance between the spine and the outer taps. No drop
       figure follows from reading.
     - minor
     - None in the plan. The first grid is analysed as built, and its hot
       spots are cleared by added straps and spread clock buffers.
     - sign-off drop before and after the hot-spot fixes, with each tap's
       current

Review of the closure changes
-----------------------------

Release 1.3 missed setup by 0.051 ns at the slow corner and the skew limit by
0.013 ns, so four changes were planned at the causes: the collar registers kept
apart in synthesis, the waveform's bin compare moved a stage earlier, wire-length
limits and margins before routing, and clock-gate clones with macro leaves set at
the tree stage. The changes were reviewed like the plan, by working cases through
them. The collar and waveform changes showed no fault. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR-1
     - A 500 um wire limit cannot be met on the port nets that cross a column.
       ``hit_data[0]`` runs about 805 um on Metal5 over ``grid_1`` and
       ``grid_2``, no row lies under its middle, and the nearest rows are in
       CH1W or CH2W about 296 um off the band, so a legalised repeater makes
       the net about 2.3 mm long. The same holds for all 132 hit and 66 result
       nets.
     - serious
     - The 198 port nets are left out of the length limit. Each is driven from
       the column's edge, the outputs by a ``sg13g2_buf_4`` sized for the
       routed wire (up to 0.31 pF in release 1.3).
     - port budgets in every mode at the slow corner in sign-off, and the
       floorplan check's count of port buffers over a grid column (zero)
   * - CR-2
     - With one gate clone per tap, the stream gate's 48 registers near the
       south stack hang on a clone that drives at least six leaf buffers.
       ``sg13g2_slgcp_1`` takes 0.36 to 0.42 ns at 39 to 55 fF and a ``buf_4``
       leaf 0.25 to 0.3 ns at the slow corner, so those registers end about
       0.65 ns after their ungated neighbours.
     - serious
     - One clone per cluster of at most 8 registers within about 100 um under
       a tap, hung on the net of the tap's tree where its registers arrive
       with the tap's ungated registers, so that the clone takes a leaf
       buffer's place. Group balancing stays until the routed report shows
       it is not needed.
     - the clock report per group on the tree stage's database and on the
       routed one, with the number of balancing buffers
   * - CR-3
     - To reach 0.5 ns, the earliest macro leaves (``event_b_low`` ``A_CLK`` at
       1.872 ns) rise by 0.04 to 0.11 ns at the slow corner and 0.02 to
       0.05 ns at the fast one. The macros' hold times at the fast corner are
       0.31 to 0.35 ns and release 1.3's worst hold was +0.021 ns, so raising a
       macro leaf after routing takes some of its input pins to about
       -0.03 ns.
     - serious
     - Macro leaves are set at the tree stage, before hold repair. A balancing
       step on the routed extraction may run only first in the repair stage,
       before its hold repair, each move within the hold margin of the pins
       that it delays.
     - hold at the fast corner in every mode in sign-off, and the repair
       stage's log
   * - CR-4
     - A net that routes a third heavier than its estimate exceeds the limit
       under a 20% load margin (0.8 x 1.33 = 1.06).
     - minor
     - The load margin is 30% and the slew margin 40%, from the spread measured
       on release 1.3's routed nets.
     - slew and capacitance in sign-off's electrical check
   * - CR-5
     - The port registers alone spread from 1.902 to 2.416 ns at the slow
       corner in release 1.3, and the port check had 39 ps to spare, so
       fixing the two ends of the tree cannot reach 0.5 ns.
     - minor
     - The port registers are to be pulled together at the tree stage. This
       is not in the flow yet. The gate clones alone brought the hit and
       result registers to 2.050 to 2.246 ns at the tree stage on release
       1.3's placement, against 2.351 to 2.443 ns before.
     - sign-off's port skew and the clock report

Review of the clock-tree changes
--------------------------------

Release 1.4 missed the skew limit with ``event_a_low`` as the earliest clock
pin, so five changes followed: a clock wire value from the routed layer mix, a
``buf_4`` leaf behind each gate clone under its own name, a trim of each macro's
lead by its leaf buffer, long nets with spare slack held out of the length
repair, and the lanes' pass flags and point bits kept apart in synthesis. The
cases below were worked with OpenSTA on the kit's Liberty (a leaf buffer with a
lumped load and 0.153 fF/um of wire, scaled by corner) and with the logs of a
trial run from synthesis. The synthesis change showed no fault (48 lane flops
kept, 24 pass flags and 24 y and z bits of ``point``). The rows from CR-12
review the rewritten trim and the leaf placed beside its driver, from the logs
of trial C (the trim alone) and trial D (both changes) and from their
tree-stage databases timed on the placement estimate at the slow, typical and
fast corners. The rows from CR-17 review the reworked change, with a
``buf_16`` head beside the driver and the level loop run again after the trim,
from the log of trial E and from trial D's tree-stage database with the heads
added in a timing session. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR-6
     - A macro leaf (two 3.79 fF clock pins, 20 to 50 um of wire) takes 0.136
       to 0.139 ns through ``buf_8`` at the slow corner, 0.171 to 0.177 ns
       through ``buf_4`` and 0.167 to 0.191 ns through ``buf_1``, and
       ``buf_1`` is refused beyond about 50 um (0.123 ns slew). The trim can
       therefore take only about 0.04 ns off a lead. In trial B every macro
       took ``buf_4`` and the leads were 0.092 to 0.266 ns, with ``cal_odd``
       and ``cal_even`` at 0.266 ns, above release 1.4's 0.240 ns.
     - serious
     - The trim also tries one ``buf_1`` or ``buf_2`` ahead of the leaf
       (about 0.12 ns), and the leaf stands at its macro behind a head
       (CR-14), so its master acts on a short net.
     - release 1.5 run (clock report)
   * - CR-7
     - Routing moved macro leads by up to 0.13 ns in release 1.4, and leads
       from 0.05 ns ended at -0.064 and -0.020 ns. A lead trimmed to 0.10 ns
       can therefore end 0.03 ns after the registers. A ``buf_1`` leaf adds
       0.78 ps per um of routed wire at the slow corner against 0.10 for
       ``buf_8``, so a 30 um detour costs 0.023 ns more. The repair stage's
       check moves a leaf up only when the upper net has under 8 loads, and
       otherwise prints the late macro and goes on.
     - serious
     - ``buf_1`` is no longer a leaf choice. The repair stage's check is
       unchanged, and a macro late after routing is a miss of the clock
       report.
     - release 1.5 run (repair stage log, clock report)
   * - CR-8
     - The trim accepts a master only at a lead of at least 0.10 ns, but in
       trial B ``event_b_low`` ended 0.092 ns ahead of its registers on the
       same estimate. The cause is not shown. The read rule held (read slack
       1.185 to 3.559 ns), and at the fast corner a smaller leaf costs less
       lead than at the slow one (0.015 against 0.052 ns from ``buf_8`` to
       ``buf_1`` at 50 um).
     - serious
     - Every choice is timed on a fresh estimate, and the level loop runs
       again with all trims in place.
     - release 1.5 run (tree-stage log, clock report)
   * - CR-9
     - No fault. A ``buf_4`` driving eight ``sg13g2_sdfrbpq_1`` clock pins
       over 100 to 400 um of wire gives 0.058 to 0.100 ns slew at the
       typical corner, where the limit is 150 ps. In ``scripts/``, ``flow/``,
       ``constraints/`` and ``tests/``, the two scripts that match
       ``_leaf_`` accept both the buffer name and the net name.
     - none
     - none
     - release 1.5 run
   * - CR-10
     - The layer mix gives 1.212 ohm/um and 0.153 fF/um from the platform's
       Metal2 to Metal5 values. Only the capacitance is scaled by corner,
       which matches sign-off's extraction. The note in the wire parasitics
       file gives 0.07 ns for the spine taps, but release 1.4's smallest
       difference was 0.086 ns.
     - minor
     - The note gives the spine taps as about 0.10 ns.
     - release 1.5 run (tree-stage against routed arrivals)
   * - CR-11
     - No fault shown at placement. In trial B, 2,467 nets over 200 um were
       held and 510 limited. The length repair added 1,899 buffers on 476
       nets, and the next repair found 308 slew, 26 capacitance and 11 fanout
       violations and added 361 buffers on 305 nets, with 40% and 30%
       margins. Sign-off checks slew, capacitance and fanout, not length.
     - open
     - none
     - release 1.5 run (electrical check)
   * - CR-12
     - A macro for which no choice meets the rule keeps the level loop's leaf
       without a message, and the set-back restores that leaf without timing
       it again. In trial C, ``event_a_high`` had no choice, kept ``buf_8``
       and ended 0.007 ns ahead of its output registers while the log read
       "13 macro leads trimmed, 0 set back". After legalisation and repair it
       was 0.013 ns behind them at the slow corner and 0.004 ns behind at
       the fast one. Why the level loop left it short is not shown.
     - serious
     - The level loop runs again for every macro after the trim. The log
       gives each macro's leaf and lead and names a lead under 0.10 ns, and
       the stage stops when a macro is clocked after its registers.
     - release 1.5 run (tree-stage log)
   * - CR-13
     - The level loop does not check slew, and a leaf now drives the whole
       wire from its driver to the macro. In trial D, ``cal_even`` hangs on
       ``clk_tap_SPINE_3_0_net`` and its ``buf_8`` leaf stands beside the
       tap buffer, 538 um from its clock pins. No choice met 0.12 ns, so it
       kept that leaf, with 0.200 ns slew at ``A_CLK`` and ``A_BIST_CLK`` at
       the slow corner and 0.150 ns at the typical corner before routing.
       Sign-off's limit is 150 ps. A ``buf_8`` gives 0.107 ns at the slow
       corner over 300 um and 0.209 ns over 550 um.
     - serious
     - The leaf stands at its macro again, and a ``buf_16`` head beside the
       driver takes the long wire (CR-20).
     - release 1.5 run (electrical check, clock report)
   * - CR-14
     - With the leaf beside its driver, the trim has no step left for the
       six event and cal macros. Their leaves stand 210 to 538 um from the
       pins, where ``buf_4`` (0.132 ns at 200 um) and ``buf_2`` (0.137 ns at
       100 um) exceed 0.12 ns slew at the slow corner, and a buffer ahead of
       ``buf_8`` adds about 0.12 ns. All six kept ``buf_8``, and their leads
       were 0.131 to 0.192 ns in trial D against 0.105 to 0.141 ns in trial
       C (``event_a_high`` aside) and 0.092 to 0.266 ns in trial B.
     - serious
     - As proposed, with a ``buf_16`` head beside the driver.
     - release 1.5 run (tree-stage log, clock report)
   * - CR-15
     - The leaves are added after the clock buffers are spread, so they
       gather at the tap and balancing buffers. In trial D, legalisation
       left each leaf 3.8 to 19.7 um from its driver with one to five other
       clock buffers within 10 um, against none to two in trial C. The
       leaves of ``event_a_high`` and ``event_b_high`` stand 7 um apart
       beside ``clock_delay_37`` and ``clk_tap_STN_0``. The effect on the
       local drop is not shown.
     - minor
     - Not changed. The heads stand beside their drivers as these leaves
       did, and the release run's drop maps show the effect.
     - release 1.5 run (IR drop maps)
   * - CR-16
     - No fault shown in trial D for the other cases. ``STN_0``'s registers
       were 0.02 ns later than ``STS_0``'s, against 0.12 ns in trial B. On
       the tree-stage database no macro was behind its output registers
       (leads 0.099 to 0.188 ns at the slow corner, 0.055 to 0.101 ns at
       the typical corner and 0.031 to 0.071 ns at the fast corner), and
       the other 13 macros had at most 0.112 ns slew at the slow corner.
       ``event_a_high`` and ``event_b_high`` share ``clock_delay_37_clk``,
       and both kept ``buf_8`` with leads of 0.154 ns. The routing shift of
       CR-7 still applies to the fast-corner leads.
     - none
     - none
     - trial D
   * - CR-17
     - The tree stage stops at the first call of ``settle_macro_leads``. Trial
       E's log ends with ``Error: cts.tcl, 90 can't read "macro_leaves": no
       such variable`` after "360 clock buffers spread from their
       neighbours", and no tree database was written. The flow sources the
       script inside one of its own procedures (``source_env_var_if_exists``,
       through ``log_cmd``), so the file's top-level variables are local
       there and ``global`` finds nothing. ``step``, ``macro_lead`` and
       ``read_margin`` fail the same way, and the procedure's changes to
       ``macro_leaves`` would not reach the trim below it. The head's wire,
       the slews and the macro rule at the slow, typical and fast corners
       could therefore not be timed on trial E.
     - critical
     - ``settle_macro_leads`` links the script's variables with ``upvar``,
       and trial E ran again from the tree stage.
     - trial E
   * - CR-18
     - A macro can be left short of its lead without a message. The loop
       stops after 10 rounds whether or not every macro is done. Removing a
       delay marks the macro done without timing it again, and a macro at
       the top of its chain with no delays is marked done while short. The
       final check stops the stage only when a lead is below zero, and
       routing moved leads by up to 0.13 ns in release 1.4 (CR-7).
     - serious
     - A lead under 0.10 ns is named in the log. The stage stops only on a
       macro clocked after its registers, because the repair stage's check
       and the clock report judge the routed leads.
     - release 1.5 run (tree-stage log)
   * - CR-19
     - In trial D's tree, the chain of every macro ends on ``clk``, which is
       driven by the port and has no driver instance. The climb ends there
       when every net below it is full or gives too little arrival, and
       the first hang does so when every net above the gate is full.
       ``place_beside_driver`` then stops the stage with "clk has no driver
       for ..._head_buffer", which does not name the lead that could not be
       met. Release 1.4 could hang a leaf on ``clk``.
     - minor
     - The climb and the first hang end one net below the port.
     - release 1.5 run (tree-stage log)
   * - CR-20
     - No fault shown for the head's wire, on trial D's tree with a
       ``buf_16`` head put where each leaf stood and the leaf moved to its
       macro. The head wires were 45 to 71 um for the grid macros and 188 to
       510 um for the event and cal macros. The slew at the leaf's input was
       at most 0.075 ns at the slow corner (``cal_even``) and 0.056 ns at
       the typical corner, and at ``A_CLK`` 0.043 to 0.063 ns and 0.027 to
       0.039 ns. The head and its wire add 0.112 to 0.163 ns at the slow
       corner, which the level loop has to take back. Neither the loop nor
       the trim checks the slew at the leaf's input.
     - none
     - none
     - trial E
   * - CR-21
     - No name clash found. In trial E's placed database no net or instance
       matches ``*_u_macro_clk*`` or ``*_head*``, and no instance shares a
       net's name. The heads (``<macro>_clk_head_buffer`` driving
       ``<macro>_clk_head``) differ from the leaves (``<macro>_clk_buffer``
       driving ``<macro>_clk``), and a clash would stop the stage, since
       the new object would be NULL.
     - none
     - none
     - trial E

Review of the metal-only plan
-----------------------------

The specification's section on metal-only changes, with its spare cells and
IDCODE fields, was reviewed once before any flow change, against the
requirements, the plan and the sources, by working bug fixes of real units and
the flow's own steps through it. Every fix below is in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR-22
     - ``flow/tie_share.tcl`` disconnects and destroys every tie cell that has
       a net. On the IDCODE cells, marked ``dont_touch`` at the floorplan, it
       stops with "Attempt to disconnect term ... of dont_touch instance",
       and without the mark it would pool the 15 bits into shared ties.
     - serious
     - Tie sharing leaves ``dont_touch`` cells and their nets alone.
     - ``scripts/check_idcode.tcl`` on the final database
   * - CR-23
     - Spares made before the other steps after global placement are stitched
       into the chains (the stitch takes every cell with an ``SCD`` pin),
       pooled by tie sharing, or pulled onto their ties by the regions'
       second placement. ``flow/clock_tree.tcl`` and ``flow/clock_finish.tcl``
       reconnect register clock pins with ODB, which a ``dont_touch`` flop
       refuses, so clearing the mark only around the tree builder is not
       enough.
     - serious
     - The spares are made last after global placement, and the spare
       registers' mark is off for the whole tree stage.
     - release 1.6 run (placement and tree-stage logs)
   * - CR-24
     - The floorplan check and ``tests/scan`` count every ``sg13g2_sdfrbpq_1``
       and would fail with 56 flops on no chain. A fix that threads a spare
       into chain 0 to 4 (760 flops) makes 761 against 759.
     - moderate
     - Both checks leave the unused spares out by name and say so. A fix
       threads a spare into one of the shortest chains.
     - ``make check-floorplan``, scan shift on the final database
   * - CR-25
     - Changing ``pick_high`` in ``score_compare`` from ``<`` to ``<=`` needs a
       16-bit equality, 16 XNORs and about 16 reduction gates, against 4
       ``xor2`` in the cluster.
     - moderate
     - 8 ``xor2`` a cluster, an 8-bit compare in one cluster. A wider compare
       takes the XORs of a neighbouring cluster.
     - specification
   * - CR-26
     - The end-stack channels had no spares. A fail-flag fix in the four
       event-store collars would reach the nearest spares 400 to 650 um away
       through the 105.6 um strips, on the BIST compare path.
     - moderate
     - A small cluster in each end-stack channel, and ``u_reset_core`` joins
       the test cluster.
     - ``make check-floorplan``
   * - CR-27
     - The order in which the kinds take the row-sorted places was unstated.
       Dealt in table order, one lane's four registers would take the last
       places, at one end of its channel about 1,000 um from the other.
     - moderate
     - The kinds are dealt in turn, and each tie serves up to 8 pins cut
       from the cluster by place. Tie nets were marked ``dont_touch`` too
       at first (see CR-33).
     - ``make check-floorplan`` (spread of each cluster)
   * - CR-28
     - Release 1.2's final netlist has 108 of 316 reset nets and 578 of 996
       ``scan_en`` nets at 8 loads. Moving a spare's ``RESET_B`` or ``SCE``
       to the nearest of them breaks Liberty's fanout limit.
     - moderate
     - A fix taps a net with at most 7 loads, or goes through a spare
       ``buf_2``.
     - specification
   * - CR-29
     - The plan said that the equivalence check does not see the spares. Both
       the equivalence and the RTL match read the final netlist, so they do.
       The steps of a fix were unstated.
     - moderate
     - The specification says what each check compares and gives the steps of
       a fix. Both checks run on the spares in the release run.
     - release 1.6 run (``equiv``, ``rtl``, ``structure``)
   * - CR-30
     - Side by side, a ``tiehi``'s ``L_HI`` and the ``tielo``'s ``L_LO`` stand
       four Metal2 tracks apart at different heights, and later legalisation
       could part the pair.
     - minor
     - The change is a Via1 and a Metal2 jog of about 2 um. The pair is placed
       together and held in place after pairing.
     - ``scripts/check_idcode.tcl``
   * - CR-31
     - The cluster table added to 53 cells, not 49, with 686 cells in all.
     - minor
     - Counts corrected with the changes above: 61 cells a cluster, 15 in a
       small one, 884 in all.
     - ``make check-floorplan``
   * - CR-32
     - Found on the first placed database with spares: one ``tiehi`` for the
       four registers spread over a cluster made ``spare_calibration_tiehi_0``
       about 1,350 um long and 0.272 pF on the placement estimate, against the
       tie cell's 0.3 pF limit, and repair cannot mend a ``dont_touch``
       driver.
     - moderate
     - Each spare register has a ``tiehi`` of its own, and the ``tielo``
       groups are cut by place.
     - ``make check-floorplan``, sign-off ``electrical``
   * - CR-33
     - Found in the first global route with spares: the antenna repair
       stopped with "ODB-0373 Attempt to connect iterm to dont_touch net
       spare_hit_tielo_11_net", since a marked tie net cannot take a diode.
     - serious
     - Only the spares and their tie cells are marked. Repair leaves a net
       driven by a marked cell alone: ``repair_design`` on the trial's
       tree-stage database with every tie net unmarked changed none of the
       232 spare tie nets.
     - release 1.6 run (global-route log), ``make check-floorplan``
   * - CR-34
     - The IDCODE's version and manufacturer fields were constants of the
       TAP's RTL, which synthesis folded into its capture logic, so a new
       revision mark needed new base layers. The block could not take a
       metal-only change of its own identity.
     - moderate
     - An RTL change after freeze, for this reason alone: ``idcode_fields``
       drives the 15 bits from kept tie-cell pairs. The IDCODE read through
       the TAP stays 0x1524_3001.
     - bench ``tap_bist`` and ``resets`` (IDCODE read), ``scripts/check_idcode.tcl``,
       sign-off ``equiv`` and ``rtl`` in the release 1.6 run
   * - CR-35
     - Found by the landing check on the trial's placed database: the 30
       IDCODE cells had no supply, because the grid's global connection
       does not connect a cell marked ``dont_touch``.
     - serious
     - ``flow/idcode_place.tcl`` joins their supplies with the mark lifted
       for the moment, and the IDCODE check holds their supply pins.
     - ``make ci-place``, ``scripts/check_idcode.tcl``, sign-off ``lvs``
   * - CR-36
     - Found at the ports of release 1.6: a BIST request lost an event whose
       first beat was already inside the block. With E1 and E2 in both banks
       and E3's beats 0 and 1 held, a request made while ``hit_ready`` was 0
       let the run start with E3 held, and E3 was dropped after it (drop
       counter 1, no result). A first beat taken as the request reached the
       core, or held with a grid write, was lost the same way, and a grid
       write and a ``tables_valid`` write held behind an event's passes were
       applied after the run, so ``tables_valid`` read 1 after it. The
       ingest's start and configuration paths waited for the hold, and its
       idle flag ignored the bus and held registers.
     - serious
     - A held first beat starts its event under the hold and the event is
       taken whole; held writes are applied before the run in bus order. The
       ingest is idle only with both registers empty and ``hit_ready`` at 0,
       and once idle it takes nothing until the run ends.
     - bench ``bist_full_rate``, ``bist_first_beat``,
       ``bist_grid_first_beat``, ``bist_held_writes`` (each fails on the RTL
       of release 1.6)
   * - CR-37
     - Found at the ports of release 1.6: ``rst_n`` cleared the reset
       synchronizer at once, so ``hit_ready``, ``res_valid`` and all of
       ``res_data`` fell through the reset tree and ``RESET_B`` at a time
       unrelated to ``clk``. A neighbour sampling them near its edge could
       take a half-cleared result word or go metastable, and no constraint
       timed those paths.
     - serious
     - The synchronizer samples ``rst_n`` for its assertion as for its
       release, and a third register drives the tree. The three port
       registers have no asynchronous reset and are cleared from the
       synchronizer at the edge at which the tree falls, on timed paths.
     - bench ``reset_ports`` (fails on the RTL of release 1.6), the reset
       monitors of every run, sign-off ``slack``
   * - CR-38
     - Found by sign-off of the first release 1.7 layout: the repair stage
       left ``event_a_high``'s ``A_ADDR[5]`` at 0.607 ns against the macro's
       0.5952 ns. A ``buf_8`` about 680 um off drives it, and
       ``repair_design`` changed nothing on that net in three rounds.
     - moderate
     - After the repairs, each macro input still over its slew limit gets a
       ``buf_8`` of its own just outside the macro's halo at the pin.
     - sign-off ``electrical``, release 1.7 run
   * - CR-39
     - Found with the reset fix: once ``rst_n`` fed the synchronizer's D
       input, the functional and BIST constraints left that input
       unconstrained (a maximum delay from a port without an input delay
       starts no path), and the flow's maximum delay on ``rst_n`` dropped the
       capture clock's latency from the recovery checks, so the tree stage
       read -0.13 ns where capture has over 1 ns.
     - moderate
     - A zero input delay starts the path under the 9.433 ns maximum delay in
       ``func`` and ``mbist``. The flow's constraints time ``rst_n`` by the
       capture budget alone.
     - ``make ci-place`` mode checks, sign-off ``constrained`` and ``slack``
