{
  "top": "tbd_integrator",
  "files": [
    "rtl/axil_regs.sv",
    "rtl/bank_merge.sv",
    "rtl/bank_pair.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/det_out.sv",
    "rtl/lane.sv",
    "rtl/lane_array.sv",
    "rtl/llr_table.sv",
    "rtl/mbist.sv",
    "rtl/peak_detect.sv",
    "rtl/reciprocal_table.sv",
    "rtl/refill_in.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_buffer.sv",
    "rtl/score_out.sv",
    "rtl/spoke_ctrl.sv",
    "rtl/sram_bank.sv",
    "rtl/sync_cell.sv",
    "rtl/tbd_integrator.sv",
    "rtl/test_clocking.sv",
    "rtl/video_in.sv",
    "rtl/warp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_reg",
      "period_ns": 17.39,
      "target_ns": 17.39
    },
    {
      "port": "clk_test",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tbd_tb",
    "files": [
      "tb/tbd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=late_refill",
      "+test=directed",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=axil",
      "+test=bist",
      "+test=shift",
      "+test=powerup_refill",
      "+test=scan_load"
    ],
    "defines": [
      "FUNCTIONAL"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tbd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
