# ==========================================================================
# export_level.tcl : netlist and parasitics of one level
# ==========================================================================

source [file dirname [info script]]/report_common.tcl

set level      [check::env FFU_BLOCK]
set database   [check::env FFU_DATABASE]
set out        [check::path [check::env FFU_OUT]]
set parasitics [check::env FFU_PARASITICS]

check::begin export $level [check::short $database]
check::open_level $level $database
set tree [check::widest_clock_net]
check::constrain $::ffu::sdc $level [dict get $tree built]

# ==========================================================================
# Net names
# ==========================================================================

# A net that carries a port's name without being on that port (a tie
# buffer left behind by the scan stitch) would be written under another
# name, while its parasitics keep the port's. It is renamed first, so
# that netlist and parasitics agree.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        $net rename "unported_[incr renamed]"
    }
}
check::figure "nets renamed off port names" $renamed ""

# ==========================================================================
# Netlist and parasitics
# ==========================================================================

# Fill and decap cells have no logic and no simulation model
file mkdir $out
write_verilog -remove_cells $::ffu::fill_cells $out/$level.v
check::figure "cells written" [llength [$block getInsts]] ""

# Clocks are propagated so that the estimate takes in the clock nets too,
# which it leaves out of ideal clocks. It writes one file a corner, as
# NAME_CORNER.spef. The kit has one set of extraction rules, so an
# extraction gives one file for both corners.
switch -- $parasitics {
    estimate {
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement -spef_file $out/$level.spef
        foreach corner {slow fast} {
            check::require_file $out/${level}_$corner.spef
        }
        check::note "parasitics estimated from placement into ${level}_slow.spef and ${level}_fast.spef"
    }
    extract {
        extract_parasitics -ext_model_file $::ffu::platform/rcx_patterns.rules
        write_spef $out/$level.spef
        check::note "parasitics extracted into $level.spef"
    }
    default {
        check::stop "FFU_PARASITICS is $parasitics, not estimate or extract"
    }
}
check::finish
