{
  "top": "ffu_top",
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
    "rtl/slice/ffu_table_access.v",
    "rtl/top/ffu_axil_slave.v",
    "rtl/top/ffu_beat_queue.v",
    "rtl/top/ffu_grad_input.v",
    "rtl/top/ffu_index_gen.v",
    "rtl/top/ffu_input_stage.v",
    "rtl/top/ffu_issue_ctrl.v",
    "rtl/top/ffu_output_buffer.v",
    "rtl/top/ffu_reg_fifo.v",
    "rtl/top/ffu_regfile.v",
    "rtl/top/ffu_reset_ctrl.v",
    "rtl/top/ffu_seg_walker.v",
    "rtl/top/ffu_slice_port.v",
    "rtl/top/ffu_sram_2048x39.v",
    "rtl/top/ffu_table_engine.v",
    "rtl/top/ffu_top.v"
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
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ffu_tb",
    "files": [
      "tb/ffu_model_pkg.sv",
      "tb/ffu_tb_pkg.sv",
      "tb/ffu_tb_source.sv",
      "tb/ffu_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=ordering",
      "+test=drain",
      "+test=segtable",
      "+test=axi",
      "+test=reset",
      "+test=fp",
      "+test=index",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/ffu_model_pkg.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "ffu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ffu_top_fast/setup.tcl",
    "sdc": [
      "constraints/ffu_top_fast.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fwd_cycles_per_item",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/interface.rst",
      "doc/spec.rst"
    ]
  }
}
