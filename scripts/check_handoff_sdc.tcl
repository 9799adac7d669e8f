# ==========================================================================
# check_handoff_sdc.tcl : hand-off constraints read alone on the netlist
# ==========================================================================

source [file dirname [info script]]/report_common.tcl
source [file dirname [info script]]/handoff_common.tcl

set level   [check::env FFU_BLOCK]
set mode    [check::env FFU_MODE]
set netlist [check::require_file [check::env FFU_NETLIST]]
set spef    [check::require_file [check::env FFU_SPEF]]
set sdc     [check::require_file [check::env FFU_SDC]]
set figures [check::require_file [check::env FFU_FIGURES]]

# Parasitics before the constraints, as the flow reads them, and in a
# second session after them
set order [check::env FFU_ORDER wires_first]
if {$order ni {wires_first constraints_first}} {
    check::stop "unknown read order $order"
}

# Slack may differ from the writing session by the rounding of write_sdc.
set tolerance 0.05

# Both orders read the same text, so the timer's noise is all that may
# part them. A register or a value picked on other wires moves a port by
# whole ps.
set order_tolerance 0.1

check::begin handoff-check "$level $mode" [check::short $sdc]

# ==========================================================================
# Text
# ==========================================================================

# Every line must be a plain SDC command with its values written out: no
# sourced file, variable, procedure or computed value. Names in braces
# are literal and may hold a $.
set commands {
    current_design set_units create_clock create_generated_clock set_propagated_clock
    set_clock_uncertainty set_clock_latency set_clock_transition set_clock_groups
    set_input_delay set_output_delay set_driving_cell set_input_transition set_load
    set_case_analysis set_timing_derate set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_max_transition set_max_capacitance
    set_max_fanout
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
             all_inputs all_outputs all_clocks all_registers current_design list}
if {$order eq "wires_first"} {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set faults 0
    set number 0
    foreach line [split [regsub -all {\\\n\s*} $text { }] "\n"] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set bare $line
        while {[regsub -all {\{[^{}]*\}} $bare {} bare]} {}
        set resolved [expr {[lindex [split $line] 0] in $commands && [string first {$} $bare] < 0}]
        foreach {-> query} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
            if {$query ni $queries} {
                set resolved 0
            }
        }
        if {!$resolved} {
            if {$faults < 5} {
                check::note "statement $number is not a resolved SDC command: [string range $line 0 100]"
            }
            incr faults
        }
    }
    check::figure "unresolved statements" $faults "" 0 [expr {$faults == 0}]

    # Constraints first, in a session of its own that ends before this
    # one loads the design
    set other_slacks [file dirname $figures]/[file rootname [file tail $sdc]].order.slacks
    handoff::session [info script] [list FFU_ORDER constraints_first FFU_PORT_SLACKS $other_slacks] \
        [file rootname $other_slacks].log
    set other [handoff::read_figures $other_slacks]
    file delete $other_slacks
}

# ==========================================================================
# Fresh session on the final netlist
# ==========================================================================

# The kit's cells and memories, and at the top the slice's abstract and
# its timing view of each corner, as chip integration has them. The
# level's settings give only the names of its memories.
uplevel #0 [list source $check::root/flow/[check::setup_of $level]/setup.tcl]
set macros $::ffu::macro_masters
set block_lefs {}
set block_libs {}
if {$level eq "ffu_top"} {
    lappend block_lefs [check::require_file [check::env FFU_SLICE_LEF]]
    foreach {corner file} [check::env FFU_SLICE_LIBS] {
        dict set block_libs $corner [list [check::require_file $file]]
    }
}
ffu::read_physical $macros $block_lefs
ffu::read_timing $macros $block_libs
read_verilog $netlist
link_design $level

# Any message while the file is read fails it, a warning of an object
# that matches nothing first of all
if {$order eq "wires_first"} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
utl::teeStringBegin
set failed [catch {read_sdc $sdc} message]
set log [utl::teeStringEnd]
set messages [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $log]

# A file that fails to read is timed as far as it was read in this
# order, and the error counts among its messages
if {$order ne "wires_first"} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set slacks [handoff::port_slacks]
    dict set slacks "read messages" [expr {[llength $messages] + $failed}]
    handoff::write_figures $slacks [check::path [check::env FFU_PORT_SLACKS]]
    exit
}

set unmatched [lsearch -all -inline -regexp $messages {not found}]
foreach line [lrange $messages 0 9] {
    check::note "while reading: $line"
}
check::figure "objects not found" [llength $unmatched] "" 0 [expr {[llength $unmatched] == 0}]
check::figure "messages while reading" [llength $messages] "" 0 [expr {[llength $messages] == 0}]
if {$failed} {
    check::stop "reading [check::short $sdc]: $message"
}
if {[llength $messages] > 0} {
    check::finish
}

# ==========================================================================
# Port slacks of the two orders
# ==========================================================================

set other_messages [dict get $other "read messages"]
dict unset other "read messages"
check::figure "messages, constraints first" $other_messages "" 0 [expr {$other_messages == 0}]

set slacks [handoff::port_slacks]
if {[dict size $slacks] != [dict size $other]} {
    check::stop "[dict size $slacks] port slacks with the wires first, [dict size $other] with the constraints first"
}
set worst {max 0.0 min 0.0}
set moved {max {} min {}}
set compared 0
dict for {key slack} $slacks {
    lassign $key corner side port
    if {![dict exists $other $key]} {
        check::stop "no $corner $side slack of port $port with the constraints first"
    }
    set then [dict get $other $key]
    if {$slack ne "none"} {
        incr compared
    }
    if {$slack eq "none" || $then eq "none"} {
        set difference [expr {$slack eq $then ? 0.0 : "Inf"}]
    } else {
        set difference [expr {abs($slack - $then)}]
    }
    if {$difference > $order_tolerance} {
        dict lappend moved $side "$port $corner $then/$slack"
    }
    if {$difference > [dict get $worst $side]} {
        dict set worst $side $difference
    }
}
check::figure "port slacks compared" $compared "" "> 0" [expr {$compared > 0}]
foreach {side label} {max setup min hold} {
    set ports [dict get $moved $side]
    if {[llength $ports] > 0} {
        check::note "$label slack moves with the read order at [llength $ports] ports and corners\
            (constraints first/wires first, ps), first: [lrange $ports 0 2]"
    }
    set difference [dict get $worst $side]
    check::figure_digits "order difference, $label" $difference 3 ps "<= $order_tolerance" \
        [expr {$difference <= $order_tolerance}]
}

# ==========================================================================
# Slacks against the writing session
# ==========================================================================

set expected [handoff::read_figures $figures]
if {[dict size $expected] == 0} {
    check::stop "no figures in [check::short $figures]"
}
set measured [handoff::figures]
dict for {name value} $expected {
    set now [dict get $measured $name]
    if {$value eq "none" || $now eq "none"} {
        set same [expr {$value eq $now}]
    } else {
        set same [expr {abs($now - $value) <= $tolerance}]
    }
    check::figure $name $now ps "$value" $same
}
check::finish
