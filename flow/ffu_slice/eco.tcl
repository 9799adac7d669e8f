# ==========================================================================
# eco.tcl : placement repair of the slice
# ==========================================================================

source [file dirname [info script]]/setup.tcl

ffu::open_stage dplace
ffu::prepare_timing
estimate_parasitics -placement
ffu::report_timing_summary before_repair

# A buffer on every port, which sign-off asks for, then electrical repair
# and the scan_en tree
buffer_ports
repair_design -slew_margin 10 -cap_margin 10
ffu::report_fanout scan_en

# Setup only, hold waits for the clock tree
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
ffu::report_area place
ffu::report_utilization
ffu::report_timing_summary place
ffu::report_paths place
ffu::require supply constrained
ffu::save_stage place
