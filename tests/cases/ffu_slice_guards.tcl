# ==========================================================================
# ffu_slice_guards.tcl : broken slice inputs that the stage checks must stop
# ==========================================================================

source [file normalize [file dirname [info script]]/../../flow/ffu_slice/setup.tcl]
set cases [file normalize [file dirname [info script]]]

switch -- $::env(FFU_GUARD) {
    unmatched {
        ffu::open_stage floorplan
        ffu::read_constraints $::ffu::sdc
        ffu::read_constraints $cases/ffu_slice_unmatched.sdc
    }
    unconstrained {
        ffu::open_stage stitch
        ffu::read_constraints $cases/ffu_slice_clock_only.sdc
        ffu::require constrained
    }
    supply {
        ffu::open_stage floorplan
        set inst [lindex [[ord::get_db_block] getInsts] 0]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "POWER"} {
                $iterm disconnect
            }
        }
        ffu::require supply
    }
    macros {
        ffu::open_stage floorplan
        lassign [ffu::macros fakeregfile_128x64] first second
        $second setPlacementStatus PLACED
        $second setLocation {*}[$first getLocation]
        $second setPlacementStatus FIRM
        ffu::require macros
    }
}
puts "the $::env(FFU_GUARD) guard let a broken input through"
exit 0
