# ==========================================================================
# setup.tcl : settings of the slice, 900 MHz grade
# ==========================================================================

# Release 1.x's macros and settings, with the grade's netlist, constraints
# and threshold flavours
source [file dirname [info script]]/../ffu_slice/setup.tcl
source [file dirname [info script]]/../wide/checks.tcl
source [file dirname [info script]]/../fast/common.tcl

set ::ffu::level ffu_slice_fast
set ::ffu::build $::ffu::root/build/ffu_slice_fast
if {[info exists ::env(FFU_BUILD)] && $::env(FFU_BUILD) ne ""} {
    set ::ffu::build [file normalize $::env(FFU_BUILD)]
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

set ::ffu::netlist   $::ffu::root/build/ffu_slice_fast/synth/ffu_slice.v
set ::ffu::sdc       $::ffu::root/constraints/ffu_slice_fast.func.sdc
set ::ffu::shift_sdc $::ffu::root/constraints/ffu_slice_fast.shift.sdc

# Release 1.0's floorplan, which release 1.1 keeps
set ::ffu::slot_floorplan $::ffu::root/build/ffu_slice/floorplan.def

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

set ::ffu::max_fanout 32

# Threshold stages: setup margin of a failing path, and the SLVT share
# left below the specification's 28%
set ::ffu::vt_setup_margin 10
set ::ffu::slvt_share      0.25

# Port registers never take SLVT, since their paths into the top are the
# hold-critical ones at the slice boundary.
set ::ffu::slvt_keep_ports 1
