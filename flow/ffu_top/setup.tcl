# ==========================================================================
# setup.tcl : settings and design loading of the top
# ==========================================================================

source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/floorplan.tcl
source [file dirname [info script]]/../lib/checks.tcl

set ::ffu::block ffu_top
set ::ffu::build $::ffu::root/build/ffu_top

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

set ::ffu::netlist $::ffu::root/build/ffu_top/synth/ffu_top.v
set ::ffu::sdc     $::ffu::root/constraints/ffu_top.func.sdc
set ::ffu::macro_masters {fakeram7_2048x39}

# The slice as a hardened block, with the views of its own run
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
set ::ffu::scan_chains   8
set ::ffu::chain_limit   800
set ::ffu::slice_channel 10.08

# First stages of the reset synchronizers (ffu_sync2), which no chain may
# end on
set ::ffu::sync_first_stages {*_sync.stage1*}

# Port stage of each slice, held in a band of rows under it
set ::ffu::port_stages {u_port0 u_port1 u_port2 u_port3}
set ::ffu::region_density 0.5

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
