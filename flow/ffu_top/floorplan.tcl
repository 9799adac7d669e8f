# ==========================================================================
# floorplan.tcl : outline, slices, memories, pins and taps of the top
# ==========================================================================

source [file dirname [info script]]/setup.tcl

ffu::open_netlist
ffu::read_constraints $::ffu::sdc

# ==========================================================================
# Sizes
# ==========================================================================

set rams   [ffu::macros fakeram7_2048x39]
set slices [ffu::macros ffu_slice]
if {[llength $rams] != 2 || [llength $slices] != 4} {
    ffu::fail "expected 2 fakeram7_2048x39 and 4 ffu_slice, found [llength $rams] and [llength $slices]"
}
set slice_w [ffu::um [[[lindex $slices 0] getMaster] getWidth]]
set slice_h [ffu::um [[[lindex $slices 0] getMaster] getHeight]]

# Memories on their side, long edge along the strip
set ram_long  [ffu::um [[[lindex $rams 0] getMaster] getHeight]]
set ram_short [ffu::um [[[lindex $rams 0] getMaster] getWidth]]

set ram_area   [ffu::macro_area fakeram7_2048x39]
set cell_area  [ffu::scan_cell_area]
set strip_need [expr {($ram_area + $cell_area) / $::ffu::utilization}]

# Core width from the slice row, strip height from its utilization
set margin  2.16
set core_w  [expr {4 * $slice_w + 3 * $::ffu::slice_channel}]
set strip_h [ffu::round_up [expr {$strip_need / $core_w}] $::ffu::macro_grid]

# Rows above the memories
set ram_pin_halo   1.62
set ram_other_halo 0.54
set strip_least [ffu::round_up [expr {$ram_short + $ram_pin_halo + 8.64}] $::ffu::macro_grid]
if {$strip_h < $strip_least} {
    puts [format "strip of %.2f um raised to %.2f um for the rows above the memories" $strip_h $strip_least]
    set strip_h $strip_least
}

# Wiring gap under the slice pins
set slice_gap 2.16
set core_h [expr {$strip_h + $slice_gap + $slice_h}]
set die_w  [expr {$core_w + 2 * $margin}]
set die_h  [expr {$core_h + 2 * $margin}]

puts [format "top sizes: memories %.1f um2, cells with scan %.1f um2, strip %.1f um2 needed" \
    $ram_area $cell_area $strip_need]
puts [format "top core %.3f x %.3f um, die %.3f x %.3f um, strip %.3f um high, slices %.3f x %.3f um" \
    $core_w $core_h $die_w $die_h $strip_h $slice_w $slice_h]

# ==========================================================================
# Outline, rows and tracks
# ==========================================================================

initialize_floorplan \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]] \
    -site $::ffu::site
source $::ffu::platform/openRoad/make_tracks.tcl

set core_x1   $margin
set core_x2   [expr {$margin + $core_w}]
set core_y1   $margin
set core_y2   [expr {$margin + $core_h}]
set strip_top [expr {$core_y1 + $strip_h}]

# Rows in the strip only
ffu::drop_rows_above $strip_top

# ==========================================================================
# Slices: one row along the north edge, all R0
# ==========================================================================

set x $core_x1
foreach slice $slices {
    ffu::place_macro_at $slice $x [expr {$core_y2 - $slice_h}] R0
    set x [expr {$x + $slice_w + $::ffu::slice_channel}]
}

# ==========================================================================
# Memories: on their side against the south edge, pins facing north
# ==========================================================================

# R270 turns the pin edge (west in the LEF) to the north.  The east memory
# is held on the M5 pitch, so that its pins sit on tracks as the west one's.
lassign $rams west_ram east_ram
ffu::place_macro_at $west_ram $core_x1 $core_y1 R270
ffu::place_macro_at $east_ram [ffu::round_down [expr {$core_x2 - $ram_long}] 0.048] $core_y1 R270
foreach ram $rams {
    if {[ffu::pin_side $ram] ne "north"} {
        ffu::fail "[$ram getName] has its pins on the [ffu::pin_side $ram] side"
    }
    puts [format "%s lifted %.3f um onto the M4 tracks" [$ram getName] [ffu::lift_to_tracks $ram M4]]
    ffu::set_halo $ram $ram_other_halo $ram_other_halo $ram_other_halo $ram_pin_halo
}

set ram_top      [expr {[ffu::um [[$west_ram getBBox] yMax]] + $ram_pin_halo}]
set gap_x1       [expr {[ffu::um [[$west_ram getBBox] xMax]] + $ram_other_halo}]
set gap_x2       [expr {[ffu::um [[$east_ram getBBox] xMin]] - $ram_other_halo}]

# ==========================================================================
# Port stages under their slices
# ==========================================================================

# Rows leave the memory keep-outs first, since the bands are sized by rows
puts "rows cut at macro keep-outs: [ffu::cut_rows_at_keepouts]"

# Each stage, its flops and the logic around them, keeps to a band of rows
# at the top of the strip under its slice's pins, one band height for all
set units [ffu::cell_units]
set stages [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $units $name] && [dict get $units $name] in $::ffu::port_stages} {
        dict lappend stages [dict get $units $name] $inst
    }
}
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
# Pins
# ==========================================================================

# Streams west and east above the memories, the rest south between them
set west_pins  [concat [ffu::port_bits meta_*] [ffu::port_bits emb_*]]
set east_pins  [concat [ffu::port_bits fused_*] [ffu::port_bits grad_*]]
set south_pins {}
foreach bit [ffu::port_bits *] {
    if {$bit ni $west_pins && $bit ni $east_pins} {
        lappend south_pins $bit
    }
}
set_io_pin_constraint -pin_names $west_pins  -region left:$ram_top-$strip_top
set_io_pin_constraint -pin_names $east_pins  -region right:$ram_top-$strip_top
set_io_pin_constraint -pin_names $south_pins -region bottom:$gap_x1-$gap_x2
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks

# ==========================================================================
# Taps and power
# ==========================================================================

tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 0 \
    -halo_width_y 0

source [file dirname [info script]]/pdn.tcl

ffu::require macros supply grid
ffu::save_stage floorplan
