# ==========================================================================
# ffu_slice_handoff_unmatched.sdc : resolved slice constraints, two stale names
# ==========================================================================

current_design ffu_slice
set_units -time ps -capacitance fF
create_clock -name core_clk -period 1176.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {core_clk}]
set_input_delay 764.0000 -clock [get_clocks {core_clk}] -max [get_ports {beat_valid}]

# A port of an earlier netlist, and a register renamed since
set_input_delay 764.0000 -clock [get_clocks {core_clk}] -max [get_ports {beat_count}]
set_output_delay 764.0000 -clock [get_clocks {core_clk}] -max -reference_pin [get_pins {u_gains.bank[3].gain[40]$_SDFF_PP0_/CLK}] [get_ports {out_valid}]
