# Polegate-FFU slice partition, wide derivative: limits from the specification
# Same RTL and memories as the slice of release 1.x, laid out lower and wider
# to fit the derivative's outline of about 3:1.

kind = "block"
kit = "asap7"
cells = 56000

# Clocks

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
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

# SRAM power estimates for the IR analysis
[power]
macro_mw = { fakeram7_256x32 = 1.5, fakeregfile_128x64 = 2.0 }

# Die area fixed at the derivative's outline freeze (92.88 x 108.00 um, 10,031.0 um2)
[[goal]]
figure = "die_area_um2"
max = 10032
