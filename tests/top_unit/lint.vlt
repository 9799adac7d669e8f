// ==========================================================================
// lint.vlt : lint waivers of the top-level RTL
// ==========================================================================
`verilator_config

// Kit cell models are the kit's, and carry a timescale that the RTL lacks
lint_off -file "*/asap7sc7p5t_*"
lint_off -rule TIMESCALEMOD

// The slice lints with its own rules (tests/slice_unit)
lint_off -rule UNUSEDSIGNAL -file "*rtl/slice/*"

// Top chains on scan_in[11:0] are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/ffu_top.v" -match "*scan_in*"

// Byte address bits 1:0 and the reserved metadata bits are ignored
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/ffu_axil_slave.v" -match "*addr'[1:0]"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/ffu_input_stage.v" -match "*meta_data'[63:62]"

// The query-time macro has 39 bits for a 32-bit field
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/ffu_seg_walker.v" -match "*ram_rdata_b'[38:32]"

// Users of the shared FIFO leave the fill output they do not need open
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/ffu_beat_queue.v" -match "*'filled'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/ffu_output_buffer.v" -match "*'count'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/ffu_table_engine.v" -match "*'count'"
