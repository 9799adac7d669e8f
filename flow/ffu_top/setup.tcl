# ==========================================================================
# setup.tcl : settings and design loading of the top
# ==========================================================================

source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/floorplan.tcl
source [file dirname [info script]]/../lib/checks.tcl

set ::ffu::block ffu_top
set ::ffu::build $::ffu::root/build/ffu_top
if {[info exists ::env(FFU_BUILD)] && $::env(FFU_BUILD) ne ""} {
    set ::ffu::build [file normalize $::env(FFU_BUILD)]
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

set ::ffu::netlist $::ffu::root/build/ffu_top/synth/ffu_top.v
set ::ffu::sdc     $::ffu::root/constraints/ffu_top.func.sdc
set ::ffu::shift_sdc $::ffu::root/constraints/ffu_top.shift.sdc
set ::ffu::macro_masters {fakeram7_2048x39}

# Slice views from its own run
set ::ffu::slice_views $::ffu::root/build/ffu_slice/views
set ::ffu::slice_lef   $::ffu::slice_views/ffu_slice.lef
set ::ffu::slice_libs  [dict create \
    slow [list $::ffu::slice_views/ffu_slice_SS.lib] \
    fast [list $::ffu::slice_views/ffu_slice_FF.lib]]

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

set ::ffu::utilization   0.53
set ::ffu::max_layer     M7
set ::ffu::signal_layers M2-M7
set ::ffu::clock_layers  M4-M7
set ::ffu::chain_limit   800
set ::ffu::slice_channel 10.08

# Plan west puts both segment-table memories at the west end, and plan
# split puts one at each end of the core. West gave the memory nets half
# the wire and 300 ps more slack at placement.
set ::ffu::memory_plan west
if {[info exists ::env(FFU_MEMORY_PLAN)] && $::env(FFU_MEMORY_PLAN) ne ""} {
    set ::ffu::memory_plan $::env(FFU_MEMORY_PLAN)
}

# No scan chain may end on the first stage of a reset synchronizer
# (ffu_sync2).
set ::ffu::sync_first_stages {*_sync.stage1*}

# Clock tree and hold
set ::ffu::clock_root     BUFx24_ASAP7_75t_L
set ::ffu::clock_buffers  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set ::ffu::clock_max_skew 25
set ::ffu::clock_pin_slew 50
set ::ffu::hold_margin    10

# Hold in scan shift is repaired before the global route, on estimated
# wires. Its paths are short flop-to-flop hops, which routing only makes
# longer, and a 25 ps margin put a buffer on nine of ten flops.
set ::ffu::shift_hold_margin 5

# Routed hold margin, each mode
set ::ffu::eco_hold_margin 3

# Divided clock, master and divider flop
set ::ffu::divided_clocks {axil_clk core_clk u_clock_divider.divided*}

# Divider clock pin buffer
set ::ffu::divider_clock_buffer BUFx4_ASAP7_75t_L

# Port paths reported after placement
set ::ffu::watched_ports {fused_ready from axil_phase to}

# Port stages under their slices
set ::ffu::port_stages {u_port0 u_port1 u_port2 u_port3}
set ::ffu::region_density 0.5

# Design loading
proc ffu::open_netlist {} {
    ffu::read_physical $::ffu::macro_masters [list $::ffu::slice_lef]
    ffu::read_timing $::ffu::macro_masters $::ffu::slice_libs
    read_verilog $::ffu::netlist
    link_design $::ffu::block
}

proc ffu::open_stage {stage} {
    ffu::load_stage $stage
    ffu::read_timing $::ffu::macro_masters $::ffu::slice_libs
}
