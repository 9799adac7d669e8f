# ==========================================================================
# trial.tcl : routed trials of the top floorplan
# ==========================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/trials.tcl

ffu::open_stage place
ffu::prepare_timing

ffu::trial_power_grid
ffu::trial_pin_access

# Overflow across the middle of the strip, between the two memories
set block [ord::get_db_block]
set rams  [ffu::macros fakeram7_2048x39]
set core  [$block getCoreArea]
set strip_top 0
foreach row [$block getRows] {
    set strip_top [expr {max($strip_top, [[$row getBBox] yMax])}]
}
set middle [list \
    [ffu::um [[[lindex $rams 0] getBBox] xMax]] [ffu::um [$core yMin]] \
    [ffu::um [[[lindex $rams 1] getBBox] xMin]] [ffu::um $strip_top]]
ffu::trial_global_route global_route $middle

# The memories on their side, routed alone
ffu::trial_route_macro_nets memory_route $rams
