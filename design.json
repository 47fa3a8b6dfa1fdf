{
  "top": "pmi_engine",
  "files": [
    "rtl/pmi_pkg.sv",
    "rtl/pmi_beam_fit.sv",
    "rtl/pmi_beam_product.sv",
    "rtl/pmi_beam_select.sv",
    "rtl/pmi_clock_gate.sv",
    "rtl/pmi_cos_table.sv",
    "rtl/pmi_cov_seq.sv",
    "rtl/pmi_ctrl.sv",
    "rtl/pmi_egress.sv",
    "rtl/pmi_engine.sv",
    "rtl/pmi_ingress.sv",
    "rtl/pmi_lane.sv",
    "rtl/pmi_operand.sv",
    "rtl/pmi_ram_128x64.sv",
    "rtl/pmi_ram_256x128.sv",
    "rtl/pmi_ram_256x64.sv",
    "rtl/pmi_ram_64x64.sv",
    "rtl/pmi_regs.sv",
    "rtl/pmi_reset_sync.sv",
    "rtl/pmi_rsqrt.sv",
    "rtl/pmi_solver.sv",
    "rtl/pmi_solver_multiply.sv",
    "rtl/pmi_stall.sv",
    "rtl/pmi_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pmi_engine_tb",
    "files": [
      "rtl/sim/ICGx2_ASAP7_75t_L.sv",
      "rtl/sim/fakeram_256x128.sv",
      "rtl/sim/fakeram_256x64.sv",
      "rtl/sim/fakeregfile_128x64.sv",
      "rtl/sim/fakeregfile_64x64.sv",
      "tb/pmi_tb_pkg.sv",
      "tb/pmi_tb_checker.sv",
      "tb/pmi_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hold +seed=1",
      "+test=rank1",
      "+test=sb19",
      "+test=saturation",
      "+test=threshold",
      "+test=directed",
      "+test=flow +seed=2",
      "+test=resets",
      "+test=sweep",
      "+test=apb"
    ],
    "seconds": 20
  },
  "spec": "doc/specification.rst",
  "model": "model/pmi_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/pmi_engine_func.sdc",
      "constraints/pmi_engine_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
