{
  "top": "rxeq",
  "files": [
    "rtl/rxeq_pkg.sv",
    "rtl/rxeq_sync.sv",
    "rtl/rxeq_clock_gate.sv",
    "rtl/rxeq_prefix_adder.sv",
    "rtl/rxeq_sram_sp256x32.sv",
    "rtl/rxeq_sram_dp256x32.sv",
    "rtl/rxeq_sram_sp256x64.sv",
    "rtl/rxeq_sample_line.sv",
    "rtl/rxeq_cmac.sv",
    "rtl/rxeq_ffe.sv",
    "rtl/rxeq_ffe_coef.sv",
    "rtl/rxeq_slicer.sv",
    "rtl/rxeq_complex_multiply.sv",
    "rtl/rxeq_replica.sv",
    "rtl/rxeq_fb_estimator.sv",
    "rtl/rxeq_history.sv",
    "rtl/rxeq_header.sv",
    "rtl/rxeq_handoff.sv",
    "rtl/rxeq_capture.sv",
    "rtl/rxeq_dec_out.sv",
    "rtl/rxeq_regs.sv",
    "rtl/rxeq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxeq_tb",
    "files": [
      "tb/rxeq_tb_pkg.sv",
      "tb/rxeq_reg_master.sv",
      "tb/rxeq_far_end.sv",
      "tb/rxeq_monitor.sv",
      "tb/rxeq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=vectors +gaps +seed=5",
      "+test=profiles +seed=1",
      "+test=messages +seed=2",
      "+test=resets +seed=3",
      "+test=startup +seed=4",
      "+test=boundary +seed=6",
      "+test=registers +seed=7",
      "+test=stalls +seed=8",
      "+test=history +seed=9",
      "+test=fine_step +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxeq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/rxeq.sdc"
    ]
  },
  "goal": {
    "figure": "symbol_rate_mbaud",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}