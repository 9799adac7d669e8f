# ==========================================================================
# setup.tcl : settings of the top, wide derivative
# ==========================================================================

# Settings of release 1.x, then the derivative's netlist, constraints,
# memories and slice views
source [file dirname [info script]]/../ffu_top/setup.tcl

set ::ffu::level ffu_top_wide
set ::ffu::build $::ffu::root/build/ffu_top_wide
if {[info exists ::env(FFU_BUILD)] && $::env(FFU_BUILD) ne ""} {
    set ::ffu::build [file normalize $::env(FFU_BUILD)]
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

set ::ffu::netlist       $::ffu::root/build/ffu_top_wide/synth/ffu_top.v
set ::ffu::sdc           $::ffu::root/constraints/ffu_top_wide.func.sdc
set ::ffu::shift_sdc     $::ffu::root/constraints/ffu_top_wide.shift.sdc
set ::ffu::macro_masters {fakeram_256x64}

# Slice views of the wide slice's own run
set ::ffu::slice_views $::ffu::root/build/ffu_slice_wide/views
if {[info exists ::env(FFU_SLICE_VIEWS)] && $::env(FFU_SLICE_VIEWS) ne ""} {
    set ::ffu::slice_views [file normalize $::env(FFU_SLICE_VIEWS)]
}
set ::ffu::slice_lef  $::ffu::slice_views/ffu_slice.lef
set ::ffu::slice_libs [dict create \
    slow [list $::ffu::slice_views/ffu_slice_SS.lib] \
    fast [list $::ffu::slice_views/ffu_slice_FF.lib]]

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

set ::ffu::max_fanout 32

# Outline about 3:1, from the region's area at the target utilization
set ::ffu::margin     2.16
set ::ffu::min_aspect 2.85
set ::ffu::max_aspect 3.15

# Routing band over the banks, and the least aspect the core is widened to.
# Without the band, 2,392 nets had to cross the inner slices' bank pairs,
# where only M6 runs west to east, over 2,000 tracks. A band of 6.48 um
# routed globally but left 2,711 violations over the inner pairs in the
# detailed route.
set ::ffu::routing_band 8.64
set ::ffu::least_aspect 2.9

# Plan free leaves the register file, index generator and register
# interface to the placer. Plan fenced holds them to the middle of the
# strip, which crowded the island's edges far more (up to 662% against
# 141% at global route) and lost 250 ps at placement.
set ::ffu::middle_plan free
if {[info exists ::env(FFU_MIDDLE_PLAN)] && $::env(FFU_MIDDLE_PLAN) ne ""} {
    set ::ffu::middle_plan $::env(FFU_MIDDLE_PLAN)
}

# Banks: pin channel of a pair, and the gap between stacked banks, which
# keeps both halos and the pins on M4 tracks
set ::ffu::bank_channel 12.0
set ::ffu::bank_gap     1.152

source [file dirname [info script]]/../wide/checks.tcl

# Port buffers kept in the clock stage (flow/lib/cts.tcl): the cell of an
# added one, and the inputs left out, which case analysis holds constant in
# every mode and which carry trees of their own
set ::ffu::guard_port_buffers 1
set ::ffu::port_buffer_cell   BUFx4_ASAP7_75t_R
set ::ffu::constant_inputs    {scan_en test_mode}

# Routed hold margin in shift mode. With the 3 ps of release 1.x, hold in
# shift at the fast corner met 2.1 ps at sign-off, which times the top on
# the slice's views, and missed by 3.9 ps in flat timing across both
# levels, on AXI inputs into their registers (record R23, step 8).
set ::ffu::eco_shift_hold_margin 12
