# ==========================================================================
# ffu_top_fanout.toml : top sign-off of release 1.1, after the fanout ECO
# ==========================================================================

include = ["signoff/ffu_top.limits.toml", "signoff/ffu_top.bumps.toml"]
design  = "design.json"

# The top holds four slices and 30,000 cells of its own
patience = 3

# The layouts judged; -D layout=build/ffu_top -D slice=build/ffu_slice
# judges release 1.0's
[vars]
layout = "build/ffu_top_fanout"
slice  = "build/ffu_slice_fanout"

[files]
synth = "build/ffu_top/synth/ffu_top.v"
def   = "$layout/final/ffu_top.def"
gds   = "$layout/final/ffu_top.gds"

# --------------------------------------------------------------------------
# ECO on release 1.0
# --------------------------------------------------------------------------
[frozen]
start  = "build/ffu_top/final/ffu_top.def"
keep   = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "release 1.1 copies drivers and adds buffers on nets over the fanout limit, and the routed timing repair resizes cells after it; the clock tree gains a copy of one root buffer, the repair's legalization moves five start cells by at most 0.16 um, and fill is laid anew, so clock tree, placement, base layers and wires are not kept"

[timing]
max_fanout = 32

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ffu_top.func.sdc", "constraints/ffu.fanout.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ffu_top.shift.sdc", "constraints/ffu.fanout.sdc"]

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

# The hardened slice after its own ECO, with the views and sign-off run
# of that ECO
[[macro]]
name   = "ffu_slice"
lef    = "$slice/views/ffu_slice.lef"
gds    = "$slice/final/ffu_slice.gds"
lib    = { slow = "$slice/views/ffu_slice_SS.lib", typical = "$slice/views/ffu_slice_TT.lib", fast = "$slice/views/ffu_slice_FF.lib" }
report = "build/signoff/ffu_slice_fanout/report.json"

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

# --------------------------------------------------------------------------
# ECO targets
# --------------------------------------------------------------------------
# At most 1% of the start's 30,287 cells added, and none removed
[[goal]]
figure = "cells_added"
max    = 302

[[goal]]
figure = "cells_removed"
max    = 0
