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
set ram_w   [ffu::um [[[lindex $rams 0] getMaster] getWidth]]
set ram_h   [ffu::um [[[lindex $rams 0] getMaster] getHeight]]

set ram_area    [ffu::macro_area fakeram7_2048x39]
set cell_area   [ffu::scan_cell_area]
set region_need [expr {($ram_area + $cell_area) / $::ffu::utilization}]

# The memories stand upright on the south edge of the core, so the core is
# as high as a memory and its north halo.
set ram_pin_halo   1.62
set ram_other_halo 0.54
set margin  2.16
set core_h  [ffu::round_up [expr {$ram_h + $ram_other_halo}] $::ffu::macro_grid]

# The slice row and its channels are not part of the top's region, so the
# core width follows from the region's area at the target utilization.
set slice_gap 2.16
set row_w     [expr {4 * $slice_w + 3 * $::ffu::slice_channel}]
set core_w    [ffu::round_up [expr {($region_need + $row_w * $slice_h) / $core_h}] 0.432]
set strip_h   [expr {$core_h - $slice_h - $slice_gap}]
set ends_w    [expr {$core_w - $row_w}]
set die_w     [expr {$core_w + 2 * $margin}]
set die_h     [expr {$core_h + 2 * $margin}]

puts [format "top sizes: memories %.1f um2, cells with scan %.1f um2, region %.1f um2 needed" \
    $ram_area $cell_area $region_need]
puts [format "top core %.3f x %.3f um, die %.3f x %.3f um, strip %.3f um high, slices %.3f x %.3f um, %.2f um beside the slice row" \
    $core_w $core_h $die_w $die_h $strip_h $slice_w $slice_h $ends_w]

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

# ==========================================================================
# Memories and slice row
# ==========================================================================

# The segment walker reads both memories at one address and the table
# engine writes both. Plan split puts one memory at each end of the core,
# pins toward the strip. Plan west puts both at the west end, pins facing
# across a channel between them, and the slice row against the east edge.
# The LEF has the pins on the west edge, so MY faces them east.
lassign $rams west_ram east_ram
switch -- $::ffu::memory_plan {
    split {
        set row_x1 [ffu::round_down [expr {$core_x1 + $ends_w / 2.0}] 0.432]
        set aside  [expr {$row_x1 - $core_x1 - $ram_w - $ram_other_halo - $ram_pin_halo}]
        ffu::place_macro_at $west_ram $core_x1 $core_y1 MY
        ffu::place_macro_at $east_ram [ffu::round_down [expr {$core_x2 - $ram_w}] 0.048] $core_y1 R0
    }
    west {
        set row_x1 [ffu::round_down [expr {$core_x2 - $row_w}] 0.432]
        set inner_x [ffu::round_down [expr {$row_x1 - $ram_other_halo - $ram_w}] 0.048]
        set aside  [expr {$inner_x - $ram_pin_halo - $ram_pin_halo - $ram_w - $core_x1}]
        ffu::place_macro_at $west_ram $core_x1 $core_y1 MY
        ffu::place_macro_at $east_ram $inner_x $core_y1 R0
    }
    default {
        ffu::fail "unknown memory plan $::ffu::memory_plan"
    }
}
if {$aside < 5.0} {
    ffu::fail [format "%.2f um of rows beside the memories in plan %s" $aside $::ffu::memory_plan]
}
puts [format "memory plan %s: %.2f um of rows beside the memories" $::ffu::memory_plan $aside]

foreach ram $rams side {east west} {
    if {[ffu::pin_side $ram] ne $side} {
        ffu::fail "[$ram getName] has its pins on the [ffu::pin_side $ram] side, not $side"
    }
    if {$side eq "east"} {
        ffu::set_halo $ram $ram_other_halo $ram_other_halo $ram_pin_halo $ram_other_halo
    } else {
        ffu::set_halo $ram $ram_pin_halo $ram_other_halo $ram_other_halo $ram_other_halo
    }
}

# Slice row, north edge
set x $row_x1
foreach slice $slices {
    ffu::place_macro_at $slice $x [expr {$core_y2 - $slice_h}] R0
    set x [expr {$x + $slice_w + $::ffu::slice_channel}]
}
set row_x2 [expr {$x - $::ffu::slice_channel}]

# Rows leave the memory keep-outs, the thin band above each memory, and the
# slice row with its channels and the wiring gap under it.  The slice row
# keeps a halo too, or the rails beside it would touch the slice edge.
set slice_halo 0.54
set cut_boxes [list [list [expr {$row_x1 - $slice_halo}] $strip_top [expr {$row_x2 + $slice_halo}] $core_y2]]
foreach ram $rams {
    set keep [ffu::keepout $ram]
    lappend cut_boxes [list [ffu::um [$keep xMin]] [ffu::um [$keep yMax]] [ffu::um [$keep xMax]] $core_y2]
}
puts "rows cut at macro keep-outs: [ffu::cut_rows_at_keepouts $cut_boxes]"

# ==========================================================================
# Port stages under their slices
# ==========================================================================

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

# Bands atop the strip
foreach stage $::ffu::port_stages slice $slices {
    set box [$slice getBBox]
    ffu::make_region $stage \
        [list [ffu::um [$box xMin]] [expr {$strip_top - $band}] [ffu::um [$box xMax]] $strip_top] \
        [dict get $stages $stage]
}

# ==========================================================================
# Pins
# ==========================================================================

# Streams west and east, the rest south along the strip. An edge behind a
# memory gets its pins on M6 alone, since M1 to M4 are blocked over the
# memory, and over the lower half of the core, where the wires cross it.
set west_pins  [concat [ffu::port_bits meta_*] [ffu::port_bits emb_*]]
set east_pins  [concat [ffu::port_bits fused_*] [ffu::port_bits grad_*]]
set south_pins {}
foreach bit [ffu::port_bits *] {
    if {$bit ni $west_pins && $bit ni $east_pins} {
        lappend south_pins $bit
    }
}

# Strip between the memory keep-outs
set strip_x1 $core_x1
set strip_x2 $core_x2
set core_mid [expr {($core_x1 + $core_x2) / 2.0}]
foreach ram $rams {
    set keep [ffu::keepout $ram]
    if {[ffu::um [[$ram getBBox] xCenter]] < $core_mid} {
        set strip_x1 [expr {max($strip_x1, [ffu::um [$keep xMax]])}]
    } else {
        set strip_x2 [expr {min($strip_x2, [ffu::um [$keep xMin]])}]
    }
}

# Pins behind a memory
set covered_top [expr {$core_y1 + $core_h / 2.0}]
foreach {side pins} [list west $west_pins east $east_pins] {
    set behind_memory [expr {$side eq "west" || $::ffu::memory_plan eq "split"}]
    if {!$behind_memory} {
        set_io_pin_constraint -pin_names $pins -region right:$core_y1-$strip_top
        continue
    }
    set x [expr {$side eq "west" ? 0 : $die_w}]
    set step [expr {($covered_top - $core_y1) / [llength $pins]}]
    set index 0
    foreach pin $pins {
        set y [expr {$core_y1 + ($index + 0.5) * $step}]
        set y [expr {0.016 + [ffu::round_down [expr {$y - 0.016}] 0.064]}]
        place_pin -pin_name $pin -layer M6 -location [list $x $y] -force_to_die_boundary
        incr index
    }
}
set_io_pin_constraint -pin_names $south_pins -region bottom:$strip_x1-$strip_x2
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks
puts [format "strip %.3f to %.3f um, %.3f um high" $strip_x1 $strip_x2 $strip_h]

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
