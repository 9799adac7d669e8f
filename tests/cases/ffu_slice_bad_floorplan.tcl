# ==========================================================================
# ffu_slice_bad_floorplan.tcl : slice floorplan with three planted faults
# ==========================================================================

set block [ord::get_db_block]

# A west-column file turned R0 in place, so its pins face the west edge
foreach inst [ffu::macros fakeregfile_128x64] {
    if {[$inst getOrient] eq "MY"} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -orientation R0 -exact \
            -location [list [ffu::um [$box xMin]] [ffu::um [$box yMin]]]
        $inst setPlacementStatus FIRM
        break
    }
}

# The halo of one RAM dropped
set ram [lindex [ffu::macros fakeram7_256x32] 0]
odb::dbBox_destroy [$ram getHalo]

# One output moved to the north edge
set die [$block getDieArea]
place_pin -pin_name out_valid -layer M5 \
    -location [list [ffu::um [$die xCenter]] [ffu::um [$die yMax]]] -force_to_die_boundary
