# ==========================================================================
# ffu_slice_fast.func.sdc : slice constraints of the 900 MHz grade, functional mode
# ==========================================================================
# Times in ps, loads in fF

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------
create_clock -name core_clk -period 1111 [get_ports clk]

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Scan shift off
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The table and accumulator macros have a typical view only, so their arcs take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# Every slice port leaves 722 ps (65% of the period) outside the slice,
# counted from the mean clock arrival at the slice registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set_input_delay  {*}$outside -max 722 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0   [all_inputs -no_clocks]
set_output_delay {*}$outside -max 722 [all_outputs]
set_output_delay {*}$outside -min 0   [all_outputs]

# --------------------------------------------------------------------------
# Fanout
# --------------------------------------------------------------------------
# Limit derived in the design specification, section 7.2
set_max_fanout 32 [current_design]
