# ==========================================================================
# ffu_top_fast.func.sdc : top-level constraints of the 900 MHz grade, functional mode
# ==========================================================================
# Times in ps, loads in fF

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
create_clock -name core_clk -period 1111 [get_ports clk]

# axil_clk is defined on the bypass mux after the divider flop, because a
# generated clock on the flop output stops the clock tree builder.
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 \
    [get_pins u_clock_divider.u_bypass_mux/Y]

set_clock_uncertainty -setup 35 [get_clocks {core_clk axil_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk axil_clk}]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Scan shift off
set_case_analysis 0 [get_ports scan_en]

# Divider bypass off
set_case_analysis 0 [get_ports test_mode]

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
# Port budgets, core_clk
# --------------------------------------------------------------------------
# Budgets are the time outside the block, counted from the mean clock
# arrival at the registers. They are the required figures in ps, as at
# 850 MHz, since the wires to the neighbours do not shorten with the clock.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# West: metadata and embedding beats
set west_in  [get_ports {meta_valid meta_data[*] emb_valid emb_data[*]}]
set west_out [get_ports {meta_ready emb_ready}]
set_input_delay  {*}$core_outside -max 530 $west_in
set_input_delay  {*}$core_outside -min 0   $west_in
set_output_delay {*}$core_outside -max 530 $west_out
set_output_delay {*}$core_outside -min 0   $west_out

# East: gradient beats
set grad_in  [get_ports {grad_valid grad_data[*]}]
set grad_out [get_ports grad_ready]
set_input_delay  {*}$core_outside -max 590 $grad_in
set_input_delay  {*}$core_outside -min 0   $grad_in
set_output_delay {*}$core_outside -max 590 $grad_out
set_output_delay {*}$core_outside -min 0   $grad_out

# East: fused beats
set fused_in  [get_ports fused_ready]
set fused_out [get_ports {fused_valid fused_data[*]}]
set_input_delay  {*}$core_outside -max 765 $fused_in
set_input_delay  {*}$core_outside -min 0   $fused_in
set_output_delay {*}$core_outside -max 765 $fused_out
set_output_delay {*}$core_outside -min 0   $fused_out

# South: table port
set table_in  [get_ports {tbl_in_valid tbl_in_data[*] tbl_out_ready}]
set table_out [get_ports {tbl_in_ready tbl_out_valid tbl_out_data[*]}]
set_input_delay  {*}$core_outside -max 530 $table_in
set_input_delay  {*}$core_outside -min 0   $table_in
set_output_delay {*}$core_outside -max 530 $table_out
set_output_delay {*}$core_outside -min 0   $table_out

# South: axil_phase, a core_clk register at the AXI budget
set_output_delay {*}$core_outside -max 940 [get_ports axil_phase]
set_output_delay {*}$core_outside -min 0   [get_ports axil_phase]

# South: test ports
set test_in  [get_ports {scan_en test_mode scan_in[*]}]
set test_out [get_ports {scan_out[*]}]
set_input_delay  {*}$core_outside -max 765 $test_in
set_input_delay  {*}$core_outside -min 0   $test_in
set_output_delay {*}$core_outside -max 765 $test_out
set_output_delay {*}$core_outside -min 0   $test_out

# --------------------------------------------------------------------------
# Port budgets, axil_clk
# --------------------------------------------------------------------------
set axil_outside [at_mean_arrival axil_clk]

set axil_in  [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
                         axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axil_out [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*]
                         axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_input_delay  {*}$axil_outside -max 940 $axil_in
set_input_delay  {*}$axil_outside -min 0   $axil_in
set_output_delay {*}$axil_outside -max 940 $axil_out
set_output_delay {*}$axil_outside -min 0   $axil_out

# --------------------------------------------------------------------------
# Asynchronous resets
# --------------------------------------------------------------------------
# rst_n and axil_aresetn enter two-stage synchronizers. Only the wire to
# their first stages is bounded, to the 346 ps that a 765 ps budget leaves
# inside.
set_max_delay -ignore_clock_latency 346 -from [get_ports {rst_n axil_aresetn}]

# The arrival time of an asynchronous reset is not known, so hold is not checked.
set_false_path -hold -from [get_ports {rst_n axil_aresetn}]

# --------------------------------------------------------------------------
# Fanout
# --------------------------------------------------------------------------
# Limit derived in the design specification, section 7.2
set_max_fanout 32 [current_design]
