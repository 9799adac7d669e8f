# ==========================================================================
# ffu_top.toml : sign-off configuration of the top level
# ==========================================================================

include = ["signoff/ffu_top.limits.toml", "signoff/ffu_top.bumps.toml"]
design  = "design.json"

# The top holds four slices and 30,000 cells of its own
patience = 3

[files]
synth = "build/ffu_top/synth/ffu_top.v"
def   = "build/ffu_top/final/ffu_top.def"
gds   = "build/ffu_top/final/ffu_top.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ffu_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ffu_top.shift.sdc"]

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

# The hardened slice, with the views of its own run.
[[macro]]
name = "ffu_slice"
lef  = "build/ffu_slice/views/ffu_slice.lef"
gds  = "build/ffu_slice/final/ffu_slice.gds"
lib  = { slow = "build/ffu_slice/views/ffu_slice_SS.lib", typical = "build/ffu_slice/views/ffu_slice_TT.lib", fast = "build/ffu_slice/views/ffu_slice_FF.lib" }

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
