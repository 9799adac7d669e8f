# ==========================================================================
# ffu_slice_clock_only.sdc : the slice clock with no port delays
# ==========================================================================

create_clock -name core_clk -period 1176 [get_ports clk]
