{
  "top": "txeq_lane",
  "files": [
    "rtl/txeq_pkg.sv",
    "rtl/txeq_clock_gate.sv",
    "rtl/txeq_sram_256x64.sv",
    "rtl/txeq_coef_bank.sv",
    "rtl/txeq_fir.sv",
    "rtl/txeq_capture.sv",
    "rtl/txeq_correlator.sv",
    "rtl/txeq_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dfe_clk",
      "period_ns": 1.017252,
      "target_ns": 1.017252
    }
  ],
  "reset": {
    "port": "dfe_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "txeq_tb",
    "files": [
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
      "rtl/txeq_top.sv",
      "tb/txeq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/txeq_lane.mk",
    "sdc": [
      "flow/sdc/txeq_lane_func.sdc"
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
