{
  "top": "txeq_top",
  "files": [
    "rtl/txeq_pkg.sv",
    "rtl/txeq_clock_gate.sv",
    "rtl/txeq_sram_256x64.sv",
    "rtl/txeq_coef_bank.sv",
    "rtl/txeq_fir.sv",
    "rtl/txeq_capture.sv",
    "rtl/txeq_correlator.sv",
    "rtl/txeq_lane.sv",
    "rtl/txeq_sync.sv",
    "rtl/txeq_reset_sync.sv",
    "rtl/txeq_sram_32x46.sv",
    "rtl/txeq_sram_128x64.sv",
    "rtl/txeq_booth.sv",
    "rtl/txeq_cmac.sv",
    "rtl/txeq_covacc.sv",
    "rtl/txeq_divider.sv",
    "rtl/txeq_solver_mac.sv",
    "rtl/txeq_solver.sv",
    "rtl/txeq_regs.sv",
    "rtl/txeq_ahb.sv",
    "rtl/txeq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dfe_clk",
      "period_ns": 1.017252,
      "target_ns": 1.017252
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "dfe_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "txeq_tb",
    "files": [
      "tb/txeq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=revb",
      "+test=slot",
      "+test=phase",
      "+test=tone",
      "+test=rollback",
      "+test=resets",
      "+test=quiet",
      "+test=registers",
      "+test=correlate",
      "+test=banks",
      "+test=lanes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/system.py",
  "macros": [
    "txeq_lane",
    "fakeram_256x64",
    "fakeram_32x46",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/txeq_top.mk",
    "sdc": [
      "flow/sdc/txeq_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
