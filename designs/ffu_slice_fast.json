{
  "top": "ffu_slice",
  "files": [
    "rtl/common/ffu_clock_divider.v",
    "rtl/common/ffu_clock_gate.v",
    "rtl/common/ffu_sync2.v",
    "rtl/slice/ffu_bf16_round.v",
    "rtl/slice/ffu_fp32_add.v",
    "rtl/slice/ffu_fp32_mul.v",
    "rtl/slice/ffu_gain_regs.v",
    "rtl/slice/ffu_gather.v",
    "rtl/slice/ffu_lane.v",
    "rtl/slice/ffu_lzc32.v",
    "rtl/slice/ffu_regfile_128x64.v",
    "rtl/slice/ffu_scatter_ctrl.v",
    "rtl/slice/ffu_slice.v",
    "rtl/slice/ffu_sram_256x32.v",
    "rtl/slice/ffu_table_access.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "ffu_slice_tb",
    "files": [
      "tb/ffu_model_pkg.sv",
      "tb/ffu_tb_pkg.sv",
      "tb/ffu_slice_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=lanes",
      "+test=table",
      "+test=scatter",
      "+test=order",
      "+test=fp",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/ffu_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ffu_slice_fast/setup.tcl",
    "sdc": [
      "constraints/ffu_slice_fast.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/spec.rst"
    ]
  }
}
