# ==========================================================================
# ffu_slice_model_two_corners.tcl : fast slice model with both corners loaded
# ==========================================================================

source [file normalize [file dirname [info script]]/../../flow/ffu_slice/setup.tcl]

set model [file normalize $::env(FFU_MODEL)]
file mkdir [file dirname $model]

# Slow and fast libraries in one session, as the flow's stages load them
ffu::load_stage final
ffu::read_timing $::ffu::macro_masters

set source [open $::ffu::sdc]
set model_sdc [file dirname $model]/ffu_slice.model.sdc
set target [open $model_sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $target $line
    }
}
close $source
close $target

set ::clock_tree_built 1
ffu::read_constraints $model_sdc
ffu::set_wire_values
source $::ffu::root/flow/lib/clock.tcl
set_propagated_clock [all_clocks]
read_spef $::ffu::build/final/ffu_slice.spef

write_timing_model -scene fast -library_name ffu_slice_FF -cell_name ffu_slice $model
