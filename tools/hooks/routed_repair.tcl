# ==========================================================================
# routed_repair.tcl : timing repair on a routed, extracted database
# ==========================================================================

# Repairs on extracted parasitics, routes the changed nets again and takes
# back a round that made timing worse. Hold repair may use the kit's hold
# buffers, as in the placed stages.
proc ffu::routed_repair {setup_margin hold_margin} {
    unset_dont_use {HB*xp67_ASAP7*}
    repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::ffu::platform/rcx_patterns.rules]
    set_dont_use {HB*xp67_ASAP7*}
}
