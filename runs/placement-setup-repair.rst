Setup repair at placement
=========================

With 48 waveform bins, the clean build reached placement with one func
endpoint 0.58 ns short, beyond the 5% of the period (0.47 ns) allowed to a
placed design. The path runs through a nor3_1 that timing-driven placement
left driving a long wire (2.15 ns):

.. code-block:: text

   0.961    0.961 ^ u_lane_1.score[2]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
   2.146    8.607 ^ _68422_/Y (sg13g2_nor3_1)
  -0.584   slack (VIOLATED)

``flow/place_finish.tcl`` now repairs setup after detailed placement and
legalizes again. Its first run, on the implementation constraints, found
4,397 violating endpoints, worst at a scan enable pin:

.. code-block:: text

   [INFO RSZ-0094] Found 4397 endpoints with setup violations.
        0* | ... |   -2.421 |  -3.0 | -4293.2 | 4397 | u_pass_control.charge_sum\[9\]$_DFFE_PN0P_/SCE

Those constraints leave scan_en and test_mode free for the shift hold
checks, and so also timed scan_en and test_mode to every flop within one
core period. In sign-off scan_en is timed only in shift at 40 ns, and
test_mode is constant in every mode. ``constraints/flow.sdc`` now gives
scan_en four core periods, cuts the paths of test_mode, and adds the capture
mode's input delay to rst_n. The repair then found 18 endpoints and closed
them by removing one buffer, resizing four cells and swapping one pair of
pins.

.. list-table::
   :header-rows: 1

   * - func, slow corner, ideal clocks
     - before
     - after
   * - setup WNS
     - -0.584 ns
     - -0.011 ns
   * - setup TNS
     - -0.584 ns
     - -0.011 ns
   * - hold WNS
     - -0.671 ns
     - -0.663 ns
   * - cell area
     - 0.726 mm2
     - 0.728 mm2

The implementation constraints, which the repair reads, end at +12 ps, and
the func mode's constraints at -11 ps on ``u_score_compare.winner_point[4]``.
Hold is repaired after the clock tree.
