# ==========================================================================
# ffu_top_smoke.f : sources of the top-level smoke testbench
# ==========================================================================
rtl/common/ffu_clock_divider.v
rtl/common/ffu_clock_gate.v
rtl/common/ffu_sync2.v
rtl/slice/ffu_bf16_round.v
rtl/slice/ffu_fp32_add.v
rtl/slice/ffu_fp32_mul.v
rtl/slice/ffu_gain_regs.v
rtl/slice/ffu_gather.v
rtl/slice/ffu_lane.v
rtl/slice/ffu_lzc32.v
rtl/slice/ffu_regfile_128x64.v
rtl/slice/ffu_scatter_ctrl.v
rtl/slice/ffu_slice.v
rtl/slice/ffu_sram_256x32.v
rtl/slice/ffu_table_access.v
rtl/top/ffu_axil_slave.v
rtl/top/ffu_beat_queue.v
rtl/top/ffu_grad_input.v
rtl/top/ffu_index_gen.v
rtl/top/ffu_input_stage.v
rtl/top/ffu_issue_ctrl.v
rtl/top/ffu_output_buffer.v
rtl/top/ffu_reg_fifo.v
rtl/top/ffu_regfile.v
rtl/top/ffu_reset_ctrl.v
rtl/top/ffu_seg_walker.v
rtl/top/ffu_slice_port.v
rtl/top/ffu_sram_2048x39.v
rtl/top/ffu_table_engine.v
rtl/top/ffu_top.v
models/fakeram7_2048x39.v
models/fakeram7_256x32.v
models/fakeregfile_128x64.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests/top_unit/ffu_top_smoke_tb.v
