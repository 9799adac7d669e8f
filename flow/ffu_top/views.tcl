# ==========================================================================
# views.tcl : abstract and timing models of the routed top
# ==========================================================================

source [file dirname [info script]]/setup.tcl

set views $::ffu::build/views
if {[info exists ::env(FFU_VIEWS)] && $::env(FFU_VIEWS) ne ""} {
    set views [file normalize $::env(FFU_VIEWS)]
}
file mkdir $views
set view [string range $::env(FFU_STAGE) [string length views_] end]

# Abstract
if {$view eq "lef"} {
    ffu::load_stage final
    write_abstract_lef -bloat_occupied_layers $views/ffu_top.lef
    exit 0
}
if {$view ni {SS TT FF}} {
    ffu::fail "views.tcl writes lef, SS, TT or FF, not $view"
}

# Load one corner a session, with the slices read from their own view of
# that corner. With both corners loaded the fast model took the slow
# minimum period.
set slice_lib [file join $::ffu::slice_views ffu_slice_$view.lib]
if {![file isfile $slice_lib]} {
    ffu::fail "missing slice view $slice_lib"
}
ffu::load_stage final
ffu::read_timing $::ffu::macro_masters [dict create $view [list $slice_lib]] [list $view $view]

# The port driver would be counted into every arc of the model, so the
# constraints are read without the set_driving_cell lines.
set source [open $::ffu::sdc]
set model_sdc $views/ffu_top.model.sdc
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
read_spef $::ffu::build/final/ffu_top.spef

set model $views/ffu_top_$view.lib
write_timing_model -library_name ffu_top_$view -cell_name ffu_top $model

# The segment-table memories and the slices' own memories have a typical
# view only, which stands in at this corner, so the library says that it
# is an estimate.
set channel [open $model]
set text [read $channel]
close $channel
set note "Estimate at $view, since the memories of the top and of its slices have a typical timing view only, used at every corner."
if {[regsub {comment : "";} $text "comment : \"$note\";" text] != 1} {
    ffu::fail "no empty library comment in $model"
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel
