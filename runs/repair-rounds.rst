Repair rounds after routing (trial)
===================================

Release 1.2's repair stage repaired once on the routed database: +0.033 ns
on its estimate of the nets that it changed, -0.619 ns once those nets were
routed among the kept wires. Commits 822f32e and b919dfb make the stage
repair again, on the extraction of its own routed result, while that result
misses setup, hold, slew, capacitance or fanout, at most three rounds in
all; each later round runs in a process of its own (``flow/eco_again.tcl``)
on the routed database of the round before. This trial ran the second round
alone on release 1.2's routed database (``5_3_eco_routed.odb`` of the
release 1.2 run), through ORFS's ``make run`` with
``RUN_SCRIPT=flow/eco_again.tcl``, ``ECO_ROUND=2`` and
``ECO_INPUT=5_3_eco_routed.odb``, at 8 threads on 8 cores, beside the
release 1.3 run on the other seven. It is not in the flow's results and no
release figure comes from it.

The estimate of the changed nets
--------------------------------

The first round estimates the nets that it changes from the global
router's route of them. On the repaired database that failed three times:

* 822f32e's second round stopped in design repair with RSZ-0074 on
  ``net6401`` (``u_result_port.res_data[2]``'s output): the resizer could
  not build the net's tree from its global route, "found route to 2 pins,
  expected 3". The global router's route of a routed net comes from its
  guides, and this net's did not reach one of its pins.
* Removing the net's wires and routing it globally again, then repairing
  again, gave the same error on ``_24989_`` eleven times over: the
  incremental route does not route a net whose wires alone are removed.
* Marking the net changed for the incremental route (a pin that leaves and
  joins again) gave the same error on ``_24989_`` again.

So b919dfb's later rounds estimate their changed nets from the placement,
resize and swap pins for setup but do not buffer, clone or remove buffers
for it, and open the incremental route before the repair so that it routes
every net that the round changes. The first round is unchanged. The
placement's Steiner estimate does not go round the macros (release 1.0's
long-wire buffer across the south stack, run record "Repair margins and
estimates before and after routing"); in a later round it serves only the
few nets that design and hold repair buffer.

The second round
----------------

From the trial's log:

.. code-block:: text

   eco: before repair          setup -0.619  hold +0.024  TNS -1.229
        fanout over 8 on 6 pins (the timer counts antenna diodes, which
        sign-off leaves out); event_a_low.dout_q[19]$_DFF_P_/Q at the
        capacitance limit
   design repair: 62 slew violations (40% margin), 6 fanout; 20 resized,
        43 buffers in 49 nets
   setup repair (resize, swap pins): 6 resized, 9 pins swapped
        -0.619 -> +0.024 on the estimate, TNS 0
   hold repair: 5 buffers, +0.024 -> +0.052
   eco: 49 cells added, 25 resized, 0 removed
   eco: legalising with cells farther than 20 um from a change locked (44031 locked)
        max displacement 168.1 um
   eco: 278 more cells moved by legalisation
   eco: 352 cells changed or moved, 769 nets changed
   eco: routed nets: 51209 before repair, 50487 after the incremental global route

Setup came back in one round on the estimate with only sizing and pin
swaps. On the path of release 1.2's miss (``u_waveform.input_data[0]`` to
``u_waveform.bin_hit[0]``) the first round had resized one cell
(``_59666_``) and added none, yet the path lost 0.17 ns between the routed
database before the stage (-0.450 ns, read with OpenSTA on the flow's
extraction) and after it (-0.619 ns): the loads of several of its nets
grew by 3 to 8 fF (``_42573_``'s output from 20 to 26 fF, ``_59632_``'s
from 40 to 48 fF) once they were routed again.

The detailed route of the 722 nets without wires did not converge in the
time the trial had: 7,134 violations after the first iteration, 92 after
the eleventh, and 7 from the twenty-first to the thirtieth, when the trial
was stopped after 100 minutes to free its cores. Its routed timing was
therefore not measured. The release 1.3 run routes its own second round on
the machine's other cores; its record gives what that round reached.

What was not done
-----------------

The seven violations were not read (the router writes its report only at
its end), and the cell that legalisation moved 168 um was not identified.
