# ==========================================================================
# final.tcl : fill, final database and DEF of a level
# ==========================================================================

source [file dirname [info script]]/../$::env(FFU_BLOCK)/setup.tcl

ffu::open_stage eco
ffu::prepare_timing 1

# Fill, decaps first
filler_placement $::ffu::fill_cells
global_connect
check_placement -verbose
ffu::require supply grid_placed

# The database and DEF are written before extraction, which drops the
# router's patches.
set final $::ffu::build/final
file mkdir $final
write_db  $final/$::ffu::block.odb
write_def $final/$::ffu::block.def
write_verilog -remove_cells $::ffu::fill_cells $final/$::ffu::block.v
write_verilog -include_pwr_gnd $final/$::ffu::block.pg.v
ffu::save_stage final

# Timing on extracted wires. The kit has one set of extraction rules, and
# each corner reads the result on its own, or the fast corner's hold is
# timed on the slow one's wires.
extract_parasitics -ext_model_file $::ffu::platform/rcx_patterns.rules
write_spef $final/$::ffu::block.spef
foreach corner {slow fast} {
    read_spef -corner $corner $final/$::ffu::block.spef
}
ffu::report_area final
ffu::report_utilization
ffu::report_clock_tree final
ffu::report_timing_summary final
ffu::report_paths final
