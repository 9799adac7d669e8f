# ==========================================================================
# ffu_slice_unmatched.sdc : a constraint on a port the slice lacks
# ==========================================================================

set_input_delay -clock core_clk 100 [get_ports beat_count]
