# ==========================================================================
# pdn.tcl : power grid of the wide top, rails to M9
# ==========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M8 and M9 carry the current of all four slices from the bumps, and a
# 21.6 um strap pitch there gave 8.5% of drop. The straps are now 2 um
# wide, the kit's limit, at the narrowest pitch that the spacing of wide
# wires allows.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.30
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.48 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.48 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the cut spacing of the rule deck, so
# the cuts from M6 to M7 and from M8 to M9 are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Bank straps
# A bank draws up to 4 mW through its M4 supply bars, and the core pitch
# leaves three M5 pairs over its 16.7 um width, so each bank gets M5
# straps of its own at a third of that pitch.
define_pdn_grid -name banks -macro -cells fakeram_256x64 -voltage_domains CORE \
    -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.9
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# Each slice draws 58 mW through its M6 supply pins, so it gets M7 straps
# of its own at four times the density of the core's.
# The IR analysis of sign-off draws a slice's current at the middle of each
# of its M6 straps, which run the slice's width, so that current ran up to
# 1.6 um along a 0.288 um strap to the nearest M7 strap: half the drop
# under M9 in record R23. The straps are placed so that a VSS and a VDD
# strap flank the middle of the slice, each 0.336 um from it. Offsets
# count to a VSS strap's center, which the VDD strap follows by its width
# and spacing.
set slice_m7_width   0.544
set slice_m7_spacing 0.128
set slice_m7_pitch   1.35
set slice_m7_offset  [expr {fmod($slice_w / 2.0 - ($slice_m7_width + $slice_m7_spacing) / 2.0, $slice_m7_pitch) + $slice_m7_pitch}]
define_pdn_grid -name slices -macro -cells ffu_slice -voltage_domains CORE
add_pdn_stripe -grid slices -layer M7 -width $slice_m7_width -spacing $slice_m7_spacing \
    -pitch $slice_m7_pitch -offset $slice_m7_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid slices -layers {M7 M8}

pdngen
