# Polegate-FFU top level, wide derivative: limits from the specification
# The segment table stands in sixteen 256x64 banks in place of the two
# 2048x39 macros, so that the outline can reach about 3:1.

kind = "block"
kit = "asap7"
cells = 30000

# Clocks

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets, outside time against the mean clock arrival

[[timing.port]]
name = ["meta_*", "emb_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["grad_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["fused_*"]
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]

[[timing.port]]
name = ["tbl_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

# Every other port in functional mode (scan ports, held in this mode)
# takes the matrix-engine budget
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power estimate for the IR analysis: entries are read in order from
# entry 0, so any one bank can take every access of its table, and each bank
# counts with the 2048x39 table's 4.0 mW. Each slice counts with its own run.
[power]
macro_mw = { fakeram_256x64 = 4.0 }

# Throughput, one item every four cycles in both passes
[[goal]]
figure = "bench_fwd_cycles_per_item"
max = 4.0

[[goal]]
figure = "bench_bwd_cycles_per_item"
max = 4.0

# Wide outline, about 3:1 (within 5%)
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 2.85
max = 3.15

# Die area fixed at the derivative's outline freeze (482.544 x 166.32 um, 80,256.7 um2)
[[goal]]
figure = "die_area_um2"
max = 80257
