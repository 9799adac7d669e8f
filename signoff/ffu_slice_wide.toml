# ==========================================================================
# ffu_slice_wide.toml : slice sign-off, wide derivative
# ==========================================================================

include = "signoff/ffu_slice_wide.limits.toml"
design  = "designs/ffu_slice.json"

# The slice's mutants are proved against its whole datapath, and several
# proofs of unused memory reads ran past the default time
patience = 3

# The netlist of release 1.x in the derivative's outline
[files]
synth = "build/ffu_slice/synth/ffu_slice.v"
def   = "build/ffu_slice_wide/final/ffu_slice.def"
gds   = "build/ffu_slice_wide/final/ffu_slice.gds"

[timing]
max_fanout = 32

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ffu_slice_wide.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ffu_slice_wide.shift.sdc"]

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
