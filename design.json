{
  "top": "tse",
  "files": [
    "rtl/tse_pkg.sv",
    "rtl/tse_sync2.sv",
    "rtl/tse_clock_gate.sv",
    "rtl/tse_sram_256x64.sv",
    "rtl/tse_intake.sv",
    "rtl/tse_row_kernel.sv",
    "rtl/tse_row_lane.sv",
    "rtl/tse_transposer.sv",
    "rtl/tse_row_engine.sv",
    "rtl/tse_col_kernel.sv",
    "rtl/tse_col_lane.sv",
    "rtl/tse_col_group.sv",
    "rtl/tse_col_engine.sv",
    "rtl/tse_secondary.sv",
    "rtl/tse_quant_lane.sv",
    "rtl/tse_cost.sv",
    "rtl/tse_decision.sv",
    "rtl/tse_ring.sv",
    "rtl/tse_ring_core.sv",
    "rtl/tse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb",
    "files": [
      "tb/fakeram_256x64.sv",
      "tb/ICGx1_ASAP7_75t_L.sv",
      "tb/tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2 +cases=short,protocol,reuse +valid_percent=90 +ready_percent=25",
      "+test=protocol",
      "+test=edges",
      "+test=config",
      "+test=reuse"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tse_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
