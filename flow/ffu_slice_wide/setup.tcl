# ==========================================================================
# setup.tcl : settings of the slice, wide derivative
# ==========================================================================

# Same netlist, macros and settings as the slice of release 1.x, in a lower
# and wider outline
source [file dirname [info script]]/../ffu_slice/setup.tcl

set ::ffu::level ffu_slice_wide
set ::ffu::build $::ffu::root/build/ffu_slice_wide
if {[info exists ::env(FFU_BUILD)] && $::env(FFU_BUILD) ne ""} {
    set ::ffu::build [file normalize $::env(FFU_BUILD)]
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# The fanout limit is part of every mode's constraints
set ::ffu::sdc       $::ffu::root/constraints/ffu_slice_wide.func.sdc
set ::ffu::shift_sdc $::ffu::root/constraints/ffu_slice_wide.shift.sdc

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

set ::ffu::max_fanout 32

# Die about 94 um wide and 108 um high
set ::ffu::margin      2.16
set ::ffu::stack_gap   0.576
set ::ffu::min_channel 12.0

source [file dirname [info script]]/../wide/checks.tcl
