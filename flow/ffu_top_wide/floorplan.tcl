# ==========================================================================
# floorplan.tcl : outline, slices, banks and pins of the wide top
# ==========================================================================

source [file dirname [info script]]/setup.tcl

ffu::open_netlist
ffu::read_constraints $::ffu::sdc

# ==========================================================================
# Sizes
# ==========================================================================

set banks  [ffu::macros fakeram_256x64]
set slices [ffu::macros ffu_slice]
if {[llength $banks] != 16 || [llength $slices] != 4} {
    ffu::fail "expected 16 fakeram_256x64 and 4 ffu_slice, found [llength $banks] and [llength $slices]"
}
set slice_w [ffu::um [[[lindex $slices 0] getMaster] getWidth]]
set slice_h [ffu::um [[[lindex $slices 0] getMaster] getHeight]]
set bank_w  [ffu::um [[[lindex $banks 0] getMaster] getWidth]]
set bank_h  [ffu::um [[[lindex $banks 0] getMaster] getHeight]]

set bank_area   [ffu::macro_area fakeram_256x64]
set cell_area   [ffu::scan_cell_area]
set region_need [expr {($bank_area + $cell_area) / $::ffu::utilization}]

# A bank stands at the foot of the strip, with a halo above and below, and
# a band of rows above the banks carries wires west and east on M2 and M4,
# which the banks block. The slice row and its channels are not part of
# the top's region, so the core width follows from the region's area at
# the target utilization, or from the least aspect that the outline keeps
# where that is wider.
set pin_halo   1.62
set other_halo 0.54
set slice_gap  2.16
set margin     $::ffu::margin
set strip_h    [ffu::round_up [expr {$bank_h + 2 * $other_halo + $::ffu::routing_band}] $::ffu::macro_grid]
set core_h     [expr {$slice_h + $slice_gap + $strip_h}]
set row_w      [expr {4 * $slice_w + 3 * $::ffu::slice_channel}]
set area_w     [expr {($region_need + $row_w * $slice_h) / $core_h}]
set aspect_w   [expr {$::ffu::least_aspect * ($core_h + 2 * $::ffu::margin) - 2 * $::ffu::margin}]
set core_w     [ffu::round_up [expr {max($area_w, $aspect_w)}] 0.432]
set ends_w     [expr {($core_w - $row_w) / 2.0}]
set die_w      [expr {$core_w + 2 * $margin}]
set die_h      [expr {$core_h + 2 * $margin}]
set aspect     [expr {$die_w / $die_h}]

puts [format "top sizes: banks %.1f um2, cells with scan %.1f um2, region %.1f um2 needed" \
    $bank_area $cell_area $region_need]
puts [format "top core %.3f x %.3f um, die %.3f x %.3f um (%.2f:1), strip %.3f um high, slices %.3f x %.3f um, ends %.2f um" \
    $core_w $core_h $die_w $die_h $aspect $strip_h $slice_w $slice_h $ends_w]
if {$aspect < $::ffu::min_aspect || $aspect > $::ffu::max_aspect} {
    ffu::fail [format "die aspect %.2f outside %.2f to %.2f" $aspect $::ffu::min_aspect $::ffu::max_aspect]
}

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
# Slice row
# ==========================================================================

set row_x1 [ffu::round_down [expr {$core_x1 + $ends_w}] 0.432]
set x $row_x1
set spans {}
foreach slice $slices {
    ffu::place_macro_at $slice $x [expr {$core_y2 - $slice_h}] R0
    lappend spans [list $x [expr {$x + $slice_w}]]
    set x [expr {$x + $slice_w + $::ffu::slice_channel}]
}
set row_x2 [expr {$x - $::ffu::slice_channel}]

# ==========================================================================
# Banks
# ==========================================================================

# Bank k of table a (start and length) and bank k of table b (timestamp)
# are read at one address. Bank names carry the table and the bank index.
set by_name [dict create]
foreach bank $banks {
    if {![regexp {u_seg_ram_([ab])\.bank\\?\[([0-7])\\?\]} [$bank getName] -> table index]} {
        ffu::fail "bank [$bank getName] has no table and index in its name"
    }
    dict set by_name $table$index $bank
}
if {[dict size $by_name] != 16} {
    ffu::fail "banks not found by table and index: [dict keys $by_name]"
}

# A bank with its pins west is R0, with its pins east MY
proc place_bank {name x y pins} {
    set orient [expr {$pins eq "east" ? "MY" : "R0"}]
    ffu::place_macro_at [dict get $::by_name $name] $x $y $orient
}

# Under each slice, banks a and b of one index face a shared pin channel.
# Each pair stands on the outer side of its slice, and the outer slices
# take a third bank beside their pair, so that the middle of the strip,
# between the inner slices' pairs, stays free for the walker, the index
# generator and the register file.
set pair_w [expr {2 * $bank_w + $::ffu::bank_channel}]
set gap    [expr {2 * $other_halo}]
lassign [lindex $spans 0] s0_x1 s0_x2
lassign [lindex $spans 1] s1_x1 s1_x2
lassign [lindex $spans 2] s2_x1 s2_x2
lassign [lindex $spans 3] s3_x1 s3_x2

set x [ffu::round_up $s0_x1 0.048]
place_bank a0 $x $core_y1 east
place_bank b0 [expr {$x + $bank_w + $::ffu::bank_channel}] $core_y1 west
place_bank a4 [ffu::round_up [expr {$x + $pair_w + $gap}] 0.048] $core_y1 east

set x [ffu::round_up $s1_x1 0.048]
place_bank a1 $x $core_y1 east
place_bank b1 [expr {$x + $bank_w + $::ffu::bank_channel}] $core_y1 west

set x [ffu::round_down [expr {$s2_x2 - $pair_w}] 0.048]
place_bank a2 $x $core_y1 east
place_bank b2 [expr {$x + $bank_w + $::ffu::bank_channel}] $core_y1 west

set x [ffu::round_down [expr {$s3_x2 - $pair_w}] 0.048]
place_bank a3 $x $core_y1 east
place_bank b3 [expr {$x + $bank_w + $::ffu::bank_channel}] $core_y1 west
place_bank b4 [ffu::round_down [expr {$x - $gap - $bank_w}] 0.048] $core_y1 west

# The rest stand three high at the die's ends, pins toward the slice row
set step [expr {$bank_h + $::ffu::bank_gap}]
foreach index {5 6 7} level {0 1 2} {
    set y [expr {$core_y1 + $level * $step}]
    place_bank a$index $core_x1 $y east
    place_bank b$index [ffu::round_down [expr {$core_x2 - $bank_w}] 0.048] $y west
}
if {$core_y1 + 3 * $step - $::ffu::bank_gap > $core_y2} {
    ffu::fail "the end columns of banks do not fit the core's height"
}

# Halos, wider on the pin side
foreach bank $banks {
    set halo [dict create west $other_halo south $other_halo east $other_halo north $other_halo]
    dict set halo [ffu::pin_side $bank] $pin_halo
    ffu::set_halo $bank {*}[dict values $halo]
}

# Rows leave the bank keep-outs and the slice row with its channels and
# the wiring gap under it. The slice row keeps a halo too, or the rails
# beside it would touch the slice edge.
set slice_halo 0.54
set cut_boxes [list [list [expr {$row_x1 - $slice_halo}] $strip_top [expr {$row_x2 + $slice_halo}] $core_y2]]

# The band over the inner slices' pairs carries the wires between the
# strip's halves and the middle, so it has no rows there.
foreach name {a1 b1 a2 b2} {
    set keep [ffu::keepout [dict get $by_name $name]]
    lappend cut_boxes [list [ffu::um [$keep xMin]] [ffu::um [$keep yMax]] [ffu::um [$keep xMax]] $strip_top]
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

# Free part of a slice's span in the strip, beside its banks
proc free_span {x1 x2} {
    set free [list [list $x1 $x2]]
    foreach bank [ffu::macros fakeram_256x64] {
        set keep [ffu::keepout $bank]
        set k1 [ffu::um [$keep xMin]]
        set k2 [ffu::um [$keep xMax]]
        set kept {}
        foreach piece $free {
            lassign $piece p1 p2
            if {$k2 <= $p1 || $k1 >= $p2} {
                lappend kept $piece
                continue
            }
            if {$k1 > $p1} {
                lappend kept [list $p1 $k1]
            }
            if {$k2 < $p2} {
                lappend kept [list $k2 $p2]
            }
        }
        set free $kept
    }
    return [lindex [lsort -real -decreasing -index 0 [lmap piece $free {list [expr {[lindex $piece 1] - [lindex $piece 0]}] {*}$piece}]] 0]
}

# A band atop the strip, in the free part of each span, kept clear of the
# banks by a gap. Wires along the routing band over a pair come out at its
# end, and with the band flush against the pair global routing overflowed
# there.
set band_gap 4.32
foreach stage $::ffu::port_stages span $spans {
    set area 0.0
    foreach inst [dict get $stages $stage] {
        set area [expr {$area + [ffu::master_area [ffu::scan_master $inst]]}]
    }
    lassign [free_span {*}$span] width x1 x2
    foreach bank [ffu::macros fakeram_256x64] {
        set keep [ffu::keepout $bank]
        if {abs([ffu::um [$keep xMax]] - $x1) < 0.01} {
            set x1 [expr {$x1 + $band_gap}]
        }
        if {abs([ffu::um [$keep xMin]] - $x2) < 0.01} {
            set x2 [expr {$x2 - $band_gap}]
        }
    }
    set width [expr {$x2 - $x1}]
    set band [ffu::round_up [expr {max(2.16, $area / $::ffu::region_density / $width)}] $::ffu::macro_grid]
    ffu::make_region $stage [list $x1 [expr {$strip_top - $band}] $x2 $strip_top] [dict get $stages $stage]
}

# Reset synchronizers
# Both stages of each synchronizer stay side by side at the middle of the
# south edge, where the resets enter. Spread along the strip, global
# placement buffered the wire between them.
set reset_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $units $name] && [dict get $units $name] eq "u_reset_ctrl"} {
        lappend reset_cells $inst
    }
}
set middle [ffu::round_down [expr {($core_x1 + $core_x2) / 2.0}] 0.432]
ffu::make_region u_reset_ctrl [list [expr {$middle - 5.4}] $core_y1 [expr {$middle + 5.4}] [expr {$core_y1 + 4.32}]] $reset_cells

# Pin registers of the stream inputs
# Each beat queue takes a beat into a register near its pins. That
# register, the beat count and the ready are held in the outer slice's
# free span, below its port stage band and clear of the bank beside it,
# one bank block from the pins. Left free they went with the FIFO, 280 um
# from the gradient pins, and missed setup by 112.7 ps after routing; in
# the end channels, which the outer slices' banks close off, and flush
# against the bank, global routing overflowed.
foreach {queue slice bank} {u_input_stage.u_emb_queue 0 a4 u_grad_input.u_grad_queue 3 b4} {
    lassign [lindex $spans $slice] span_x1 span_x2
    set keep [ffu::keepout [dict get $by_name $bank]]
    if {$slice == 0} {
        set box [list [expr {[ffu::um [$keep xMax]] + $band_gap}] $core_y1 $span_x2 [expr {$strip_top - 10.8}]]
    } else {
        set box [list $span_x1 $core_y1 [expr {[ffu::um [$keep xMin]] - $band_gap}] [expr {$strip_top - 10.8}]]
    }
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^[string map {. \\.} $queue]\\.(pending|ready_q|left)" [$inst getName]]} {
            lappend members $inst
        }
    }
    if {[llength $members] != 156} {
        ffu::fail "expected 156 pin registers of $queue, found [llength $members]"
    }
    ffu::make_region [lindex [split $queue .] 0]_pins $box $members
}

# Bounds, index generator and register interface
# The 63 time-bucket bounds (2,016 flops of the register file) feed the
# index generator's comparators every cycle, and the register interface
# reads them. Left free, the register file spread along the whole strip,
# and its bounds crossed the bank pairs of the inner slices. All three are
# held to the middle island, below the port stage bands and clear of the
# reset cells.
if {$::ffu::middle_plan eq "fenced"} {
    set island_x1 [ffu::um [[ffu::keepout [dict get $by_name b1]] xMax]]
    set island_x2 [ffu::um [[ffu::keepout [dict get $by_name a2]] xMin]]
    set island_y2 [expr {$strip_top - 4.32}]
    set middle_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $units $name] && [dict get $units $name] in {u_regfile u_index_gen u_axil_slave}} {
            lappend middle_cells $inst
        }
    }
    ffu::make_region u_middle [list $island_x1 $core_y1 [expr {$middle - 5.4}] $island_y2] $middle_cells
    set region [[ord::get_db_block] findRegion u_middle]
    odb::dbBox_create $region [ffu::dbu [expr {$middle + 5.4}]] [ffu::dbu $core_y1] [ffu::dbu $island_x2] [ffu::dbu $island_y2]
    odb::dbBox_create $region [ffu::dbu [expr {$middle - 5.4}]] [ffu::dbu [expr {$core_y1 + 4.32}]] \
        [ffu::dbu [expr {$middle + 5.4}]] [ffu::dbu $island_y2]
}

# ==========================================================================
# Pins
# ==========================================================================

# Streams west and east on M6, which passes over the end columns of banks,
# spread over the two lower banks, next to the strip. The rest go south,
# in the middle of the strip between the inner slices' pairs, which also
# takes the clock.
set west_pins  [concat [ffu::port_bits meta_*] [ffu::port_bits emb_*]]
set east_pins  [concat [ffu::port_bits fused_*] [ffu::port_bits grad_*]]
set south_pins {}
foreach bit [ffu::port_bits *] {
    if {$bit ni $west_pins && $bit ni $east_pins} {
        lappend south_pins $bit
    }
}

set side_top [expr {$core_y1 + 2 * $step}]
foreach {side pins} [list west $west_pins east $east_pins] {
    set x [expr {$side eq "west" ? 0 : $die_w}]
    set pitch [expr {($side_top - $core_y1) / [llength $pins]}]
    set index 0
    foreach pin $pins {
        set y [expr {$core_y1 + ($index + 0.5) * $pitch}]
        set y [expr {0.016 + [ffu::round_down [expr {$y - 0.016}] 0.064]}]
        place_pin -pin_name $pin -layer M6 -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

set south_x1 [ffu::um [[ffu::keepout [dict get $by_name b1]] xMax]]
set south_x2 [ffu::um [[ffu::keepout [dict get $by_name a2]] xMin]]

# The scan ports of the outer slices enter below the free span of their
# slice, between its banks and the inner slice's pair, where the south
# edge is not under a bank. From the middle, the port budget left no time
# for the 180 um to slice 0 (record R23, step 8: -13.4 ps at sign-off).
# Each inner slice's scan ports take the half of the middle on its side.
set scan_spans [dict create \
    0 [list [ffu::um [[ffu::keepout [dict get $by_name a4]] xMax]] [ffu::um [[ffu::keepout [dict get $by_name a1]] xMin]]] \
    1 [list $south_x1 [expr {($south_x1 + $south_x2) / 2.0}]] \
    2 [list [expr {($south_x1 + $south_x2) / 2.0}] $south_x2] \
    3 [list [ffu::um [[ffu::keepout [dict get $by_name b2]] xMax]] [ffu::um [[ffu::keepout [dict get $by_name b4]] xMin]]]]
foreach slice {0 1 2 3} {
    set first [expr {12 + 8 * $slice}]
    set pins {}
    foreach direction {in out} {
        for {set bit $first} {$bit < $first + 8} {incr bit} {
            lappend pins scan_${direction}\[$bit\]
        }
    }
    foreach pin $pins {
        if {$pin ni $south_pins} {
            ffu::fail "scan port $pin of slice $slice is not a south port"
        }
    }
    set south_pins [lmap bit $south_pins {if {$bit in $pins} continue; set bit}]
    lassign [dict get $scan_spans $slice] x1 x2
    set_io_pin_constraint -pin_names $pins -region bottom:[expr {$x1 + 1.0}]-[expr {$x2 - 1.0}]
    puts [format "scan ports of slice %d: %.3f to %.3f um" $slice $x1 $x2]
}
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_x1-$south_x2
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks
puts [format "south pins %.3f to %.3f um, side pins up to %.3f um, strip %.3f um high" $south_x1 $south_x2 $side_top $strip_h]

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
