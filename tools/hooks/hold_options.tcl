# ==========================================================================
# hold_options.tcl : options of the hold repair
# ==========================================================================

# laypnr's repair_timing -hold also pads ends that meet the hold margin,
# to keep slack in hand; -hold_missed_only pads only the ends that miss
# it. A level asks for that with ::ffu::hold_misses_only. On the fast top's
# shift-mode repair at a margin of 8 ps, the default added 2,006 hold
# buffers for two failing ends, and one of them padded the axil_phase
# output, which met shift hold by 16.7 ps; with the option it added two.
proc ffu::hold_options {} {
    if {[info exists ::ffu::hold_misses_only] && $::ffu::hold_misses_only} {
        return {-hold_missed_only}
    }
    return {}
}
