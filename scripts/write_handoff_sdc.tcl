# ==========================================================================
# write_handoff_sdc.tcl : resolved constraints of a routed level and mode
# ==========================================================================

source [file dirname [info script]]/report_common.tcl
source [file dirname [info script]]/handoff_common.tcl

set level    [check::env FFU_BLOCK]
set mode     [check::env FFU_MODE]
set database [check::env FFU_DATABASE]
set spef     [check::env FFU_SPEF]
set sdc      [check::path [check::env FFU_SDC]]
set figures  [check::path [check::env FFU_FIGURES]]

check::begin handoff-sdc "$level $mode" [check::short $database]
set source [check::require_file [check::level_sdc $level $mode]]

# ==========================================================================
# Timing session after the clock tree
# ==========================================================================

# The routed database with its extracted wires, both corners and
# propagated clocks. The wires are read first, since the port budgets
# resolve against the mean arrival of the tree while the constraints are
# read.
check::open_level $level $database
check::read_parasitics $spef
check::constrain $source $level 1
check::note "constraints of [check::short $source] on [check::short $spef], clocks propagated"

# Constraints that the release adds to every mode, such as its fanout limit
set extras [expr {[info exists ::env(FFU_EXTRA_SDC)] ? $::env(FFU_EXTRA_SDC) : ""}]
foreach extra $extras {
    check::read_constraints [check::require_file $extra]
    check::note "and [check::short $extra]"
}

# ==========================================================================
# Constraints and reference slacks
# ==========================================================================

file mkdir [file dirname $sdc]
write_sdc $sdc
check::require_file $sdc

# The writer leaves out the units, which the values take from the first
# library read. A set_units line warns a session whose units differ.
set channel [open $sdc]
set lines [split [read $channel] "\n"]
close $channel
set at [lsearch -regexp $lines {^current_design }]
if {$at < 0} {
    check::stop "no current_design line in [check::short $sdc]"
}
set lines [linsert $lines [expr {$at + 1}] "set_units -time ps -capacitance fF"]
set channel [open $sdc w]
puts -nonewline $channel [join $lines "\n"]
close $channel
check::note "wrote [check::short $sdc]"

set measured [handoff::figures]
handoff::write_figures $measured $figures
dict for {name value} $measured {
    check::figure $name $value ps
}
check::finish
