# Polegate-FFU slice partition, 900 MHz grade: limits from the specification
# Release 1.1's slice at a core clock of 1.111 ns, in the same outline.

kind = "block"
kit = "asap7"
cells = 56000

# Clocks

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power estimates for the IR analysis, scaled from 850 to 900 MHz
[power]
macro_mw = { fakeram7_256x32 = 1.59, fakeregfile_128x64 = 2.12 }

# Die area of release 1.x (10,111.3 um2), kept so that the grade drops into the same slot
[[goal]]
figure = "die_area_um2"
max = 10112
