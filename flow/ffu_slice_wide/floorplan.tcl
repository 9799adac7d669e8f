# ==========================================================================
# floorplan.tcl : outline, macros and pins of the wide slice
# ==========================================================================

source [file dirname [info script]]/setup.tcl

ffu::open_netlist
ffu::read_constraints $::ffu::sdc

# ==========================================================================
# Sizes
# ==========================================================================

set rams     [ffu::macros fakeram7_256x32]
set regfiles [ffu::macros fakeregfile_128x64]
if {[llength $rams] != 3 || [llength $regfiles] != 6} {
    ffu::fail "expected 3 fakeram7_256x32 and 6 fakeregfile_128x64, found [llength $rams] and [llength $regfiles]"
}
set ram_w [ffu::um [[[lindex $rams 0] getMaster] getWidth]]
set ram_h [ffu::um [[[lindex $rams 0] getMaster] getHeight]]
set rf_w  [ffu::um [[[lindex $regfiles 0] getMaster] getWidth]]
set rf_h  [ffu::um [[[lindex $regfiles 0] getMaster] getHeight]]

set macro_area [ffu::macro_area]
set cell_area  [ffu::scan_cell_area]
set core_need  [expr {($macro_area + $cell_area) / $::ffu::utilization}]

# The register files stand three high in a column against each side edge,
# and set the core's height. Stacked macros are kept 12 M4 pitches apart,
# so that every macro pin stays on an M4 track.
set stack_gap $::ffu::stack_gap
set edge_h    [expr {3 * $rf_h + 2 * $stack_gap}]
set core_h    [ffu::round_up $edge_h $::ffu::macro_grid]
set core_w    [ffu::round_up [expr {$core_need / $core_h}] 0.432]
set margin    $::ffu::margin
set die_w     [expr {$core_w + 2 * $margin}]
set die_h     [expr {$core_h + 2 * $margin}]

# Two RAMs back to back in the middle, the third under the west one. A
# third RAM in the same row would face the back of another, with no
# channel for its pins.
set other_halo 0.54
set middle_w   [expr {2 * $ram_w + 2 * $other_halo}]
set channel_w  [expr {($core_w - $middle_w - 2 * $rf_w) / 2.0}]
if {$channel_w < $::ffu::min_channel} {
    ffu::fail [format "pin channels of %.2f um are too narrow" $channel_w]
}

puts [format "slice sizes: macros %.1f um2, cells with scan %.1f um2, core %.1f um2 needed" \
    $macro_area $cell_area $core_need]
puts [format "slice core %.3f x %.3f um, die %.3f x %.3f um, channels %.2f um" \
    $core_w $core_h $die_w $die_h $channel_w]

# ==========================================================================
# Outline, rows and tracks
# ==========================================================================

initialize_floorplan \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]] \
    -site $::ffu::site
source $::ffu::platform/openRoad/make_tracks.tcl

# ==========================================================================
# Macros
# ==========================================================================

# Macros grouped by table
set by_table [dict create]
foreach inst [concat $rams $regfiles] {
    dict lappend by_table [ffu::table_of $inst] $inst
}
set tables {}
foreach table {pos time action} {
    if {[dict exists $by_table $table]} {
        lappend tables [lsort -command ffu::compare_masters [dict get $by_table $table]]
    }
}
if {[llength $tables] != 3 || [lsort -unique [lmap table $tables {llength $table}]] != 3} {
    ffu::fail "macros not found by table: [dict keys $by_table]"
}
lassign $tables pos time action

set core_x1 $margin
set core_x2 [expr {$margin + $core_w}]
set core_y2 [expr {$margin + $core_h}]

# West column, pins east
set y $core_y2
foreach inst [list [lindex $pos 1] [lindex $pos 2] [lindex $time 1]] {
    set y [expr {$y - $rf_h}]
    ffu::place_macro_at $inst $core_x1 $y MY
    set y [expr {$y - $stack_gap}]
}

# East column, pins west
set y $core_y2
foreach inst [list [lindex $action 1] [lindex $action 2] [lindex $time 2]] {
    set y [expr {$y - $rf_h}]
    ffu::place_macro_at $inst [expr {$core_x2 - $rf_w}] $y R0
    set y [expr {$y - $stack_gap}]
}

# Middle, against the north edge: the position RAM faces the west channel
# and the action RAM the east one, each beside its table's register files.
# The time RAM stands under the position RAM, facing west.
set middle_x [ffu::round_down [expr {$core_x1 + ($core_w - $middle_w) / 2.0 + $other_halo}] 0.432]
set east_x   [ffu::round_up [expr {$middle_x + $ram_w + 2 * $other_halo}] 0.432]
set north_y  [expr {$core_y2 - $ram_h}]
ffu::place_macro_at [lindex $pos 0] $middle_x $north_y R0
ffu::place_macro_at [lindex $action 0] $east_x $north_y MY
ffu::place_macro_at [lindex $time 0] $middle_x [expr {$north_y - $stack_gap - $ram_h}] R0

# Halos, wider on the pin side
set pin_halo 1.62
foreach inst [ffu::macros] {
    set halo [dict create west $other_halo south $other_halo east $other_halo north $other_halo]
    dict set halo [ffu::pin_side $inst] $pin_halo
    ffu::set_halo $inst {*}[dict values $halo]
}

# ==========================================================================
# Pins
# ==========================================================================

# South edge pin span
set pin_x1 [expr {$core_x1 + $rf_w + $pin_halo}]
set pin_x2 [expr {$core_x2 - $rf_w - $pin_halo}]

# Scan pins are placed in pairs at even steps, so that chain k serves the
# k-th strip from the west and returns to its own pins.
set chains [ffu::own_scan_chains]
set scan_step [expr {($pin_x2 - $pin_x1) / $chains}]
for {set k 0} {$k < $chains} {incr k} {
    set x [ffu::round_down [expr {$pin_x1 + ($k + 0.5) * $scan_step}] 0.048]
    place_pin -pin_name "scan_in\[$k\]" -layer $::ffu::pin_layer \
        -location [list $x 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$k\]" -layer $::ffu::pin_layer \
        -location [list [expr {$x + 0.48}] 0] -force_to_die_boundary
}

# Other pins
set other_pins [lsearch -all -inline -not -regexp [ffu::port_bits *] {^scan_(in|out)\[}]
set_io_pin_constraint -pin_names $other_pins -region bottom:$pin_x1-$pin_x2
place_pins -hor_layers M4 -ver_layers $::ffu::pin_layer -min_distance 2 -min_distance_in_tracks

# ==========================================================================
# Taps and power
# ==========================================================================

puts "rows cut at macro keep-outs: [ffu::cut_rows_at_keepouts]"
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 0 \
    -halo_width_y 0

source [file dirname [info script]]/../ffu_slice/pdn.tcl

ffu::require macros supply grid
ffu::save_stage floorplan
