# ==========================================================================
# ffu_slice_fast.toml : slice sign-off, 900 MHz grade
# ==========================================================================

include = "signoff/ffu_slice_fast.limits.toml"
design  = "designs/ffu_slice_fast.json"

# The slice's mutants are proved against its whole datapath, and several
# proofs of unused memory reads ran past the default time
patience = 3

# Release 1.1's RTL, synthesized against the grade's constraints
[files]
synth = "build/ffu_slice_fast/synth/ffu_slice.v"
def   = "build/ffu_slice_fast/final/ffu_slice.def"
gds   = "build/ffu_slice_fast/final/ffu_slice.gds"

[timing]
max_fanout = 32

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ffu_slice_fast.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ffu_slice_fast.shift.sdc"]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# 65% of the period lies outside the slice on every port, from the mean
# clock arrival, and the same set holds in all four placements.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.722]
output_ns = [0.0, 0.722]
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
