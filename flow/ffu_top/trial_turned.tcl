# ==========================================================================
# trial_turned.tcl : pin access of segment-table memories on their side
# ==========================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/trials.tcl

ffu::open_stage place

set block [ord::get_db_block]
set rams  [ffu::macros fakeram7_2048x39]
set core  [$block getCoreArea]

# ==========================================================================
# Memory nets alone
# ==========================================================================

# Only the memories and the cells on their nets stay, so that the cells
# fit the rows beside the turned memories, and the taps go with the rest,
# since the memories now cover some of them. The supply wiring goes too,
# because the grid of the upright plan has no straps for turned memories.
set memory_nets [dict create]
set keep [dict create]
foreach ram $rams {
    dict set keep [$ram getName] 1
    foreach iterm [$ram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        dict set memory_nets [$net getName] 1
        foreach other [$net getITerms] {
            dict set keep [[$other getInst] getName] 1
        }
    }
}
set removed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $keep [$inst getName]] || [$master isBlock]} {
        continue
    }
    odb::dbInst_destroy $inst
    incr removed
}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        odb::dbSWire_destroy $swire
    }
}
puts "trial cells: [dict size $keep] kept on [dict size $memory_nets] memory nets, $removed others removed"

# ==========================================================================
# Memories on their side along the south edge
# ==========================================================================

# R270 and MYR90 both put the pin edge on the north. The west memory has
# its address pins at its east end and the east memory at its west end, so
# that the shared address lies between them.
# The east memory moves first, since the west one turned would overlap it
# where it stands now.
set ram_w [ffu::um [[[lindex $rams 0] getMaster] getHeight]]
set gap   3.24
set x0    [ffu::um [$core xMin]]
set y     [ffu::um [$core yMin]]
foreach ram [lreverse $rams] orient {MYR90 R270} x [list [expr {$x0 + $ram_w + $gap}] $x0] {
    $ram setPlacementStatus PLACED
    ffu::place_macro_at $ram $x $y $orient
    set lift  [ffu::lift_to_tracks $ram M4]
    set shift [ffu::shift_to_tracks $ram M5]
    ffu::set_halo $ram 0.54 0.54 0.54 1.62
    puts [format "trial memory %s: %s at %.3f %.3f, lifted %.3f um onto the M4 tracks, shifted %.3f um onto the M5 tracks, pins on the %s edge" \
        [$ram getName] $orient [ffu::um [[$ram getBBox] xMin]] [ffu::um [[$ram getBBox] yMin]] $lift $shift [ffu::pin_side $ram]]
}

# Kept cells to free sites
detailed_placement -max_displacement {400 200}
check_placement

# ==========================================================================
# Pin access and the memory nets routed alone
# ==========================================================================

# Attempt a: a V4 via inside each M4 pin, the pin centres on M5 tracks.
# Attempt b: a 24 nm M4 stub drawn from each pin out across the memory's
# edge and its halo, with the V4 via beyond the obstruction.
set attempt [string index $::env(FFU_STAGE) end]
set options {}
switch -- $attempt {
    a {
        set options [list -via_in_pin_bottom_layer M4 -via_in_pin_top_layer M5]
    }
    b {
        puts "trial stubs: [ffu::draw_pin_stubs $rams M4 VIA45 2.0] pins extended"
    }
    default {
        ffu::fail "unknown attempt $attempt"
    }
}
ffu::trial_pin_access $options
ffu::trial_route_macro_nets memory_turned_$attempt $rams $options
