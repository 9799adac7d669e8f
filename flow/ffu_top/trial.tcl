# ==========================================================================
# trial.tcl : routed trials of the top floorplan
# ==========================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/trials.tcl

ffu::open_stage place
ffu::prepare_timing

ffu::trial_power_grid
ffu::trial_pin_access

# Strip and its middle half
set block  [ord::get_db_block]
set rams   [ffu::macros fakeram7_2048x39]
set core   [$block getCoreArea]
set x1     [ffu::um [$core xMin]]
set x2     [ffu::um [$core xMax]]
set middle [expr {($x1 + $x2) / 2.0}]
foreach ram $rams {
    set keep [ffu::keepout $ram]
    if {[ffu::um [[$ram getBBox] xCenter]] < $middle} {
        set x1 [expr {max($x1, [ffu::um [$keep xMax]])}]
    } else {
        set x2 [expr {min($x2, [ffu::um [$keep xMin]])}]
    }
}
set strip_top [ffu::um [$core yMax]]
foreach slice [ffu::macros ffu_slice] {
    set strip_top [expr {min($strip_top, [ffu::um [[$slice getBBox] yMin]])}]
}
set y1 [ffu::um [$core yMin]]
set quarter [expr {($x2 - $x1) / 4.0}]
ffu::trial_global_route global_route [list \
    strip  [list $x1 $y1 $x2 $strip_top] \
    middle [list [expr {$x1 + $quarter}] $y1 [expr {$x2 - $quarter}] $strip_top]]

# Memory nets, global routes
estimate_parasitics -global_routing
ffu::report_timing_summary global_route
ffu::report_macro_nets global_route $rams 1

# Memory nets routed alone
ffu::trial_route_macro_nets memory_route $rams
