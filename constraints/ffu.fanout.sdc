# ==========================================================================
# ffu.fanout.sdc : fanout limit of both levels, every mode
# ==========================================================================

# Derived in the design specification, section 7.2
set_max_fanout 32 [current_design]
