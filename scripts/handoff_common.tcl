# ==========================================================================
# handoff_common.tcl : slacks that hand-off constraints must reproduce
# ==========================================================================

namespace eval handoff {}

# Worst and total slack of each corner and check, and the worst slack of
# the paths from the inputs and to the outputs, in ps.  A group without
# paths reads "none".
proc handoff::figures {} {
    set figures {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach side {max min} {
            dict set figures "$corner $side worst" \
                [format %.2f [expr {[sta::worst_slack_scene $scene $side] * 1e12}]]
            dict set figures "$corner $side total" \
                [format %.2f [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
            foreach {label objects} [list inputs [list -from [all_inputs -no_clocks]] \
                                          outputs [list -to [all_outputs]]] {
                set worst [handoff::worst_slack $corner $side $objects]
                if {$worst ne "none"} {
                    set worst [format %.2f $worst]
                }
                dict set figures "$corner $side $label" $worst
            }
        }
    }
    return $figures
}

# Worst slack of the paths that the options select, or "none"
proc handoff::worst_slack {corner side objects} {
    set worst none
    foreach end [find_timing_paths -path_delay $side -corner $corner {*}$objects -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Slack of every port at both corners, setup and hold, keyed by corner,
# side and port
proc handoff::port_slacks {} {
    set slacks {}
    foreach corner {slow fast} {
        foreach side {max min} {
            foreach port [all_inputs -no_clocks] {
                dict set slacks "$corner $side [get_full_name $port]" \
                    [handoff::worst_slack $corner $side [list -from $port]]
            }
            foreach port [all_outputs] {
                dict set slacks "$corner $side [get_full_name $port]" \
                    [handoff::worst_slack $corner $side [list -to $port]]
            }
        }
    }
    return $slacks
}

# The same script in a second session, with the given environment on top
# of this one
proc handoff::session {script settings log} {
    set saved {}
    dict for {name value} $settings {
        if {[info exists ::env($name)]} {
            dict set saved $name $::env($name)
        }
        set ::env($name) $value
    }
    set failed [catch {exec [info nameofexecutable] -exit -no_init -threads [sta::thread_count] \
                           $script > $log 2>@1}]
    dict for {name value} $settings {
        if {[dict exists $saved $name]} {
            set ::env($name) [dict get $saved $name]
        } else {
            unset ::env($name)
        }
    }
    if {$failed} {
        check::stop "second session of [file tail $script] failed, see [check::short $log]"
    }
}

proc handoff::write_figures {figures file} {
    set channel [open $file w]
    dict for {name value} $figures {
        puts $channel "$name: $value"
    }
    close $channel
}

proc handoff::read_figures {file} {
    set figures {}
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(.+): (\S+)$} $line -> name value]} {
            dict set figures $name $value
        }
    }
    close $channel
    return $figures
}
