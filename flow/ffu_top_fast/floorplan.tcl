# ==========================================================================
# floorplan.tcl : slot, port stage regions, taps and power of the fast top
# ==========================================================================

source [file dirname [info script]]/setup.tcl

ffu::open_netlist
ffu::read_constraints $::ffu::sdc

# Die, rows, pins, memories with their halos and the slice row of release
# 1.x, rows already cut at the keep-outs
ffu::read_slot_floorplan $::ffu::slot_floorplan

set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [ffu::macros ffu_slice]]
if {[llength $slices] != 4} {
    ffu::fail "expected 4 ffu_slice, found [llength $slices]"
}

# ==========================================================================
# Port stages under their slices
# ==========================================================================

# The strip ends 2.16 um under the slice row, as in release 1.x
set strip_top [expr {[ffu::um [[[lindex $slices 0] getBBox] yMin]] - 2.16}]

# Cells of each port stage
set units [ffu::cell_units]
set stages [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $units $name] && [dict get $units $name] in $::ffu::port_stages} {
        dict lappend stages [dict get $units $name] $inst
    }
}

# Common band height
set band 2.16
foreach stage $::ffu::port_stages slice $slices {
    set area 0.0
    foreach inst [dict get $stages $stage] {
        set area [expr {$area + [ffu::master_area [ffu::scan_master $inst]]}]
    }
    set width [ffu::um [[$slice getBBox] dx]]
    set band [expr {max($band, [ffu::round_up [expr {$area / $::ffu::region_density / $width}] $::ffu::macro_grid])}]
}

foreach stage $::ffu::port_stages slice $slices {
    set box [$slice getBBox]
    ffu::make_region $stage \
        [list [ffu::um [$box xMin]] [expr {$strip_top - $band}] [ffu::um [$box xMax]] $strip_top] \
        [dict get $stages $stage]
}

# ==========================================================================
# Taps and power
# ==========================================================================

tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 0 \
    -halo_width_y 0

source [file dirname [info script]]/../ffu_top/pdn.tcl

ffu::require macros supply grid
ffu::save_stage floorplan
