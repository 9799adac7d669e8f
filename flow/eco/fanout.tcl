# ==========================================================================
# fanout.tcl : fanout ECO on a routed level of release 1.0
# ==========================================================================

source [file dirname [info script]]/../$::env(FFU_BLOCK)/setup.tcl
source [file dirname [info script]]/common.tcl

# The ECO writes to a folder of its own and never into 1.0's build folder
set start [file normalize $::env(FFU_START)]
set ::ffu::build [file normalize $::env(FFU_BUILD)]
if {[file normalize [file dirname $start]] eq $::ffu::build} {
    ffu::fail "the ECO must not write into the folder of its start database"
}
set reports $::ffu::build/reports
file mkdir $reports

# ==========================================================================
# Start database
# ==========================================================================

read_db $start
eco::read_timing
ffu::prepare_timing 1
ffu::read_constraints $eco::fanout_sdc
set limit $eco::max_fanout

extract_parasitics -for_timing -ext_model_file $::ffu::platform/rcx_patterns.rules
ffu::report_area start
ffu::report_timing_summary start
set over [eco::nets_over $limit]
puts "fanout start: [llength $over] nets over $limit loads, [eco::timer_violations] at the timer"
eco::list_nets $over $reports/fanout_start.rpt

# ==========================================================================
# Buffering on incremental global routes
# ==========================================================================

set start_cells [eco::placed_cells]
remove_fillers
global_route -start_incremental

# Copies of the drivers first. A copy adds a load to each of its input
# nets, which may then be over the limit in turn.
for {set pass 1} {$pass <= 4} {incr pass} {
    set cloned [eco::clone_drivers $limit]
    puts "fanout clones, pass $pass: $cloned cells"
    if {$cloned == 0} {
        break
    }
}

# Buffers on the rest. The scan enable is a constant in both modes, so
# the timer skips its nets and repair leaves them alone. Its constant is
# lifted for the repair.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Only new and resized cells move
eco::lock_cells $start_cells
detailed_placement
eco::unlock_cells $start_cells
check_placement -verbose
global_route -end_incremental

set changed [eco::changed_nets $start_cells]
puts "fanout eco: [llength [eco::new_cells $start_cells]] cells added, [llength $changed] nets to route"
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# ==========================================================================
# Detailed route and timing repair
# ==========================================================================

utl::teeStringBegin
detailed_route -output_drc $reports/fanout_drc.rpt -verbose 1
set log [utl::teeStringEnd]
if {[ffu::report_route fanout $reports/fanout_drc.rpt $log] > 0} {
    ffu::fail "the detailed route of the fanout ECO left violations"
}

extract_parasitics -for_timing -ext_model_file $::ffu::platform/rcx_patterns.rules
ffu::report_timing_summary buffered
ffu::report_paths buffered

ffu::hook routed_repair
ffu::routed_repair 25 $::ffu::eco_hold_margin

# ==========================================================================
# Fill and final views
# ==========================================================================

filler_placement $::ffu::fill_cells
global_connect
check_placement -verbose
ffu::require supply grid_placed

set over [eco::nets_over $limit]
eco::list_nets $over $reports/fanout_final.rpt
if {[llength $over] > 0} {
    ffu::fail "[llength $over] nets still drive over $limit loads, first [[lindex $over 0] getName]"
}

set final $::ffu::build/final
file mkdir $final
write_db  $::ffu::build/final.odb
write_def $final/$::ffu::block.def
write_verilog -remove_cells $::ffu::fill_cells $final/$::ffu::block.v
write_verilog -include_pwr_gnd $final/$::ffu::block.pg.v

extract_parasitics -ext_model_file $::ffu::platform/rcx_patterns.rules
write_spef $final/$::ffu::block.spef
foreach corner {slow fast} {
    read_spef -corner $corner $final/$::ffu::block.spef
}
puts "fanout final: 0 nets over $limit loads, [eco::timer_violations] at the timer"
ffu::report_area final
ffu::report_utilization
ffu::report_clock_tree final
ffu::report_timing_summary final
ffu::report_paths final
