# ==========================================================================
# ffu_slice_fast.shift.sdc : slice constraints of the 900 MHz grade, scan shift mode
# ==========================================================================
# Times in ps, loads in fF

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------
create_clock -name scan_clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Scan shift on
set_case_analysis 1 [get_ports scan_en]

# Slice reset inactive in shift
set_case_analysis 0 [get_ports rst]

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
# Functional share, 65% outside
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set_input_delay  {*}$outside -max 6500 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 6500 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]

# --------------------------------------------------------------------------
# Fanout
# --------------------------------------------------------------------------
# Limit derived in the design specification, section 7.2
set_max_fanout 32 [current_design]
