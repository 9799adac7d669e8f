# ==========================================================================
# ffu_slice_fanout.toml : slice sign-off of release 1.1, after the fanout ECO
# ==========================================================================

include = "signoff/ffu_slice.limits.toml"
design  = "designs/ffu_slice.json"

# The slice's mutants are proved against its whole datapath, and several
# proofs of unused memory reads ran past the default time
patience = 3

# The layout judged; -D layout=build/ffu_slice judges release 1.0's
[vars]
layout = "build/ffu_slice_fanout"

[files]
synth = "build/ffu_slice/synth/ffu_slice.v"
def   = "$layout/final/ffu_slice.def"
gds   = "$layout/final/ffu_slice.gds"

# --------------------------------------------------------------------------
# ECO on release 1.0
# --------------------------------------------------------------------------
[frozen]
start  = "build/ffu_slice/final/ffu_slice.def"
keep   = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 copies drivers and adds buffers on nets over the fanout limit, and the routed timing repair resizes cells after it; no start cell moves, and fill is laid anew, so base layers and wires are not kept"

[timing]
max_fanout = 32

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ffu_slice.func.sdc", "constraints/ffu.fanout.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ffu_slice.shift.sdc", "constraints/ffu.fanout.sdc"]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# 65% of the period lies outside the slice on every port, from the mean
# clock arrival, and the same set holds in all four placements.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.764]
output_ns = [0.0, 0.764]
against   = "mean"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 6.5]
output_ns = [0.0, 6.5]
against   = "mean"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# --------------------------------------------------------------------------
# ECO targets
# --------------------------------------------------------------------------
# At most 1% of the start's 17,300 cells added, and none removed
[[goal]]
figure = "cells_added"
max    = 173

[[goal]]
figure = "cells_removed"
max    = 0
