# ==========================================================================
# setup.tcl : settings of the top, 900 MHz grade
# ==========================================================================

# Release 1.x's memories and settings, with the grade's netlist,
# constraints, threshold flavours and the fast slice's views
source [file dirname [info script]]/../ffu_top/setup.tcl
source [file dirname [info script]]/../wide/checks.tcl
source [file dirname [info script]]/../fast/common.tcl

set ::ffu::level ffu_top_fast
set ::ffu::build $::ffu::root/build/ffu_top_fast
if {[info exists ::env(FFU_BUILD)] && $::env(FFU_BUILD) ne ""} {
    set ::ffu::build [file normalize $::env(FFU_BUILD)]
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

set ::ffu::netlist   $::ffu::root/build/ffu_top_fast/synth/ffu_top.v
set ::ffu::sdc       $::ffu::root/constraints/ffu_top_fast.func.sdc
set ::ffu::shift_sdc $::ffu::root/constraints/ffu_top_fast.shift.sdc

# Release 1.0's floorplan, which release 1.1 keeps
set ::ffu::slot_floorplan $::ffu::root/build/ffu_top/floorplan.def

# Slice views of the fast slice's own run
set ::ffu::slice_views $::ffu::root/build/ffu_slice_fast/views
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

# Port buffers kept in the clock stage, as in the wide top
set ::ffu::guard_port_buffers 1
set ::ffu::port_buffer_cell   BUFx4_ASAP7_75t_R
set ::ffu::constant_inputs    {scan_en test_mode}

# Threshold stages. The registers at the ports start in LVT, since the
# fused interface leaves 346 ps inside and axil_phase 171 ps. Registers at
# the ports and at the slice pins never take SLVT.
set ::ffu::lvt_port_registers 1
set ::ffu::vt_setup_margin    10
set ::ffu::slvt_share         0.25
set ::ffu::slvt_keep_ports    1

# Routed hold margin in shift mode. With the 3 ps of release 1.x, shift
# hold at FF missed by 1.7 ps in the grade's first top sign-off, from
# scan_in[3] into u_axil_slave.r_data[11], and by 5.0 ps in flat timing
# (record R27). Every other shift endpoint met by 9.6 ps or more. The 12 ps
# of the wide top padded the axil_phase output as well, which then missed
# setup by 12.8 ps, so the margin is 8 ps.
set ::ffu::eco_shift_hold_margin 8
