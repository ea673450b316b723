Event reconstructor microarchitecture
=====================================

The block is flat, one module a file under ``rtl/``. The top module
``reconstructor`` only instantiates and wires units. This document fixes the
instance names that the floorplan and constraints find by query, and the signals
between the three groups of units: ingest, reconstruction and test.

Instances
---------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - group
   * - ``u_reset_core``
     - ``reset_sync``
     - test
   * - ``u_hit_port``, ``u_config``, ``u_calibration``, ``u_centroid``
     - ``hit_port``, ``config_decoder``, ``calibration``, ``centroid``
     - ingest
   * - ``cal_even``, ``cal_odd``, ``event_a_low``, ``event_a_high``,
       ``event_b_low``, ``event_b_high``
     - ``sram_small`` (macro inside: ``u_macro``)
     - test (wrapper)
   * - ``grid_0`` to ``grid_7``
     - ``sram_grid`` (macro inside: ``u_macro``)
     - test (wrapper)
   * - ``u_event_store``, ``u_pass_control``, ``u_lane_0`` to ``u_lane_7``,
       ``u_score_compare``, ``u_waveform``, ``u_divider``, ``u_result_port``
     - ``event_store``, ``pass_control``, ``vertex_lane``, ``score_compare``,
       ``waveform``, ``divider``, ``result_port``
     - reconstruction
   * - ``u_tap``, ``u_mbist``, ``u_collar_<memory>`` (14, named after the
       memory instance, for example ``u_collar_grid_3``)
     - ``tap_controller``, ``mbist_controller``, ``mbist_collar``
     - test

Shared wrappers
---------------

.. code-block:: verilog

   module clock_gate (input clk, input enable, input test_enable, output gated_clk);
   // sg13g2_slgcp_1: GATE = enable, SCE = test_enable

   module sync_cell (input clk, input rst_n, input d, output q);
   // two flops, first stage named stage_1_reg, second stage_2_reg

   module reset_sync (input clk, input rst_n, input test_mode,
                      output rst_sync_n, output port_clear);
   // stage_1 and stage_2 sample rst_n on clk, and core_q (stage_2 delayed by
   // one edge) drives rst_sync_n, so the core reset falls at the third edge
   // that samples rst_n low and rises at the third that samples it high;
   // port_clear = ~(stage_2 & core_q) clears the port registers at the edge
   // at which rst_sync_n falls and holds them clear through the edge at which
   // it rises; no flop has a reset; rst_sync_n is rst_n while test_mode is 1

   module sram_grid (
     input clk,
     input men, input wen, input ren, input [9:0] addr, input [63:0] din,
     input bist_en, input bist_men, input bist_wen, input bist_ren,
     input [9:0] bist_addr, input [63:0] bist_din,
     output reg [63:0] dout_q);
   // RM_IHPSG13_1P_1024x64_c2_bm_bist as u_macro; A_CLK and A_BIST_CLK on clk;
   // A_BM and A_BIST_BM all ones; A_DLY 1; dout_q <= A_DOUT on every clk edge,
   // no reset, no logic between

   module sram_small (same ports with [5:0] addresses)
   // RM_IHPSG13_1P_64x64_c2_bm_bist

``test_enable`` of every clock gate is the top-level ``scan_en``.

Read timing of every memory: the address and enables are registers that change on
edge ``n``; the macro reads on edge ``n+1``; ``dout_q`` holds the word after edge
``n+2``.

Ingest to reconstruction
------------------------

All signals are in the ``clk`` domain and reset by ``rst_core_n``.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``store_bank_free``
     - event_store
     - hit_port
     - a bank is free; the first beat of an event is taken only while it is 1
   * - ``ingest_write``, ``ingest_beat[5:0]``, ``ingest_record_even[63:0]``,
       ``ingest_record_odd[63:0]``
     - calibration
     - event_store
     - write the corrected records of one beat into the bank being filled, even
       PMT to the low macro, odd PMT to the high one
   * - ``ingest_done``, ``ingest_keep``, ``ingest_meta[EVENT_META_BITS-1:0]``
     - hit_port (after the centroid)
     - event_store
     - one-cycle pulse after the last write of an event; with ``ingest_keep`` at 0
       the bank is released without passes
   * - ``grid_idle``
     - pass_control
     - config_decoder
     - no event is waiting for or in its passes or its realignment pass
   * - ``core_idle``
     - pass_control
     - mbist_controller
     - ``grid_idle``, and the waveform, divider and result buffer are empty
   * - ``grid_write``, ``grid_write_lane[2:0]``, ``grid_write_addr[9:0]``,
       ``grid_write_data[63:0]``
     - config_decoder
     - every vertex_lane
     - one grid-table write, issued only while ``grid_idle`` is 1

The corrected record in the event store: bits 15:0 corrected charge, 31:16 first
hit, 47:32 and 63:48 the other two corrected hits in their original order.

``ingest_meta`` holds, from bit 0 up: ``ox[2:0]``, ``oy[2:0]``, ``oz[1:0]``, the
charge sum ``Q[22:0]``, the earliest PMT ``e[6:0]``, its time ``t_e[15:0]``,
``max_passes[2:0]`` (already limited to 1 to 6), ``early_stop``,
``tail_start[6:0]`` and the event tag ``[7:0]``: 73 bits.

Test to the other groups
------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``rst_core_n``
     - reset_sync
     - the core-domain units, tap_controller
     - core reset, active low: the asynchronous reset of the core registers,
       and the clear of the TAP's core-reset synchronizer
   * - ``port_clear``
     - reset_sync
     - hit_port, result_port
     - synchronous clear of ``hit_ready``, ``res_valid`` and ``res_data``, which
       have no asynchronous reset
   * - ``bist_hold``
     - mbist_controller
     - hit_port
     - take no new event or configuration beat; held from the request to the end
       of the run
   * - ``ingest_idle``
     - hit_port
     - mbist_controller
     - no event partly taken, calibration and centroid idle, no write pending
   * - ``bist_active``
     - mbist_controller
     - event_store, vertex_lane, calibration
     - the BIST ports own the macros; functional enables stay 0
   * - ``bist_tables_clear``
     - mbist_controller
     - config_decoder
     - one-cycle pulse that clears ``tables_valid``
   * - ``bist_start``
     - tap_controller
     - mbist_controller
     - one-cycle pulse in the ``clk`` domain
   * - ``status[33:0]``
     - top
     - tap_controller
     - the status word of the interface, bit 17 at 0 (the TAP sets it)
   * - ``tables_valid``
     - config_decoder
     - hit_port, top
     - current register value
   * - ``drop_count[15:0]``
     - hit_port
     - top
     - saturating drop counter

Collars take one broadcast from the controller, register it, and drive their
macro's BIST pins: ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``,
``bist_addr[9:0]``, ``bist_data`` (one bit, written to all 64), ``compare`` and
``expect`` (aligned with the read they check), and ``clear``. A collar of a
64-word macro enables it only for addresses below 64. Each collar returns a
sticky ``fail``.
