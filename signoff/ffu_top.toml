# ==========================================================================
# ffu_top.toml : sign-off configuration of the top level
# ==========================================================================

include = ["signoff/ffu_top.limits.toml", "signoff/ffu_top.bumps.toml"]
design  = "design.json"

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
# Single flops on the reset pins close the ports at the first clk edge after
# a reset falls, ahead of the synchronizers. They stay set until the
# synchronized resets are released, which alone times the release.
[[crossing]]
scheme = "other"
from   = ["rst_n", "axil_aresetn"]
to     = ["u_reset_ctrl.core_seen", "u_reset_ctrl.core_closed",
          "u_reset_ctrl.axil_closed", "u_reset_ctrl.axil_closed_view"]
modes  = ["func"]
reason = "port-closing flops, sampled once, whose release the synchronizers time"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "axil_aresetn"]
modes  = ["func"]
reason = "outside asynchronous resets, each into a two-stage synchronizer"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
