# ==========================================================================
# clock.tcl : clock estimates of the slice before its tree is built
# ==========================================================================

# Clock wires will run on M5, whose resistance is well under the
# platform's generic clock figure.
set_wire_rc -clock -layer M5

# Ideal clocks carry no slew, so the leaves of the future tree are given
# the transition of a BUFx12 leaf stage.
set_clock_transition 25 [all_clocks]
