# ==========================================================================
# views.tcl : abstract and timing models of the routed slice
# ==========================================================================

source [file dirname [info script]]/setup.tcl

set views $::ffu::build/views
file mkdir $views
set view [string range $::env(FFU_STAGE) [string length views_] end]

# Abstract
if {$view eq "lef"} {
    ffu::load_stage final
    write_abstract_lef -bloat_occupied_layers $views/ffu_slice.lef
    exit 0
}

# Load one corner a session. With several loaded, every model would take
# the slow clock-to-output.
ffu::load_stage final
ffu::read_timing $::ffu::macro_masters {} [list $view $view]

# The port driver would be counted into every arc of the model, so the
# constraints are read without the set_driving_cell lines.
set source [open $::ffu::sdc]
set model_sdc $views/ffu_slice.model.sdc
set target [open $model_sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $target $line
    }
}
close $source
close $target

# Routed timing, extracted wires
set ::clock_tree_built 1
ffu::read_constraints $model_sdc
ffu::set_wire_values
source [file dirname [info script]]/../lib/clock.tcl
set_propagated_clock [all_clocks]
read_spef $::ffu::build/final/ffu_slice.spef

write_timing_model -library_name ffu_slice_$view -cell_name ffu_slice $views/ffu_slice_$view.lib
