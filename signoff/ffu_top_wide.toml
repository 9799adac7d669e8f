# ==========================================================================
# ffu_top_wide.toml : top sign-off, wide derivative
# ==========================================================================

include = ["signoff/ffu_top_wide.limits.toml", "signoff/ffu_top_wide.bumps.toml"]
design  = "designs/ffu_top_wide.json"

# The top holds four slices and 30,000 cells of its own
patience = 3

[files]
synth = "build/ffu_top_wide/synth/ffu_top.v"
def   = "build/ffu_top_wide/final/ffu_top.def"
gds   = "build/ffu_top_wide/final/ffu_top.gds"

[timing]
max_fanout = 32

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ffu_top_wide.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ffu_top_wide.shift.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# The wide slice, with the views and sign-off run of its own layout
[[macro]]
name   = "ffu_slice"
lef    = "build/ffu_slice_wide/views/ffu_slice.lef"
gds    = "build/ffu_slice_wide/final/ffu_slice.gds"
lib    = { slow = "build/ffu_slice_wide/views/ffu_slice_SS.lib", typical = "build/ffu_slice_wide/views/ffu_slice_TT.lib", fast = "build/ffu_slice_wide/views/ffu_slice_FF.lib" }
report = "build/signoff/ffu_slice_wide/report.json"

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
