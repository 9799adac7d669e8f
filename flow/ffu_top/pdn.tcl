# ==========================================================================
# pdn.tcl : power grid of the top, rails to an M8 and M9 mesh
# ==========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid; its M7 straps also cross the slices, whose supply pins are
# M6 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.30
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the cut spacing of the rule deck, so
# the cuts from M6 to M7 and from M8 to M9 are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memory M4 supply bars to the M5 straps
define_pdn_grid -name memories -macro -cells fakeram7_2048x39 -voltage_domains CORE \
    -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid memories -layers {M4 M5}

# Slice M6 supply pins to the M7 straps
define_pdn_grid -name slices -macro -cells ffu_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.08

pdngen
