# ==========================================================================
# ffu_top_fast.shift.sdc : top-level constraints of the 900 MHz grade, scan shift mode
# ==========================================================================
# Times in ps, loads in fF

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------
# test_mode bypasses the divider, so scan_clk alone clocks every register.
create_clock -name scan_clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Scan shift on
set_case_analysis 1 [get_ports scan_en]

# The divider bypass puts the AXI registers on scan_clk in test mode.
set_case_analysis 1 [get_ports test_mode]

# Core reset inactive in shift
set_case_analysis 1 [get_ports rst_n]

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The segment-table macros have a typical view only, so their arcs take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# 5 ns outside every port
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set_input_delay  {*}$outside -max 5000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]

# --------------------------------------------------------------------------
# Fanout
# --------------------------------------------------------------------------
# Limit derived in the design specification, section 7.2
set_max_fanout 32 [current_design]
