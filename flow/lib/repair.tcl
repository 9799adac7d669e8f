# ==========================================================================
# repair.tcl : placement repair of a level
# ==========================================================================

source [file dirname [info script]]/../$::env(FFU_BLOCK)/setup.tcl

ffu::open_stage dplace
ffu::prepare_timing

# Memory nets before repair
set memories {}
foreach master $::ffu::macro_masters {
    lappend memories {*}[ffu::macros $master]
}
estimate_parasitics -placement
ffu::report_timing_summary before_repair
ffu::report_macro_nets before_repair $memories

# Port buffers and electrical repair
buffer_ports
repair_design -slew_margin 10 -cap_margin 10
ffu::report_fanout scan_en

# Setup only, hold after the tree
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
ffu::report_area place
ffu::report_utilization
ffu::report_timing_summary place
ffu::report_macro_nets place $memories
ffu::report_paths place

# Watched port paths
foreach {port direction} $::ffu::watched_ports {
    report_checks -path_delay max -corner slow -$direction [get_ports $port] -digits 1 \
        > $::ffu::build/reports/place_$port.rpt
}

ffu::require supply constrained
ffu::save_stage place
