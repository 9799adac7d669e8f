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
# the slice pins never take SLVT (vt.tcl keeps them at every top). A port
# register may, where LVT is not enough: the axil_phase register launches
# 51 ps after the mean arrival, and in flat timing its output missed setup
# by 8.2 ps with the register in LVT (record R27). In SLVT the same
# database met it by 15.1 ps more at the top, for 4.6 ps of its hold at FF
# (15.2 ps left in functional mode, 16.3 ps in shift mode).
set ::ffu::lvt_port_registers 1
set ::ffu::vt_setup_margin    10
set ::ffu::slvt_share         0.25
set ::ffu::slvt_keep_ports    0

# Flat timing takes its reference register in a slice, which shares less
# of the tree with the axil_phase register than the top's own reference
# does: 11.1 ps of reconvergence credit against 20.7 ps (record R27). The
# stage therefore times that output with 10 ps more margin.
set ::ffu::vt_port_margins [dict create axil_phase 20]

# The axil_phase register takes its clock one level up the tree
# (flow/fast/skew.tcl). With every cell of its path in SLVT it launched
# 62.6 ps after the top's reference register and missed setup by 2.4 ps in
# flat timing, where its hold at FF had 14.1 ps to spare (record R29).
set ::ffu::early_clock_registers [list {u_clock_divider.axil_phase$_DFF_P_}]

# Routed hold margin in shift mode. With the 3 ps of release 1.x, shift
# hold at FF missed by 1.7 ps in the grade's first top sign-off, from
# scan_in[3] into u_axil_slave.r_data[11], and by 5.0 ps in flat timing
# (record R27). Every other shift endpoint met by 9.6 ps or more. The 12 ps
# of the wide top padded the axil_phase output as well, which then missed
# setup by 12.8 ps, so the margin is 8 ps.
set ::ffu::eco_shift_hold_margin 8
