# ==========================================================================
# eco.tcl : placement repair of the top
# ==========================================================================

source [file dirname [info script]]/setup.tcl

ffu::open_stage dplace
ffu::prepare_timing
estimate_parasitics -placement
ffu::report_timing_summary before_repair
ffu::report_macro_nets before_repair [ffu::macros fakeram7_2048x39]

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
ffu::report_macro_nets place [ffu::macros fakeram7_2048x39]
ffu::report_paths place

# fused_ready and axil_phase paths
report_checks -path_delay max -corner slow -from [get_ports fused_ready] -digits 1 \
    > $::ffu::build/reports/place_fused_ready.rpt
report_checks -path_delay max -corner slow -to [get_ports axil_phase] -digits 1 \
    > $::ffu::build/reports/place_axil_phase.rpt

ffu::require supply constrained
ffu::save_stage place
