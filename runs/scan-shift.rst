Scan shift through every chain
==============================

The synchronizer bypass in ``reset_sync`` was checked on the placed
design by shifting patterns through all eight chains in the ``shift``
mode (``test_mode`` 1, ``scan_en`` 1, ``rst_n`` 1, 40 ns clock). The check
is ``make scan-shift``, which runs ``tests/scan/run.sh``. The netlist was
written from ``3_place.odb`` without the physical-only cells, and the
chains were traced in that netlist from each ``scan_in`` pin through the
``SCD`` pins to ``scan_out``, independently of the stitching script.

.. code-block:: text

   scan: 46677 cells, 5777 scan flops
   scan: chain 0: 723 flops, u_lane_1.grid_din[19]$_DFF_P_ .. u_lane_1.grid_din[42]$_DFF_P_
   scan: chain 3: 722 flops, u_waveform.beat_count[3]$_DFFE_PN0P_ .. u_event_store.meta_a[56]$_DFFE_PP_
   scan: 8 chains cover all 5777 scan flops, lengths 722..723

The netlist was simulated in Icarus with the PDK's cell and memory models.
Reset was applied for three cycles in test mode, then 739 random bits
(fixed seed), 739 bits of 0011 with the phase shifted by one bit per
chain, and a flush of zeros were shifted in, 2202 cycles in all. Every bit
that left a chain was compared with the bit that entered it exactly one
chain length earlier.

.. list-table::
   :header-rows: 1

   * - netlist
     - trace
     - simulation
     - result
   * - placed
     - 8 chains, 723 and 7 x 722
     - 1479 or 1480 bits per chain, 0 wrong, 0 unknown
     - ``SCAN PASS``
   * - ``SCD`` of the second flop on chain 3 tied to 0
     - chain 3 broken after ``u_waveform.beat_count[3]``
     - not run
     - ``SCAN FAIL``
   * - ``SCE`` of the same flop tied to 0
     - 8 chains, as placed
     - chain 3 with 549 wrong and 363 unknown bits
     - ``SCAN FAIL``

The passing run took 122 s on one thread, most of it in the simulation.
No chain was cleared in mid-shift, so the bypass holds in the layout. The
two failing netlists were edited copies under ``build/scan/``, given to
``tests/scan/run.sh`` as its argument. The tracer's other checks (unequal
lengths, fewer than eight chains, a scan flop on no chain, a chain ending
on a ``stage_1`` flop) were each seen to fail on a small handmade netlist.

The flop models were given a 0.1 ns clock-to-output delay in a run-time
copy, because about 1,600 chain links cross from one clock net to another
through a clock gate. The same run with the unmodified models also passed.
The simulation has no timing, so hold on the chain links is left to
sign-off timing in the ``shift`` mode after clock tree synthesis, and the
chains must be traced again once the tree and hold buffers are in.
