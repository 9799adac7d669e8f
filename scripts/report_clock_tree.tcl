# ==========================================================================
# report_clock_tree.tcl : clock arrival, skew and insertion per clock
# ==========================================================================

source [file dirname [info script]]/report_common.tcl

# Slow-corner targets in ps
set targets {
    core_clk {skew 100 insertion 595}
    axil_clk {insertion 714}
}

set scope [check::env FFU_SCOPE]

# ==========================================================================
# Load
# ==========================================================================

# A level is read from its database, the flat design from both netlists.
# Only the slow corner is loaded, so that each pin's arrival is its own.
if {$scope eq "flat"} {
    check::begin clock-report flat [check::env FFU_SOURCES]
    check::open_flat [check::env FFU_TOP_NETLIST] [check::env FFU_SLICE_NETLIST] {slow SS}
    check::link_flat
    check::read_parasitics [check::env FFU_TOP_SPEF]
    foreach slice [check::slice_instances] {
        check::read_parasitics [check::env FFU_SLICE_SPEF] $slice
    }
    set parasitics [check::env FFU_PARASITICS]
    set sdc [check::path [check::top_sdc func]]
    set level ffu_top
} else {
    set database [check::env FFU_DATABASE]
    check::begin clock-report $scope [check::short $database]
    check::open_level $scope $database {slow SS}
    set sdc $::ffu::sdc
    set level $scope
}

# ==========================================================================
# Trees
# ==========================================================================

set tree [check::widest_clock_net]
if {![dict get $tree built]} {
    check::figure "widest clock net" [dict get $tree pins] pins "at most $check::tree_fanout" 0
    check::note "no clock tree: net [dict get $tree net] drives [dict get $tree pins] clock pins"
    check::finish
}
check::figure "widest clock net" [dict get $tree pins] pins "at most $check::tree_fanout" 1

check::constrain $sdc $level 1
if {$scope eq "flat"} {
    check::derate_slice_macros
} elseif {[info exists ::env(FFU_SPEF)] && $::env(FFU_SPEF) ne ""} {
    check::read_parasitics $::env(FFU_SPEF)
    set parasitics "from [check::short $::env(FFU_SPEF)]"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
check::note "parasitics $parasitics, slow corner, late rising arrival"

# ==========================================================================
# Arrivals
# ==========================================================================

# Late arrival of the rising edge at each pin, derates included. For a
# slice register in the flat design that is the top's latency to the slice
# clock pin plus the slice's own insertion.
proc arrivals {pins} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            check::stop "no clock arrival at [get_full_name $pin]"
        }
        lappend values $value
    }
    return $values
}

# Spread of arrivals
proc spread {label values} {
    if {[llength $values] == 0} {
        return
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    check::figure "$label count" [llength $values] ""
    check::figure "$label arrival min" $low ps
    check::figure "$label arrival mean" $mean ps
    check::figure "$label arrival max" $high ps
    return [list $low $high]
}

# Slice clock pins
proc block_clock_pins {} {
    set pins {}
    foreach cell [get_cells -quiet -filter "ref_name == ffu_slice" *] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# The source register of a generated clock (the divider flop) is clocked
# early on purpose, since its clock-to-output starts the divided clock's
# tree. It is left out of the register skew, and reported on its own with
# the slack of its data paths, which the timer checks with its real arrival.
set sources [check::clock_source_registers]
check::note "left out as part of a tree: [join $sources {, }]"
check::note "macro clock-pin figures rest on typical-only SRAM views and are estimates"

# Source register slacks
proc source_paths {cell} {
    foreach {label direction} {from -from to -to} {
        foreach {kind delay} {setup max hold min} {
            set path [lindex [find_timing_paths $direction $cell -path_delay $delay] 0]
            if {$path eq ""} {
                check::figure "[get_full_name $cell] $label, $kind" none ""
                continue
            }
            set slack [get_property $path slack]
            check::figure "[get_full_name $cell] $label, $kind slack" $slack ps
        }
    }
}

foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set register_pins [check::register_clock_pins $clock]
    set registers [arrivals $register_pins]
    set macros    [arrivals [check::macro_clock_pins $clock]]
    if {[llength $registers] == 0} {
        check::stop "$clock reaches no register"
    }

    if {$scope eq "flat"} {
        set top {}
        set slices {}
        foreach pin $register_pins value $registers {
            if {[string match u_slice* [get_full_name $pin]]} {
                lappend slices $value
            } else {
                lappend top $value
            }
        }
        spread "$clock top registers" $top
        spread "$clock slice registers" $slices
    }
    lassign [spread "$clock registers" $registers] low high
    set skew [expr {$high - $low}]
    set insertion $high
    if {[llength $macros] > 0} {
        lassign [spread "$clock macros (estimate)" $macros] -> macro_high
        set insertion [expr {max($insertion, $macro_high)}]
    }

    # Skew with clock-source registers
    set source_pins {}
    foreach name $sources {
        foreach pin [get_pins -quiet $name/*] {
            if {[get_property $pin is_register_clock] && [check::reaches $clock $pin]} {
                lappend source_pins $pin
            }
        }
    }
    if {[llength $source_pins] > 0} {
        set source_arrivals [arrivals $source_pins]
        lassign [spread "$clock clock-source registers" $source_arrivals] source_low source_high
        check::figure "$clock register skew with clock-source registers" \
            [expr {max($high, $source_high) - min($low, $source_low)}] ps
        foreach pin $source_pins {
            source_paths [get_cells -of_objects $pin]
        }
    }
    if {$scope eq "ffu_top" && $clock eq "core_clk"} {
        spread "$clock slice clock inputs" [arrivals [block_clock_pins]]
    }

    set limits [expr {[dict exists $targets $clock] ? [dict get $targets $clock] : {}}]
    if {[dict exists $limits skew]} {
        set limit [dict get $limits skew]
        check::figure "$clock register skew" $skew ps "at most $limit" [expr {$skew <= $limit}]
    } else {
        check::figure "$clock register skew" $skew ps
    }
    if {[dict exists $limits insertion]} {
        set limit [dict get $limits insertion]
        check::figure "$clock insertion" $insertion ps "at most $limit" [expr {$insertion <= $limit}]
    } else {
        check::figure "$clock insertion" $insertion ps
    }
}
check::finish
