Runs
====

Every run is of the full design on the flow in ``flow/``, with 64 waveform
bins until the RTL went to 48 in the last two rows. Slack is the func mode
at the slow corner with ideal clocks, from ``flow/report_modes.tcl``, and
hold is the worst hold slack before any hold repair. Overflow is global
placement's weighted routing congestion, or the global router's total
overflow where it ran. Area is the standard-cell area in mm2, macros aside.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC count
     - area
     - record
   * - synthesis, 64 bins
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 0.654 (0.575 without ABC buffers)
     - `Outline from the measured cell area <outline-from-cell-area.rst>`_
   * - first outline
     - global placement (DPL-0036)
     - 
     - 
     - 
     - 1.20
     - 
     - 0.746
     - `Outline from the measured cell area <outline-from-cell-area.rst>`_
   * - recomputed outline
     - placement
     - 0.065
     - 0
     - -0.689
     - 1.19
     - 
     - 0.744
     - `Macro output registers at their pins <grid-read-registers.rst>`_
   * - output registers at the pins
     - placement
     - -0.554
     - -6.527
     - -0.668
     - 1.15
     - 
     - 0.749
     - `Macro output registers at their pins <grid-read-registers.rst>`_
   * - global route estimate
     - global route, two iterations
     - 
     - 
     - 
     - 26,367
     - 
     - 0.749
     - `Global routing estimate at placement <routing-estimate.rst>`_
   * - 48 bins, clean build to the landing checks
     - placement
     - -0.584
     - -0.584
     - -0.671
     - 1.17
     - 
     - 0.726 (0.641 at synthesis)
     - `Setup repair at placement <placement-setup-repair.rst>`_
   * - 48 bins, setup repair at placement
     - placement
     - -0.011
     - -0.011
     - -0.663
     - 1.17
     - 
     - 0.728
     - `Setup repair at placement <placement-setup-repair.rst>`_

Two floorplan stages were settled before these runs: `Macro placer and halo
blockages <macro-placer-blockages.rst>`_ and `Metal5 straps in the channels
<power-grid-channels.rst>`_.
