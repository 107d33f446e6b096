{
  "top": "mannar_hrw",
  "files": [
    "rtl/hrw_clock_gate.sv",
    "rtl/hrw_mem_l1.sv",
    "rtl/hrw_mem_l2.sv",
    "rtl/hrw_mem_nh.sv",
    "rtl/hrw_mem_maps.sv",
    "rtl/hrw_input.sv",
    "rtl/hrw_walker.sv",
    "rtl/hrw_parser.sv",
    "rtl/hrw_label_builder.sv",
    "rtl/hrw_delay_line.sv",
    "rtl/hrw_shift.sv",
    "rtl/hrw_output.sv",
    "rtl/hrw_axil.sv",
    "rtl/hrw_regs.sv",
    "rtl/mannar_hrw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "axil_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mannar_hrw_tb",
    "files": [
      "tb/mannar_hrw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 1,
    "plusargs": [
      "+test=workload",
      "+test=idle,backpressure,latency",
      "+test=table",
      "+test=table +seed=2",
      "+test=growth",
      "+test=pairs,shrink",
      "+test=drops",
      "+test=registers,control",
      "+test=reset",
      "+test=reset_min,reset_table",
      "+test=w4",
      "+test=gaps,access,held_access"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hrw_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mannar_hrw_flow.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
