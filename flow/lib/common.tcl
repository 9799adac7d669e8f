# ==========================================================================
# common.tcl : libraries, stage databases and constraint reading
# ==========================================================================

namespace eval ffu {
    variable platform $::env(FLOW_HOME)/platforms/asap7
    variable root     [file normalize [file dirname [info script]]/../..]
    variable vts      {R L}
}

# Fill cells come in each threshold flavour, decaps first, since a gap
# takes the implant of the cells beside it.
set ::ffu::fill_cells {}
foreach vt $::ffu::vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend ::ffu::fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# --------------------------------------------------------------------------
# Library files
# --------------------------------------------------------------------------

# Cell libraries of one corner
proc ffu::cell_libs {corner} {
    variable platform
    variable vts
    set files {}
    foreach vt $vts {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib.gz
        }
        lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    return $files
}

# Technology, cell and macro views
proc ffu::read_physical {macros {block_lefs {}}} {
    variable platform
    variable vts
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vts {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    foreach lef $block_lefs {
        read_lef $lef
    }
}

# Corners are given as name and library tag pairs. The macros have a
# typical view only, which stands in at every corner.
proc ffu::read_timing {macros {block_libs {}} {corners {slow SS fast FF}}} {
    variable platform
    define_corners {*}[dict keys $corners]
    dict for {corner tag} $corners {
        foreach lib [ffu::cell_libs $tag] {
            read_liberty -corner $corner $lib
        }
        foreach macro $macros {
            read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
        }
        if {[dict exists $block_libs $corner]} {
            foreach lib [dict get $block_libs $corner] {
                read_liberty -corner $corner $lib
            }
        }
    }
}

# --------------------------------------------------------------------------
# Stage databases
# --------------------------------------------------------------------------

proc ffu::stage_file {stage {ext odb}} {
    return $::ffu::build/$stage.$ext
}

proc ffu::load_stage {stage} {
    read_db [ffu::stage_file $stage]
}

proc ffu::save_stage {stage} {
    file mkdir $::ffu::build
    write_db [ffu::stage_file $stage]
    write_def [ffu::stage_file $stage def]
    puts "saved stage $stage"
}

proc ffu::fail {message} {
    puts stderr "FLOW FAIL: $message"
    exit 1
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# Every warning while the SDC is read counts as an error, so that a name
# that matches nothing stops the stage instead of dropping a constraint.
# Behind a tree the port delays time the design, and that first timing
# reports Liberty arcs that the cells lack (STA-1122), which are no fault
# of the constraints.
proc ffu::read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        ffu::fail "reading $sdc: $message"
    }
    set warnings [regexp -all -inline -line {^\[WARNING (?!STA-1122\])[A-Z]+-[0-9]+\].*$} $log]
    if {[llength $warnings] > 0} {
        ffu::fail "[llength $warnings] warnings while reading $sdc, first: [lindex $warnings 0]"
    }
}

proc ffu::set_wire_values {} {
    source $::ffu::platform/setRC.tcl
}

# Tool-specific step from tools/hooks
proc ffu::hook {name} {
    set file $::ffu::root/tools/hooks/$name.tcl
    if {![file isfile $file]} {
        ffu::fail "missing hook $file"
    }
    uplevel #0 [list source $file]
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

# Unconstrained endpoints, less the SI pins of scan flops whose chain is not
# stitched yet, when asked to leave those out. check_setup also lists pins
# timed by a set_max_delay alone, such as the first stage of a reset
# synchronizer, so each pin it names is held to the timer, and one with a
# reported path counts as constrained.
proc ffu::unconstrained_endpoints {{skip_open_scan_inputs 0}} {
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints
    set log [utl::redirectStringEnd]
    set count 0
    set skipped 0
    set timed 0
    set unloaded 0
    foreach line [split $log "\n"] {
        set pin [string trim $line]
        if {$pin eq "" || [string match "Warning:*" $pin] || [string match {\[*} $pin]} {
            continue
        }
        # Unloaded inputs end no path
        if {[string first / $pin] < 0} {
            set bterm [[ord::get_db_block] findBTerm $pin]
            if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
                ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
                incr unloaded
                continue
            }
        }
        if {$skip_open_scan_inputs && [string match */SI $pin]} {
            set iterm [[ord::get_db_block] findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
                incr skipped
                continue
            }
        }
        set object [expr {[string first / $pin] >= 0 ? [get_pins -quiet $pin] : [get_ports -quiet $pin]}]
        set path ""
        if {[llength $object] > 0} {
            utl::redirectStringBegin
            report_checks -path_delay max -to $object -format end
            set path [utl::redirectStringEnd]
        }
        if {[regexp {\(MET\)|\(VIOLATED\)} $path]} {
            incr timed
            continue
        }
        if {$count < 20} {
            puts "unconstrained endpoint: $pin"
        }
        incr count
    }
    if {$skipped > 0} {
        puts "unconstrained endpoints: $skipped open scan inputs left out"
    }
    if {$timed > 0} {
        puts "unconstrained endpoints: $timed listed by check_setup but timed by an exception"
    }
    if {$unloaded > 0} {
        puts "unconstrained endpoints: $unloaded inputs that drive nothing left out"
    }
    return $count
}

# Worst and total slack
proc ffu::report_timing_summary {label} {
    puts "timing $label"
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "  %-4s setup worst %8.1f ps TNS %10.1f ps   hold worst %8.1f ps TNS %10.1f ps" \
            $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    }
}

# Cell and macro area
proc ffu::report_area {label} {
    set cells 0
    set cell_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP CORE_SPACER}} {
            incr cells
            set cell_area [expr {$cell_area + [ffu::master_area $master]}]
        }
    }
    puts [format "area %-10s cells %6d  cell area %9.1f um2  macro area %8.1f um2" \
        $label $cells $cell_area [ffu::macro_area]]
}

# --------------------------------------------------------------------------
# Session set-up for stages that place, repair or time
# --------------------------------------------------------------------------

# Weak xp cells, scan flops, clock gates and flops without a scan twin are
# kept out of every cell that repair adds or resizes.
proc ffu::prepare_timing {{tree_built 0}} {
    set ::clock_tree_built $tree_built
    ffu::read_constraints $::ffu::sdc
    ffu::set_wire_values
    source $::ffu::root/flow/lib/clock.tcl
    if {$tree_built} {
        set_propagated_clock [all_clocks]
        ffu::hook estimates
    }
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASRHQN*}
    set_routing_layers -signal $::ffu::signal_layers -clock $::ffu::clock_layers
}

# Hold repair with the kit's hold buffers (HB*xp67), which the dont-use
# list bars elsewhere. At FF and a light load HB4xp67 gives about 2.5
# times the delay of a BUFx2 for 1.4 times its area. With buffers alone
# the top took 7,764 hold cells, 11.3% of its cell area. A level may allow
# fewer of them (::ffu::hold_buffers); every one is barred again after.
# By default the repair also pads ends that meet the margin; a level may
# have it pad only the ends that miss it (::ffu::hold_misses_only), with
# the options of tools/hooks/hold_options.tcl.
set ::ffu::hold_buffers     {HB*xp67_ASAP7*}
set ::ffu::hold_misses_only 0

proc ffu::repair_hold {margin} {
    unset_dont_use $::ffu::hold_buffers
    ffu::hook hold_options
    repair_timing -hold -hold_margin $margin {*}[ffu::hold_options]
    set_dont_use {HB*xp67_ASAP7*}

    # A hold buffer is weak, and one that landed on a long net to two
    # memories gave a 376 ps slew against the 320 ps limit, so slew is
    # repaired again.
    repair_design -slew_margin 10 -cap_margin 10
}

# Direct loads of a net
proc ffu::report_fanout {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    puts "net $net_name drives $loads pins directly"
}

# Region utilization, fill left out
proc ffu::report_utilization {} {
    set region_area [ffu::region_area]
    set cell_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
            set cell_area [expr {$cell_area + [ffu::master_area $master]}]
        }
    }
    set memory_area [ffu::macro_area {fake*}]
    puts [format "utilization: region %.1f um2, cells %.1f um2, memories %.1f um2, %.1f%%" \
        $region_area $cell_area $memory_area \
        [expr {100.0 * ($cell_area + $memory_area) / $region_area}]]
}

# Worst setup and hold paths
proc ffu::report_paths {label} {
    file mkdir $::ffu::build/reports
    report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 \
        > $::ffu::build/reports/${label}_setup_slow.rpt
    report_checks -path_delay min -corner fast -digits 1 \
        > $::ffu::build/reports/${label}_hold_fast.rpt
    report_checks -path_delay max -corner slow -group_path_count 20 -format end \
        > $::ffu::build/reports/${label}_setup_ends.rpt
}

# Macro net length and slack
proc ffu::report_macro_nets {label macros {routed 0}} {
    set nets [dict create]
    set worst [dict create input inf output inf]
    foreach inst $macros {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {[llength $pin] == 0 || [get_property $pin is_clock]} {
                continue
            }
            dict set nets [$net getName] $net
            set kind [expr {[$iterm isOutputSignal] ? "output" : "input"}]
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && $slack < [dict get $worst $kind]} {
                dict set worst $kind $slack
            }
        }
    }
    set total 0.0
    set longest 0.0
    foreach {name net} $nets {
        if {$routed} {
            utl::redirectStringBegin
            report_wire_length -net [list $name] -global_route
            set text [utl::redirectStringEnd]
            set length 0.0
            regexp {([0-9.]+)\s*um} $text -> length
        } else {
            set length [ffu::net_hpwl $net]
        }
        set total [expr {$total + $length}]
        set longest [expr {max($longest, $length)}]
    }
    puts [format "macro nets %s: %d nets, %s length %.0f um, longest %.0f um, worst setup slack into the macros %.1f ps, out of them %.1f ps" \
        $label [dict size $nets] [expr {$routed ? "routed" : "half-perimeter"}] $total $longest \
        [dict get $worst input] [dict get $worst output]]
}

# Half-perimeter wire length
proc ffu::net_hpwl {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    if {[llength $boxes] < 2} {
        return 0.0
    }
    set x1 inf
    set y1 inf
    set x2 -inf
    set y2 -inf
    foreach box $boxes {
        set x1 [expr {min($x1, [$box xCenter])}]
        set y1 [expr {min($y1, [$box yCenter])}]
        set x2 [expr {max($x2, [$box xCenter])}]
        set y2 [expr {max($y2, [$box yCenter])}]
    }
    return [ffu::um [expr {$x2 - $x1 + $y2 - $y1}]]
}

# Clock arrivals and worst slew
proc ffu::report_clock_tree {label} {
    set pins [dict create registers {} macros {}]
    foreach pin [all_registers -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
            dict lappend pins registers $pin
        }
    }
    foreach inst [ffu::macros] {
        foreach iterm [$inst getITerms] {
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {[llength $pin] > 0 && [$iterm isInputSignal] && [get_property $pin is_clock]} {
                dict lappend pins macros $pin
            }
        }
    }
    set worst_slew 0.0
    dict for {group members} $pins {
        set arrivals {}
        foreach pin $members {
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival]} {
                lappend arrivals $arrival
                set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
            }
        }
        if {[llength $arrivals] == 0} {
            continue
        }
        set sorted [lsort -real $arrivals]
        puts [format "clock %s %s: %d pins, arrival %.1f to %.1f ps, mean %.1f ps" $label $group \
            [llength $sorted] [lindex $sorted 0] [lindex $sorted end] \
            [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]]
    }
    puts [format "clock %s: worst slew at a clock pin %.1f ps" $label $worst_slew]
}

# Router violations and wire length
proc ffu::report_route {label drc_report log} {
    if {![file exists $drc_report]} {
        ffu::fail "no report of the detailed route at $drc_report"
    }
    set violations 0
    set kinds [dict create]
    set file [open $drc_report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^violation type: (.*)$} $line -> kind]} {
            incr violations
            dict incr kinds $kind
        }
    }
    close $file
    set wire unknown
    set vias unknown
    regexp {Total wire length = ([0-9.]+) um} $log -> wire
    regexp {Total number of vias = ([0-9]+)} $log -> vias
    puts "route $label: $violations violations [dict get $kinds], wire $wire um, $vias vias"
    return $violations
}
