# ==========================================================================
# eco.tcl : last timing repair on the routed database
# ==========================================================================

source [file dirname [info script]]/../$::env(FFU_BLOCK)/setup.tcl

set reports $::ffu::build/reports
file mkdir $reports

# Shift mode is repaired first, on its own constraints, because the
# functional repair does not see its hold paths from the ports and across
# the bypassed divider. The functional repair then keeps those buffers.
switch -- $::env(FFU_STAGE) {
    eco_shift {
        ffu::open_stage droute
        set ::ffu::sdc $::ffu::shift_sdc
        set mode shift
    }
    eco {
        ffu::open_stage eco_shift
        set mode func
    }
    default {
        ffu::fail "eco.tcl runs stage eco_shift or eco, not $::env(FFU_STAGE)"
    }
}
ffu::prepare_timing 1

# A level may ask more hold margin of the shift repair than of the
# functional one (the wide top: setup.tcl there).
set hold_margin $::ffu::eco_hold_margin
if {$mode eq "shift" && [info exists ::ffu::eco_shift_hold_margin]} {
    set hold_margin $::ffu::eco_shift_hold_margin
}

ffu::hook routed_repair
ffu::routed_repair 5 $hold_margin

# The stage is saved before the extraction of the report, which drops the
# router's patches.
ffu::require supply
ffu::save_stage $::env(FFU_STAGE)

# The timer takes the extraction from its file, for each corner, as in the
# final stage. Timed in the session that extracted, the fast top's worst
# shift hold read -22.6 ps, against +1.5 ps from the file (record R29).
extract_parasitics -ext_model_file $::ffu::platform/rcx_patterns.rules
write_spef $reports/$::env(FFU_STAGE).spef
foreach corner {slow fast} {
    read_spef -corner $corner $reports/$::env(FFU_STAGE).spef
}
ffu::report_area $::env(FFU_STAGE)
ffu::report_timing_summary "$::env(FFU_STAGE) ($mode)"
