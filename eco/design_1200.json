{
  "top": "mannar_hrw",
  "files": [
    "build/eco2/src/rtl/hrw_clock_gate.sv",
    "build/eco2/src/rtl/hrw_mem_l1.sv",
    "build/eco2/src/rtl/hrw_mem_l2.sv",
    "build/eco2/src/rtl/hrw_mem_nh.sv",
    "build/eco2/src/rtl/hrw_mem_maps.sv",
    "build/eco2/src/rtl/hrw_input.sv",
    "build/eco2/src/rtl/hrw_walker.sv",
    "build/eco2/src/rtl/hrw_parser.sv",
    "build/eco2/src/rtl/hrw_label_builder.sv",
    "build/eco2/src/rtl/hrw_delay_line.sv",
    "build/eco2/src/rtl/hrw_shift.sv",
    "build/eco2/src/rtl/hrw_output.sv",
    "build/eco2/src/rtl/hrw_axil.sv",
    "build/eco2/src/rtl/hrw_regs.sv",
    "build/eco2/src/rtl/mannar_hrw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "axil_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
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
      "build/eco2/src/tb/mannar_hrw_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 1,
    "plusargs": [
      "+test=workload",
      "+test=idle,backpressure",
      "+test=table",
      "+test=table +seed=2",
      "+test=growth",
      "+test=pairs,shrink",
      "+test=drops",
      "+test=registers,control",
      "+test=reset",
      "+test=reset_min",
      "+test=w4",
      "+test=gaps,access"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/src/model/hrw_model.py",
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
