# ==========================================================================
# skew.tcl : early clock for registers that a level names, after the tree
# ==========================================================================

# A register of ::ffu::early_clock_registers takes its clock one level up
# the tree: from the net that feeds its leaf buffer, not from the leaf's
# own net. The register then launches about one buffer's delay earlier.
# Later stages repair setup and hold around the change, and the hold
# repair pads only the ends that miss its margin (flow/fast/common.tcl).
# A level that names no register gets the clock stage's database unchanged.

source [file dirname [info script]]/../$::env(FFU_BLOCK)/setup.tcl

ffu::open_stage cts
ffu::prepare_timing 1
estimate_parasitics -placement

set block [ord::get_db_block]
set registers {}
if {[info exists ::ffu::early_clock_registers]} {
    set registers $::ffu::early_clock_registers
}

foreach name $registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        ffu::fail "early clock: no register $name"
    }
    set clock_pin [$inst findITerm CLK]
    set leaf_net [$clock_pin getNet]
    set leaf [$leaf_net getFirstOutput]
    if {$leaf eq "NULL"} {
        ffu::fail "early clock: the clock net of $name has no driver"
    }
    set leaf_cell [$leaf getInst]
    set leaf_master [[$leaf_cell getMaster] getName]
    if {![string match BUF* $leaf_master]} {
        ffu::fail "early clock: $name is clocked by [$leaf_cell getName] ($leaf_master), not by a tree buffer"
    }
    set upper_net [[$leaf_cell findITerm A] getNet]

    set before [get_property [get_pins $name/CLK] arrival_max_rise]
    $clock_pin disconnect
    $clock_pin connect $upper_net
    estimate_parasitics -placement
    set after [get_property [get_pins $name/CLK] arrival_max_rise]
    puts [format "early clock: %s from %s to %s (leaf %s %s), arrival at SS %.1f ps to %.1f ps" \
        $name [$leaf_net getName] [$upper_net getName] [$leaf_cell getName] $leaf_master $before $after]
    if {$after >= $before} {
        ffu::fail "early clock: $name arrives no earlier ($before ps to $after ps)"
    }
}
puts "early clock: [llength $registers] registers moved up the tree"

ffu::report_timing_summary skew
ffu::report_paths skew
ffu::require supply
ffu::save_stage skew
