# ==========================================================================
# setup.tcl : settings and design loading of the slice
# ==========================================================================

source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/floorplan.tcl
source [file dirname [info script]]/../lib/checks.tcl

set ::ffu::block ffu_slice
set ::ffu::build $::ffu::root/build/ffu_slice

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

set ::ffu::netlist $::ffu::root/build/ffu_slice/synth/ffu_slice.v
set ::ffu::sdc     $::ffu::root/constraints/ffu_slice.func.sdc
set ::ffu::shift_sdc $::ffu::root/constraints/ffu_slice.shift.sdc
set ::ffu::macro_masters {fakeram7_256x32 fakeregfile_128x64}

# Accumulator k belongs to table k. Bus brackets may come escaped in
# instance names.
set ::ffu::table_patterns {
    pos    {{u_gather\.u_pos\.} {accumulator\\?\[0\\?\]}}
    time   {{u_gather\.u_time\.} {accumulator\\?\[1\\?\]}}
    action {{u_gather\.u_action\.} {accumulator\\?\[2\\?\]}}
}

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

set ::ffu::utilization   0.53
set ::ffu::max_layer     M6
set ::ffu::signal_layers M2-M6
set ::ffu::clock_layers  M4-M6
set ::ffu::chain_limit   800
set ::ffu::pin_layer     M5

# Clock tree and hold
set ::ffu::clock_root     BUFx12_ASAP7_75t_R
set ::ffu::clock_buffers  {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set ::ffu::clock_max_skew 25
set ::ffu::clock_pin_slew 50
set ::ffu::hold_margin    10

# Hold in scan shift is repaired before the global route, on estimated
# wires. Its paths are short flop-to-flop hops, which routing only makes
# longer, and a 25 ps margin put a buffer on nine of ten flops.
set ::ffu::shift_hold_margin 5

# Routed hold margin, each mode
set ::ffu::eco_hold_margin 3

# No divided clocks
set ::ffu::divided_clocks {}

# No synchronizers
set ::ffu::sync_first_stages {}

# No watched ports
set ::ffu::watched_ports {}

# Design loading
proc ffu::open_netlist {} {
    ffu::read_physical $::ffu::macro_masters
    ffu::read_timing $::ffu::macro_masters
    read_verilog $::ffu::netlist
    link_design $::ffu::block
}

proc ffu::open_stage {stage} {
    ffu::load_stage $stage
    ffu::read_timing $::ffu::macro_masters
}
