# ==========================================================================
# clock.tcl : clock wire and slew estimates before the tree
# ==========================================================================

# Clock wires will run on M5, whose resistance is well under the
# platform's generic clock figure.
set_wire_rc -clock -layer M5

# Ideal clocks carry no slew, so until the tree is built its leaves are
# given the transition of a BUFx12 leaf stage.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_transition 25 [all_clocks]
}
