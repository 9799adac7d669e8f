# ==========================================================================
# write_netlist.tcl : netlist of a saved layout database
# ==========================================================================

read_db $::env(FFU_DATABASE)
write_verilog $::env(FFU_NETLIST)
