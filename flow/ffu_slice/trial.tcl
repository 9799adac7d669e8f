# ==========================================================================
# trial.tcl : routed trials of the slice floorplan
# ==========================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/trials.tcl

ffu::open_stage place
ffu::prepare_timing

ffu::trial_power_grid
ffu::trial_pin_access

# Global route over the core
set core [[ord::get_db_block] getCoreArea]
ffu::trial_global_route global_route [list core [list \
    [ffu::um [$core xMin]] [ffu::um [$core yMin]] [ffu::um [$core xMax]] [ffu::um [$core yMax]]]]

# Macro nets routed alone
ffu::trial_route_macro_nets macro_route [ffu::macros]
