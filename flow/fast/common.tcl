# ==========================================================================
# common.tcl : threshold flavours and stage order of the fast levels
# ==========================================================================

# --------------------------------------------------------------------------
# Threshold flavours
# --------------------------------------------------------------------------

# The fast levels read the SLVT cells too. Setup repair and the tree
# builder never pick them: the threshold stages (flow/fast/vt.tcl) place
# SLVT on paths that LVT does not close, within the share the specification
# allows.
set ::ffu::vts {R L SL}

# Hold repair takes the RVT hold buffers only. A faster flavour gives less
# delay for the same cell, and counts against the SLVT share: with every
# flavour allowed, 62 of the top's 88 SLVT cells were hold buffers, three
# of them on the scan input that missed hold (record R27).
set ::ffu::hold_buffers {HB*xp67_ASAP7_75t_R}

# Hold repair pads only the ends that miss its margin. By default it also
# pads ends that meet it: at the fast top's shift-mode repair that added
# 2,006 hold buffers for two failing ends, and padded the axil_phase
# output, which met shift hold by 16.7 ps and then missed setup in flat
# timing (record R29).
set ::ffu::hold_misses_only 1

# The routed repair prices every net exactly, not only those near the
# worst slack (tools/hooks/routed_repair.tcl).
set ::ffu::routed_extract_exact 1

# An SLVT cell needs fill of its own flavour beside it, so every fill cell
# of release 1.x is joined by its SLVT twin.
foreach cell [lsearch -all -inline $::ffu::fill_cells *_R] {
    lappend ::ffu::fill_cells [string range $cell 0 end-1]SL
}

rename ffu::prepare_timing ffu::prepare_timing_all_flavours
proc ffu::prepare_timing {{tree_built 0}} {
    ffu::prepare_timing_all_flavours $tree_built
    set_dont_use {*_ASAP7_75t_SL}
}

# --------------------------------------------------------------------------
# Stage order
# --------------------------------------------------------------------------

# The threshold stages come after placement repair and after detailed
# routing, and the early clock stage after the clock stage, so the clock
# stage reads vt_place in place of place, the shift-mode hold repair reads
# skew in place of cts, and the shift-mode routed repair reads vt_route in
# place of droute.
set ::ffu::stage_inputs {cts {place vt_place} shift {cts skew} eco_shift {droute vt_route}}

proc ffu::load_stage {stage} {
    set consumer [expr {[info exists ::env(FFU_STAGE)] ? $::env(FFU_STAGE) : ""}]
    if {[dict exists $::ffu::stage_inputs $consumer] &&
        [lindex [dict get $::ffu::stage_inputs $consumer] 0] eq $stage} {
        set stage [lindex [dict get $::ffu::stage_inputs $consumer] 1]
    }
    read_db [ffu::stage_file $stage]
}

# --------------------------------------------------------------------------
# Floorplan of release 1.1
# --------------------------------------------------------------------------

# The grade takes release 1.x's die, rows, tracks, pins and macro and slice
# placements from that floorplan's DEF, so that it drops into the same
# slot. The DEF's standard cells and nets belong to release 1.x's netlist,
# so only its outline, rows, tracks, pins and the design's macros are read.
# Taps, power grid and regions are laid again by the level.
proc ffu::slot_def {def slot} {
    set macros [dict create]
    foreach inst [ffu::macros] {
        dict set macros [$inst getName] 1
    }
    set source [open $def]
    set text [read $source]
    close $source
    set kept {}
    set section ""
    set statement ""
    foreach line [split $text "\n"] {
        set words [regexp -all -inline {\S+} $line]
        set first [lindex $words 0]
        if {$section eq "" && $first in {COMPONENTS NETS SPECIALNETS REGIONS GROUPS BLOCKAGES}} {
            set section $first
            if {$section eq "COMPONENTS"} {
                set components {}
            }
            continue
        }
        if {$section ne ""} {
            if {$first eq "END" && [lindex $words 1] eq $section} {
                if {$section eq "COMPONENTS"} {
                    lappend kept "COMPONENTS [llength $components] ;" {*}$components "END COMPONENTS"
                }
                set section ""
                continue
            }
            if {$section eq "COMPONENTS"} {
                append statement $line "\n"
                if {[string match "*;" [string trim $line]]} {
                    set name [lindex [regexp -all -inline {\S+} $statement] 1]
                    if {[dict exists $macros $name]} {
                        lappend components [string trimright $statement "\n"]
                    }
                    set statement ""
                }
            }
            continue
        }
        lappend kept $line
    }
    set target [open $slot w]
    puts -nonewline $target [join $kept "\n"]
    close $target
}

proc ffu::read_slot_floorplan {def} {
    if {![file isfile $def]} {
        ffu::fail "no floorplan of release 1.x at $def"
    }
    file mkdir $::ffu::build
    set slot $::ffu::build/slot.def
    ffu::slot_def $def $slot
    read_def -floorplan_initialize $slot
    set block [ord::get_db_block]

    # A DEF holds no core area, and the rows' bounds leave out the memory
    # columns, so the core is release 1.x's, 2.16 um inside the die at both
    # levels.
    set die [$block getDieArea]
    set margin [ffu::dbu 2.16]
    set core [odb::Rect]
    $core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
        [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]
    $block setCoreArea $core
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            ffu::fail "row [$row getName] lies outside the core of release 1.x"
        }
    }
    set unplaced {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            lappend unplaced [$bterm getName]
        }
    }
    foreach inst [ffu::macros] {
        if {![$inst isPlaced]} {
            lappend unplaced [$inst getName]
        }
        $inst setPlacementStatus FIRM
    }
    if {[llength $unplaced] > 0} {
        ffu::fail "[llength $unplaced] pins or macros not placed by $def: [lrange $unplaced 0 9]"
    }
    puts [format "slot floorplan: die %.3f x %.3f um, %d rows, %d pins, %d macros" \
        [ffu::um [$die dx]] [ffu::um [$die dy]] [llength [$block getRows]] \
        [llength [$block getBTerms]] [llength [ffu::macros]]]
}
