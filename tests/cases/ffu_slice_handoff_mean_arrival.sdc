# ==========================================================================
# ffu_slice_handoff_mean_arrival.sdc : slice budgets resolved while read
# ==========================================================================
# Times in ps, loads in fF

current_design ffu_slice
set_units -time ps -capacitance fF

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------
create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
set_propagated_clock [get_clocks core_clk]

# --------------------------------------------------------------------------
# Mode, derates, drivers and loads
# --------------------------------------------------------------------------
set_case_analysis 0 [get_ports scan_en]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# The register nearest the mean arrival is picked on the wires present
# while the file is read, so the budgets move with the read order.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set_input_delay  {*}$outside -max 764 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0   [all_inputs -no_clocks]
set_output_delay {*}$outside -max 764 [all_outputs]
set_output_delay {*}$outside -min 0   [all_outputs]
