# ==========================================================================
# ffu_top_fast.toml : top sign-off, 900 MHz grade
# ==========================================================================

include = ["signoff/ffu_top_fast.limits.toml", "signoff/ffu_top.bumps.toml"]
design  = "designs/ffu_top_fast.json"

# The top holds four slices and 30,000 cells of its own
patience = 3

# Release 1.1's RTL, synthesized against the grade's constraints, in
# release 1.1's die
[files]
synth = "build/ffu_top_fast/synth/ffu_top.v"
def   = "build/ffu_top_fast/final/ffu_top.def"
gds   = "build/ffu_top_fast/final/ffu_top.gds"

[timing]
max_fanout = 32

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ffu_top_fast.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ffu_top_fast.shift.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# The fast slice, with the views and sign-off run of its own layout
[[macro]]
name   = "ffu_slice"
lef    = "build/ffu_slice_fast/views/ffu_slice.lef"
gds    = "build/ffu_slice_fast/final/ffu_slice.gds"
lib    = { slow = "build/ffu_slice_fast/views/ffu_slice_SS.lib", typical = "build/ffu_slice_fast/views/ffu_slice_TT.lib", fast = "build/ffu_slice_fast/views/ffu_slice_FF.lib" }
report = "build/signoff/ffu_slice_fast/report.json"

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "axil_aresetn"]
modes  = ["func"]
reason = "outside asynchronous resets, each into a two-stage synchronizer"

# --------------------------------------------------------------------------
# Ports the interface leaves unused
# --------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers sit at word addresses and address bits 1:0 are ignored"

[[allow]]
what   = "unread_input"
names  = ["meta_data[62]", "meta_data[63]"]
reason = "reserved metadata bits, ignored by the input register"

[[allow]]
what   = "constant_output"
names  = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "responses are OKAY (0) or SLVERR (2), so bit 0 is always 0"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
