# ==========================================================================
# floorplan.tcl : slot, halos, taps and power of the fast slice
# ==========================================================================

source [file dirname [info script]]/setup.tcl

ffu::open_netlist
ffu::read_constraints $::ffu::sdc

# Die, rows, pins and macros of release 1.x, rows already cut at the
# macro keep-outs
ffu::read_slot_floorplan $::ffu::slot_floorplan

# Halos of release 1.x, wider on pin sides
foreach inst [ffu::macros] {
    if {[$inst getHalo] eq "NULL"} {
        ffu::set_halo $inst 1.62 0.54 1.62 0.54
    }
}

tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 0 \
    -halo_width_y 0

source [file dirname [info script]]/../ffu_slice/pdn.tcl

ffu::require macros supply grid
ffu::save_stage floorplan
