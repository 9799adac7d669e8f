# ==========================================================================
# estimates.tcl : wire estimates from the extraction rules
# ==========================================================================

# Once the tree is built, wire estimates follow the extraction rules in
# place of set_layer_rc and the clock setting of clock.tcl. Without them the
# top's clock latency at global route read 54 ps over the extracted value,
# and hold repair padded paths that meet by 70 ps once extracted.
set_extraction_rules_file $::ffu::platform/rcx_patterns.rules
