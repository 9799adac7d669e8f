# ==========================================================================
# views.tcl : abstract of the routed top
# ==========================================================================

source [file dirname [info script]]/setup.tcl

set views $::ffu::build/views
file mkdir $views

ffu::load_stage final
write_abstract_lef -bloat_occupied_layers $views/ffu_top.lef
