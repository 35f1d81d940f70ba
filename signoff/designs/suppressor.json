{
  "top": "suppressor",
  "files": [
    "rtl/lane_pkg.sv",
    "rtl/booth_multiplier.sv",
    "rtl/analysis_bank.sv",
    "rtl/apb_registers.sv",
    "rtl/band_transform.sv",
    "rtl/clock_gate.sv",
    "rtl/config_crossing.sv",
    "rtl/dft4_output.sv",
    "rtl/frontend.sv",
    "rtl/frontend_bridge.sv",
    "rtl/gain_update.sv",
    "rtl/ingress_channel.sv",
    "rtl/lane.sv",
    "rtl/lane_distribute.sv",
    "rtl/lane_egress.sv",
    "rtl/lane_ingress.sv",
    "rtl/lane_merge.sv",
    "rtl/lane_registers.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_capture.sv",
    "rtl/slicer.sv",
    "rtl/sram_64x64.sv",
    "rtl/suppressor.sv",
    "rtl/sync_cell.sv",
    "rtl/synthesis_bank.sv",
    "rtl/twiddle_multiplier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "suppressor_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/suppressor_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*"
    ],
    "plusargs": [
      "+test=workload",
      "+test=lag",
      "+test=tone",
      "+test=guard",
      "+test=profiles",
      "+test=phase",
      "+test=jitter",
      "+test=carry",
      "+test=reset_core +fresh=carry",
      "+test=reset_apb",
      "+test=apb",
      "+test=smoke"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/*.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "frontend",
    "lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/suppressor/config.mk",
    "sdc": [
      "flow/suppressor/constraints_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
