{
  "top": "rxeq",
  "files": [
    "build/respin/src/rtl/rxeq_pkg.sv",
    "build/respin/src/rtl/rxeq_sync.sv",
    "build/respin/src/rtl/rxeq_clock_gate.sv",
    "build/respin/src/rtl/rxeq_prefix_adder.sv",
    "build/respin/src/rtl/rxeq_sram_sp256x32.sv",
    "build/respin/src/rtl/rxeq_sram_dp256x32.sv",
    "build/respin/src/rtl/rxeq_sram_sp256x64.sv",
    "build/respin/src/rtl/rxeq_sample_line.sv",
    "build/respin/src/rtl/rxeq_cmac.sv",
    "build/respin/src/rtl/rxeq_ffe.sv",
    "build/respin/src/rtl/rxeq_ffe_coef.sv",
    "build/respin/src/rtl/rxeq_slicer.sv",
    "build/respin/src/rtl/rxeq_complex_multiply.sv",
    "build/respin/src/rtl/rxeq_replica.sv",
    "build/respin/src/rtl/rxeq_fb_estimator.sv",
    "build/respin/src/rtl/rxeq_history.sv",
    "build/respin/src/rtl/rxeq_header.sv",
    "build/respin/src/rtl/rxeq_handoff.sv",
    "build/respin/src/rtl/rxeq_capture.sv",
    "build/respin/src/rtl/rxeq_dec_out.sv",
    "build/respin/src/rtl/rxeq_regs.sv",
    "build/respin/src/rtl/rxeq.sv"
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
      "build/respin/src/tb/rxeq_tb_pkg.sv",
      "build/respin/src/tb/rxeq_reg_master.sv",
      "build/respin/src/tb/rxeq_far_end.sv",
      "build/respin/src/tb/rxeq_monitor.sv",
      "build/respin/src/tb/rxeq_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/respin/src/tests/cases"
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
  "model": "build/respin/src/model/rxeq_model.py",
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
