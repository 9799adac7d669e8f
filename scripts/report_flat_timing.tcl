# ==========================================================================
# report_flat_timing.tcl : setup and hold of the top and slices together
# ==========================================================================

source [file dirname [info script]]/report_common.tcl

set top_netlist   [check::env FFU_TOP_NETLIST]
set slice_netlist [check::env FFU_SLICE_NETLIST]
set top_spef      [check::env FFU_TOP_SPEF]
set slice_spef    [check::env FFU_SLICE_SPEF]
set parasitics    [check::env FFU_PARASITICS]
set sources       [check::env FFU_SOURCES]
set out           [check::path [check::env FFU_OUT]]

set modes [list func [check::top_sdc func] shift [check::top_sdc shift]]

# One corner a session. With both loaded, the divided clock would take
# the slow latency up to its divider at the fast corner too.
set corner [check::env FFU_CORNER]
switch -- $corner {
    slow {
        set library SS
        set checks {
            setup max slow
            hold  min slow
        }
    }
    fast {
        set library FF
        set checks {
            hold min fast
        }
    }
    default {
        check::stop "FFU_CORNER is slow or fast, not $corner"
    }
}

set path_count 10

check::begin flat-timing "flat $corner" $sources
check::note "parasitics $parasitics"
dict for {mode sdc} $modes {
    check::require_file $sdc
}
file mkdir $out

check::open_flat $top_netlist $slice_netlist [list $corner $library]

# ==========================================================================
# Slice boundary
# ==========================================================================

# Slice boundary pins by direction
proc boundary_pins {} {
    set pins [dict create]
    foreach slice [check::slice_instances] {
        dict set pins $slice [dict create input {} output {}]
        foreach pin [get_pins -of_objects [get_cells $slice]] {
            if {[get_property $pin is_clock]} {
                continue
            }
            dict update pins $slice sides {
                dict lappend sides [get_property $pin direction] $pin
            }
        }
    }
    return $pins
}

# Worst path of a check
proc worst_path {side corner args} {
    set worst ""
    set slack inf
    foreach candidate [find_timing_paths -path_delay $side -corner $corner {*}$args -group_path_count 1] {
        if {[get_property $candidate slack] < $slack} {
            set worst $candidate
            set slack [get_property $candidate slack]
        }
    }
    return $worst
}

# Ports with the tightest budgets
set named_paths {
    fused_ready {-from [get_ports fused_ready]}
    axil_phase  {-to [get_ports axil_phase]}
}

# Path report with its estimates
proc path_report {name header args} {
    set file [open $::out/$name.rpt w]
    puts $file $header
    set estimates 0
    foreach path [find_timing_paths {*}$args -group_path_count $::path_count] {
        set memory [memory_of $path]
        if {$memory ne ""} {
            puts $file "estimate: the path from [get_full_name [get_property $path startpoint]] to\
                [get_full_name [get_property $path endpoint]] rests on the typical view of $memory"
            incr estimates
        }
    }
    if {$estimates == 0} {
        puts $file "no path below starts or ends at a memory"
    }
    puts $file ""
    close $file
    report_checks {*}$args -group_path_count $::path_count -digits 1 >> $::out/$name.rpt
}

# Slack in ps
proc seconds_to_ps {value} {
    if {![string is double -strict $value] || abs($value) > 1e-3} {
        check::stop "no timed path behind a slack of $value"
    }
    return [expr {$value * 1e12}]
}

# ==========================================================================
# Estimates
# ==========================================================================

# The memories have a typical timing view only, which stands in at every
# corner, so a figure set by a path that starts or ends at one is an
# estimate. No path runs through a memory.
proc memory_of {path} {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_property $pin instance]
        if {[string match fake* [get_property $cell ref_name]]} {
            return [get_full_name $cell]
        }
    }
    return ""
}

# Limit text, marked as estimate
proc limit_of {limit paths} {
    foreach path $paths {
        if {[memory_of $path] ne ""} {
            return [string trim "$limit estimate"]
        }
    }
    return $limit
}

# Failing paths
proc failing_paths {side corner} {
    return [find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
}

# ==========================================================================
# Modes
# ==========================================================================

dict for {mode sdc} $modes {
    check::link_flat
    check::read_parasitics $top_spef
    foreach slice [check::slice_instances] {
        check::read_parasitics $slice_spef $slice
    }

    # Propagated once trees exist
    set tree [check::widest_clock_net]
    set built [dict get $tree built]
    check::constrain [check::path $sdc] ffu_top $built
    check::derate_slice_macros
    if {$built} {
        check::note "$mode clocks propagated through their trees"
    } else {
        check::note "$mode clocks ideal, no clock tree yet (net [dict get $tree net] drives [dict get $tree pins] clock pins)"
    }

    set nets [llength [[ord::get_db_block] getNets]]
    set missing [check::annotation]
    check::figure "$mode drivers without parasitics" $missing "" "5% of nets" \
        [expr {$missing <= 0.05 * $nets}]

    set header "flat timing of $sources, mode $mode\nparasitics $parasitics\nclocks [expr {$built ? {propagated} : {ideal, no clock tree yet}}]\n"
    set boundary [boundary_pins]
    foreach {kind side corner} $checks {
        set scene [sta::find_scene $corner]
        set worst [seconds_to_ps [sta::worst_slack_scene $scene $side]]
        set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
        check::figure "$mode $corner $kind WNS" $worst ps \
            [limit_of ">= 0" [worst_path $side $corner]] [expr {$worst >= 0}]
        check::figure "$mode $corner $kind TNS" $total ps [limit_of "" [failing_paths $side $corner]]
        path_report ${mode}_${corner}_${kind}_all "$header$corner corner, all paths" \
            -path_delay $side -corner $corner

        # Each slice copy alone, so that its budgets are seen to hold in
        # all four placements
        foreach {direction label} {input into output "out of"} {
            set all_pins {}
            dict for {slice sides} $boundary {
                set pins [dict get $sides $direction]
                lappend all_pins {*}$pins
                set end [worst_path $side $corner -through $pins]
                if {$end eq ""} {
                    check::note "$mode $corner $kind: no path $label $slice"
                    continue
                }
                set slack [get_property $end slack]
                check::figure "$mode $corner $kind worst $label $slice" $slack ps \
                    [limit_of ">= 0" $end] [expr {$slack >= 0}]
                check::note "  from [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
            }
            set name [string map {" " _} "${mode}_${corner}_${kind}_$label"]
            path_report $name "$header$corner corner, paths $label the slices" \
                -path_delay $side -corner $corner -through $all_pins
        }

        if {$mode eq "func"} {
            foreach {label objects} $named_paths {
                set end [worst_path $side $corner {*}[subst $objects]]
                if {$end eq ""} {
                    check::stop "$mode $corner $kind: no path for $label"
                }
                set slack [get_property $end slack]
                check::figure "$mode $corner $kind $label" $slack ps [limit_of ">= 0" $end] [expr {$slack >= 0}]
                path_report ${mode}_${corner}_${kind}_$label "$header$corner corner, path of $label" \
                    -path_delay $side -corner $corner {*}[subst $objects]
            }
        }
    }
}

check::note "worst paths, across the slice boundary and overall, are in [check::short $out]"
check::finish
