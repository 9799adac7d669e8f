# Polegate-FFU top level, 900 MHz grade: limits from the specification
# Release 1.1's top at a core clock of 1.111 ns, in the same outline. The
# outside delays stay the required figures in ps, since the wires to the
# neighbours do not shorten with the clock.

kind = "block"
kit = "asap7"
cells = 30000

# Clocks

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 2.222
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

# Every other port in functional mode (test ports, held in this mode)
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

# SRAM power estimate for the IR analysis, scaled from 850 to 900 MHz; each
# slice counts with its own run
[power]
macro_mw = { fakeram7_2048x39 = 4.24 }

# Throughput, one item every four cycles in both passes
[[goal]]
figure = "bench_fwd_cycles_per_item"
max = 4.0

[[goal]]
figure = "bench_bwd_cycles_per_item"
max = 4.0

# Die area of release 1.x (68,006.8 um2), kept so that the grade drops into the same slot
[[goal]]
figure = "die_area_um2"
max = 68007
