{
  "top": "lane",
  "files": [
    "rtl/lane_pkg.sv",
    "rtl/booth_multiplier.sv",
    "rtl/analysis_bank.sv",
    "rtl/band_transform.sv",
    "rtl/clock_gate.sv",
    "rtl/dft4_output.sv",
    "rtl/gain_update.sv",
    "rtl/ingress_channel.sv",
    "rtl/lane.sv",
    "rtl/lane_egress.sv",
    "rtl/lane_ingress.sv",
    "rtl/lane_registers.sv",
    "rtl/reset_sync.sv",
    "rtl/slicer.sv",
    "rtl/sram_64x64.sv",
    "rtl/synthesis_bank.sv",
    "rtl/twiddle_multiplier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "suppressor_tb",
    "files": [
      "rtl/apb_registers.sv",
      "rtl/config_crossing.sv",
      "rtl/frontend.sv",
      "rtl/frontend_bridge.sv",
      "rtl/lane_distribute.sv",
      "rtl/lane_merge.sv",
      "rtl/sample_capture.sv",
      "rtl/suppressor.sv",
      "rtl/sync_cell.sv",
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
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/specification.rst",
  "model": "model/*.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "flow/lane/constraints_func.sdc"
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
