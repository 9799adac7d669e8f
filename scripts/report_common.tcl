# ==========================================================================
# report_common.tcl : shared loading and summary lines of the reports
# ==========================================================================

namespace eval check {
    variable root    [file normalize [file dirname [info script]]/..]
    variable job     ""
    variable scope   ""
    variable source  ""
    variable failed  0

    # Largest leaf of a tree
    variable tree_fanout 64
}

# ==========================================================================
# Inputs
# ==========================================================================

# Environment value or default
proc check::env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    check::stop "$name is not set"
}

# Path from the project root
proc check::path {name} {
    return [file normalize [file join $check::root $name]]
}

# Existing file, else stop
proc check::require_file {name} {
    set file [check::path $name]
    if {![file isfile $file]} {
        check::stop "missing file $name"
    }
    return $file
}

# File name relative to build
proc check::short {name} {
    set file [check::path $name]
    set build [file dirname [file normalize $check::root/build/x]]/
    if {[string first $build $file] == 0} {
        return [string range $file [string length $build] end]
    }
    return $name
}

# Settings folder of a level, flow/NAME. The wide derivative keeps the
# level names and gives its own settings in FFU_SETUP.
proc check::setup_of {level} {
    if {[info exists ::env(FFU_SETUP)] && $::env(FFU_SETUP) ne ""} {
        return $::env(FFU_SETUP)
    }
    return $level
}

# Constraints of a level and mode, constraints/LEVEL.MODE.sdc, or those
# that FFU_CONSTRAINTS names in place of constraints/LEVEL
proc check::level_sdc {level mode} {
    set stem constraints/$level
    if {[info exists ::env(FFU_CONSTRAINTS)] && $::env(FFU_CONSTRAINTS) ne ""} {
        set stem $::env(FFU_CONSTRAINTS)
    }
    return $stem.$mode.sdc
}

# Top constraints of a mode, constraints/ffu_top.MODE.sdc, or those that
# FFU_TOP_CONSTRAINTS names in place of constraints/ffu_top
proc check::top_sdc {mode} {
    set stem constraints/ffu_top
    if {[info exists ::env(FFU_TOP_CONSTRAINTS)] && $::env(FFU_TOP_CONSTRAINTS) ne ""} {
        set stem $::env(FFU_TOP_CONSTRAINTS)
    }
    return $stem.$mode.sdc
}

# A level's database, with the libraries of the given corners. A DEF needs
# the LEF files first, an .odb carries them.
proc check::open_level {level database {corners {slow SS fast FF}}} {
    uplevel #0 [list source $check::root/flow/[check::setup_of $level]/setup.tcl]

    # The top's settings name the slice views of release 1.0. A later
    # release gives its own in FFU_SLICE_VIEWS.
    if {$level eq "ffu_top" && [info exists ::env(FFU_SLICE_VIEWS)] && $::env(FFU_SLICE_VIEWS) ne ""} {
        set views [check::path $::env(FFU_SLICE_VIEWS)]
        set ::ffu::slice_views $views
        set ::ffu::slice_lef   [check::require_file $views/ffu_slice.lef]
        set ::ffu::slice_libs  [dict create \
            slow [list [check::require_file $views/ffu_slice_SS.lib]] \
            fast [list [check::require_file $views/ffu_slice_FF.lib]]]
        check::note "slice views of [check::short $views]"
    }

    set file [check::require_file $database]
    if {[file extension $file] eq ".def"} {
        if {$level eq "ffu_top"} {
            ffu::read_physical $::ffu::macro_masters [list $::ffu::slice_lef]
        } else {
            ffu::read_physical $::ffu::macro_masters
        }
        read_def $file
    } else {
        read_db $file
    }
    if {$level eq "ffu_top"} {
        ffu::read_timing $::ffu::macro_masters $::ffu::slice_libs $corners
    } else {
        ffu::read_timing $::ffu::macro_masters {} $corners
    }
}

# Both levels' netlists, linked with the hierarchy kept so that each slice
# copy takes its own parasitics by read_spef -path
proc check::open_flat {top_netlist slice_netlist {corners {slow SS fast FF}}} {
    uplevel #0 [list source $check::root/flow/lib/common.tcl]
    uplevel #0 [list source $check::root/flow/lib/floorplan.tcl]

    # Every flavour of every release, SLVT of release 1.2 included
    set ::ffu::vts {R L SL}
    set macros {fakeram7_2048x39 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
    ffu::read_physical $macros
    ffu::read_timing $macros {} $corners
    read_verilog [check::require_file $slice_netlist]
    read_verilog [check::require_file $top_netlist]
}

# Flat link with slice cells
proc check::link_flat {} {
    link_design -hier ffu_top
    set slices [check::slice_instances]
    if {[llength $slices] == 0} {
        check::stop "the top netlist holds no ffu_slice instance"
    }
    foreach slice $slices {
        if {[llength [get_cells -quiet $slice/*]] == 0} {
            check::stop "$slice is linked without cells: is the slice netlist the right one?"
        }
    }
}

# Slice instances
proc check::slice_instances {} {
    set found {}
    foreach cell [get_cells -quiet u_slice*] {
        if {[get_property $cell is_hierarchical]} {
            lappend found [get_full_name $cell]
        }
    }
    return [lsort $found]
}

# The flat design takes the slice's own 10% derate on its typical-only
# macros, which the top's constraints name only for the top's macros.
proc check::derate_slice_macros {} {
    set cells [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late  -cell_delay 1.10 $cells
}

# Every warning while the constraints are read fails the check, so that a
# name that matches nothing cannot drop a constraint. Behind a tree the
# port budgets time the design while they are read, which warns of nets
# without parasitics (counted on their own) and of Liberty arcs that the
# cells lack.
proc check::read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        check::stop "reading $sdc: $message"
    }
    set warnings [regexp -all -inline -line {^\[WARNING (?!STA-1122\]|STA-3366\])[A-Z]+-[0-9]+\].*$} $log]
    if {[llength $warnings] > 0} {
        check::stop "[llength $warnings] warnings while reading $sdc, first: [lindex $warnings 0]"
    }
}

# Constraints as the flow reads them
proc check::constrain {sdc level built} {
    set ::clock_tree_built $built
    check::read_constraints $sdc
    ffu::set_wire_values
    uplevel #0 [list source $check::root/flow/lib/clock.tcl]
    if {$built} {
        set_propagated_clock [all_clocks]
    }
}

# Parasitics of one level, given as corner and file pairs. A single file
# serves every corner, and files of corners not loaded are passed by.
# Without -path they belong to the design's top.
proc check::read_parasitics {files {instance ""}} {
    if {[llength $files] == 1} {
        set files [list "" [lindex $files 0]]
    }
    set loaded [lmap scene [sta::scenes] {$scene name}]
    foreach {corner name} $files {
        set options {}
        if {$corner ne ""} {
            if {$corner ni $loaded} {
                continue
            }
            lappend options -corner $corner
        }
        if {$instance ne ""} {
            lappend options -path $instance
        }
        read_spef {*}$options [check::require_file $name]
    }
}

# Share of drivers without parasitics. Over 5% means that a parasitics
# file does not match its netlist.
proc check::annotation {} {
    utl::redirectStringBegin
    report_parasitic_annotation
    set text [utl::redirectStringEnd]
    if {![regexp {Found ([0-9]+) unannotated drivers} $text -> missing]} {
        check::stop "cannot read the parasitic annotation report"
    }
    return $missing
}

# ==========================================================================
# Clock trees
# ==========================================================================

# Clock pins of registers that the clock reaches. The memories count
# apart, and the hardened slice too, though their timing models give them
# as registers (their Liberty marks no macro). A divider flop, whose
# output is a clock, belongs to the tree and is left out.
proc check::register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property $pin instance]
        set reference [get_property $cell ref_name]
        if {[get_property $pin is_register_clock] &&
            ![string match fake* $reference] && $reference ne "ffu_slice" &&
            ![check::drives_clock $cell] && [check::reaches $clock $pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Registers behind clock sources
proc check::clock_source_registers {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            foreach cell [get_fanin -to $source -flat -only_cells] {
                if {[get_property $cell is_sequential]} {
                    lappend names [get_full_name $cell]
                }
            }
        }
    }
    return $names
}

proc check::drives_clock {cell} {
    if {![info exists check::clock_sources]} {
        set check::clock_sources [check::clock_source_registers]
    }
    return [expr {[get_full_name $cell] in $check::clock_sources}]
}

# Memory clock pins
proc check::macro_clock_pins {clock} {
    set pins {}
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fake*" *] {
        foreach pin [get_pins -quiet -of_objects $cell] {
            if {[get_property $pin direction] eq "input" && [get_property $pin is_clock] &&
                [check::reaches $clock $pin]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# all_registers -clock also gives the registers of clocks generated from
# the one named, so each pin is held to the clocks that arrive there.
proc check::reaches {clock pin} {
    return [expr {$clock in [lmap item [get_property $pin clocks] {get_name $item}]}]
}

# The net that drives the most register and clock-gate clock pins. The
# tree builder fills a leaf with 64 sinks at most, so a net with more has
# no tree above it.
proc check::widest_clock_net {} {
    set widest ""
    set most 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                incr pins
            }
        }
        if {$pins > $most} {
            set widest [$net getName]
            set most $pins
        }
    }
    return [dict create net $widest pins $most built [expr {$most > 0 && $most <= $check::tree_fanout}]]
}

# ==========================================================================
# Summary lines
# ==========================================================================

# Job, scope and source
proc check::begin {job scope source} {
    set check::job $job
    set check::scope $scope
    set check::source $source
}

proc check::note {text} {
    puts [format "%-12s %-10s %-40s note: %s" $check::job $check::scope $check::source $text]
}

# One figure: name, value, unit, limit text and whether it passed (1, 0,
# or "-" for a figure that is only reported)
proc check::figure {name value unit {limit ""} {passed -}} {
    if {$passed eq "-"} {
        set verdict ""
    } elseif {$passed} {
        set verdict pass
    } else {
        set verdict FAIL
        incr check::failed
    }
    if {![string is integer -strict $value] && [string is double -strict $value]} {
        set value [format %.1f $value]
    }
    puts [format "%-12s %-10s %-40s %-38s %10s %-4s %-16s %s" \
        $check::job $check::scope $check::source $name $value $unit $limit $verdict]
}

# Stop and verdict
proc check::stop {message} {
    puts stderr "CHECK FAIL: $message"
    puts "[expr {$check::job eq "" ? "check" : $check::job}] FAIL: $message"
    exit 1
}

proc check::finish {} {
    if {$check::failed > 0} {
        puts "$check::job $check::scope FAIL: $check::failed figures miss their targets"
        exit 1
    }
    puts "$check::job $check::scope PASS"
}

# A figure given to a set number of decimals, for limits finer than the
# one decimal of check::figure
proc check::figure_digits {name value digits unit {limit ""} {passed -}} {
    if {[string is double -strict $value]} {
        set value [format %.${digits}f $value]
    }
    if {$passed eq "-"} {
        set verdict ""
    } elseif {$passed} {
        set verdict pass
    } else {
        set verdict FAIL
        incr check::failed
    }
    puts [format "%-12s %-10s %-40s %-38s %10s %-4s %-16s %s" \
        $check::job $check::scope $check::source $name $value $unit $limit $verdict]
}
