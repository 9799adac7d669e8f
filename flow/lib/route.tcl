# ==========================================================================
# route.tcl : global and detailed routing of a level
# ==========================================================================

source [file dirname [info script]]/../$::env(FFU_BLOCK)/setup.tcl

set reports $::ffu::build/reports
file mkdir $reports

switch -- $::env(FFU_STAGE) {
    shift {
        # Hold in scan shift is repaired with the shift constraints alone,
        # because the bypassed divider and the slow scan clock move the clock
        # arrivals and the functional repair does not see those paths. It
        # comes before the functional repair on global routes, which then
        # keeps its buffers.
        ffu::open_stage cts
        set ::ffu::sdc $::ffu::shift_sdc
        ffu::prepare_timing 1

        estimate_parasitics -placement
        ffu::report_timing_summary shift_before_repair
        ffu::repair_hold $::ffu::shift_hold_margin
        detailed_placement
        check_placement -verbose

        estimate_parasitics -placement
        ffu::report_area shift
        ffu::report_timing_summary shift
        ffu::require supply
        ffu::save_stage shift
    }
    groute {
        ffu::open_stage shift
        ffu::prepare_timing 1

        global_route -congestion_report_file $reports/groute_congestion.rpt
        estimate_parasitics -global_routing
        ffu::report_timing_summary global_route

        # Repair on incremental global routes
        global_route -start_incremental

        # The scan enable is a constant in both modes, so the timer gives
        # its tree no slew. It is repaired with the constant lifted.
        unset_case_analysis [get_ports scan_en]
        repair_design -slew_margin 20 -cap_margin 10
        set_case_analysis 0 [get_ports scan_en]
        repair_timing -setup -setup_margin 5 -skip_buffer_removal
        ffu::repair_hold $::ffu::hold_margin
        detailed_placement
        global_route -end_incremental
        check_placement -verbose

        estimate_parasitics -global_routing
        ffu::report_area groute
        ffu::report_utilization
        ffu::report_clock_tree groute
        ffu::report_timing_summary groute
        ffu::report_paths groute
        ffu::require supply constrained
        ffu::save_stage groute
    }
    droute {
        ffu::open_stage groute
        ffu::prepare_timing 1

        # Fresh guides after repair
        global_route
        utl::teeStringBegin
        detailed_route -output_drc $reports/droute_drc.rpt -verbose 1
        set log [utl::teeStringEnd]
        ffu::require supply
        ffu::save_stage droute
        if {[ffu::report_route droute $reports/droute_drc.rpt $log] > 0} {
            ffu::fail "the detailed route left violations"
        }
    }
    default {
        ffu::fail "route.tcl runs stage shift, groute or droute, not $::env(FFU_STAGE)"
    }
}
