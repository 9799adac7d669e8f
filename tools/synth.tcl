# ==========================================================================
# synth.tcl : gatesyn synthesis script for both design levels
# ==========================================================================
# Settings from tools/tools.mk

set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT)
set report   $out_dir/reports

file mkdir $report

# --------------------------------------------------------------------------
# Libraries, slow corner
# --------------------------------------------------------------------------
# Standard cells come first, because the first library sets the time unit
# (ps) and the macro views are in ns.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# DFFHQx4 and the flops without a scan twin stay out, so that every flop is
# a DFFHQN that the floorplan step can swap for an SDFH.
set_dont_use $::env(SYNTH_DONT_USE)

# --------------------------------------------------------------------------
# Registers
# --------------------------------------------------------------------------
# Registers keep their RTL names and polarity, and constant or duplicate
# ones stay, so that the register-level checks can pair them with the RTL.
# The policy alone still joins equal registers, such as those of the four
# slice port stages, which must stay apart to sit under their slices.
# set_keep_registers keeps them, and is given before read_rtl.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $::env(SYNTH_THREADS)

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------
set boxes {}
foreach module $::env(SYNTH_BLACKBOX) {
    lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_SOURCES)

# The SDC sources the sign-off port-budget procedures from their own folder.
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
synthesize -stages $out_dir/stages

report_results              > $report/results.txt
report_estimate             > $report/estimate.txt
report_checks -path_count 4 > $report/checks.txt
report_cell_usage           > $report/cells.txt
report_self_check           > $report/self_check.txt
write_register_record $report/registers.tsv

write_netlist $out_dir/$top.v
