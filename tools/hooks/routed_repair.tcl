# ==========================================================================
# routed_repair.tcl : timing repair on a routed, extracted database
# ==========================================================================

# Repairs on extracted parasitics, routes the changed nets again and takes
# back a round that made timing worse. Hold repair may use the hold
# buffers that the level allows (::ffu::hold_buffers), with the options
# of hold_options.tcl, as in the placed stages.
#
# repair_routed_timing extracts with -selective unless -exact is among the
# extraction options: only clock nets, nets near the worst slack or a limit
# and a sample are then priced exactly, and the others read with more
# capacitance and their couplings grounded, which makes a short path that
# is far from the worst setup slack read slower than it is. A level that
# sets ::ffu::routed_extract_exact has every net priced exactly.
proc ffu::routed_repair {setup_margin hold_margin} {
    set extract [list -ext_model_file $::ffu::platform/rcx_patterns.rules]
    if {[info exists ::ffu::routed_extract_exact] && $::ffu::routed_extract_exact} {
        lappend extract -exact
    }
    ffu::hook hold_options
    set hold [ffu::hold_options]
    set hold_args [expr {[llength $hold] > 0 ? [list -hold_args $hold] : {}}]
    set buffers {HB*xp67_ASAP7*}
    if {[info exists ::ffu::hold_buffers]} {
        set buffers $::ffu::hold_buffers
    }
    unset_dont_use $buffers
    repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args $extract {*}$hold_args
    set_dont_use {HB*xp67_ASAP7*}
}
