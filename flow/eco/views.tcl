# ==========================================================================
# views.tcl : abstract and timing models of a level after its ECO
# ==========================================================================

# The views of release 1.0 are written by each level's own views.tcl,
# which stays as it was. This one reads the ECO's folder and, at the top,
# the slice views of the slice's ECO.
source [file dirname [info script]]/../$::env(FFU_BLOCK)/setup.tcl
source [file dirname [info script]]/common.tcl

set ::ffu::build [file normalize $::env(FFU_BUILD)]
set block $::ffu::block
set views $::ffu::build/views
file mkdir $views
set view [string range $::env(FFU_STAGE) [string length views_] end]

# Abstract
if {$view eq "lef"} {
    ffu::load_stage final
    write_abstract_lef -bloat_occupied_layers $views/$block.lef
    exit 0
}
if {$view ni {SS TT FF}} {
    ffu::fail "views.tcl writes lef, SS, TT or FF, not $view"
}

# One corner a session, the slices from their view of that corner. With
# several corners loaded, every model would take the slow clock-to-output.
ffu::load_stage final
if {$block eq "ffu_top"} {
    set slice_lib [file join $::ffu::slice_views ffu_slice_$view.lib]
    if {![file isfile $slice_lib]} {
        ffu::fail "missing slice view $slice_lib"
    }
    ffu::read_timing $::ffu::macro_masters [dict create $view [list $slice_lib]] [list $view $view]
} else {
    ffu::read_timing $::ffu::macro_masters {} [list $view $view]
}

# The port driver would be counted into every arc of the model, so the
# constraints are read without the set_driving_cell lines.
set source [open $::ffu::sdc]
set model_sdc $views/$block.model.sdc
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
source $::ffu::root/flow/lib/clock.tcl
set_propagated_clock [all_clocks]
read_spef $::ffu::build/final/$block.spef

set model $views/${block}_$view.lib
write_timing_model -library_name ${block}_$view -cell_name $block $model

# The memories have a typical view only, which stands in at this corner,
# so the top's library says that it is an estimate.
if {$block eq "ffu_top"} {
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
}
