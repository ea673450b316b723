{
  "top": "reconstructor",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/sram_grid.v",
    "rtl/sram_small.v",
    "rtl/hit_port.v",
    "rtl/config_decoder.v",
    "rtl/calibration.v",
    "rtl/centroid.v",
    "rtl/event_store.v",
    "rtl/pass_control.v",
    "rtl/vertex_lane.v",
    "rtl/score_compare.v",
    "rtl/waveform.v",
    "rtl/divider.v",
    "rtl/result_port.v",
    "rtl/idcode_fields.v",
    "rtl/tap_controller.v",
    "rtl/mbist_controller.v",
    "rtl/mbist_collar.v",
    "rtl/reconstructor.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.433,
      "target_ns": 9.433
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "reconstructor_tb",
    "files": [
      "tb/reconstructor_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=config",
      "+test=malformed +seed=1",
      "+test=geometry",
      "+test=gridload",
      "+test=tap_bist +seed=1",
      "+test=tap_bist +seed=2",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/reconstructor_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
