# ==========================================================================
# place.tcl : global and detailed placement of a level
# ==========================================================================

source [file dirname [info script]]/../$::env(FFU_BLOCK)/setup.tcl

switch -- $::env(FFU_STAGE) {
    gplace {
        ffu::open_stage scan
        ffu::prepare_timing

        global_placement -timing_driven -routability_driven -density 0.62

        estimate_parasitics -placement
        ffu::report_area gplace
        ffu::report_timing_summary gplace
        ffu::require supply constrained_unstitched
        ffu::save_stage gplace
    }
    dplace {
        ffu::open_stage stitch
        ffu::prepare_timing

        detailed_placement
        check_placement -verbose

        estimate_parasitics -placement
        ffu::report_area dplace
        ffu::report_timing_summary dplace
        ffu::require supply
        ffu::save_stage dplace
    }
    default {
        ffu::fail "place.tcl runs stage gplace or dplace, not $::env(FFU_STAGE)"
    }
}
