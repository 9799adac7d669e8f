# ==========================================================================
# vt.tcl : threshold swaps on failing paths of a fast level
# ==========================================================================

source [file dirname [info script]]/../$::env(FFU_BLOCK)/setup.tcl

switch -- $::env(FFU_STAGE) {
    vt_place {
        ffu::open_stage place
        ffu::prepare_timing
        estimate_parasitics -placement
    }
    vt_route {
        ffu::open_stage droute
        ffu::prepare_timing 1

        # Each corner reads the extraction from a file, as in the final
        # stage. Timed in the session that extracted, the slice read 55 ps
        # more setup slack than the same wires read back.
        extract_parasitics -ext_model_file $::ffu::platform/rcx_patterns.rules
        file mkdir $::ffu::build/reports
        write_spef $::ffu::build/reports/vt_route.spef
        foreach corner {slow fast} {
            read_spef -corner $corner $::ffu::build/reports/vt_route.spef
        }
    }
    default {
        ffu::fail "vt.tcl runs stage vt_place or vt_route, not $::env(FFU_STAGE)"
    }
}

set block [ord::get_db_block]

# ==========================================================================
# Flavours
# ==========================================================================

proc flavour_of {inst} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
        return $flavour
    }
    return ""
}

# Standard cells by flavour, fill and taps left out
proc flavour_counts {} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
            continue
        }
        set flavour [flavour_of $inst]
        if {$flavour ne ""} {
            dict incr counts $flavour
        }
    }
    return $counts
}

proc report_flavours {label} {
    set counts [flavour_counts]
    set total [tcl::mathop::+ {*}[dict values $counts]]
    puts [format "flavours %-6s cells %6d   RVT %6d (%4.1f%%)   LVT %6d (%4.1f%%)   SLVT %6d (%4.1f%%)" \
        $label $total \
        [dict get $counts R] [expr {100.0 * [dict get $counts R] / $total}] \
        [dict get $counts L] [expr {100.0 * [dict get $counts L] / $total}] \
        [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
    return $counts
}

# ==========================================================================
# Registers kept out of SLVT, registers held at LVT
# ==========================================================================

# Registers at the ports (the first ones after each input and the last
# ones before each output), and at the top the registers that talk to a
# slice pin, which carry the broadcast and reassembly paths.
proc boundary_registers {with_ports with_slices} {
    set inputs {}
    set outputs {}
    if {$with_ports} {
        set inputs [all_inputs -no_clocks]
        set outputs [all_outputs]
    }
    if {$with_slices} {
        foreach inst [ffu::macros ffu_slice] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
                if {[$iterm isInputSignal]} {
                    lappend outputs {*}$pin
                } else {
                    lappend inputs {*}$pin
                }
            }
        }
    }
    set names {}
    if {[llength $inputs] > 0} {
        lappend names {*}[get_fanout -from $inputs -endpoints_only -only_cells]
    }
    if {[llength $outputs] > 0} {
        lappend names {*}[get_fanin -to $outputs -startpoints_only -only_cells]
    }
    set insts {}
    foreach name [lsort -unique [lmap cell $names {get_full_name $cell}]] {
        set inst [[ord::get_db_block] findInst $name]
        if {$name ne "" && $inst ne "NULL" && ![[$inst getMaster] isBlock]} {
            lappend insts $inst
        }
    }
    return $insts
}

proc swap_flavour {inst to} {
    set name [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] _ASAP7_75t_$to]
    set cell [get_lib_cells -quiet */$name]
    if {[llength $cell] == 0} {
        return 0
    }
    replace_cell [get_cells [$inst getName]] [lindex $cell 0]
    return 1
}

# ==========================================================================
# Swaps
# ==========================================================================

# Every cell of each path that misses the margin at the slow corner moves
# from one flavour to the next, round by round, until no path misses or no
# cell is left to move. A budget bounds the cells moved. A port limits the
# paths to those that end or start there.
proc swap_failing {from to margin budget keep {port ""}} {
    set changed 0
    set ends {}
    if {$port ne ""} {
        set object [get_ports $port]
        set ends [expr {[get_property $object direction] eq "output" ? [list -to $object] : [list -from $object]}]
    }
    for {set round 1} {$round <= 12 && $changed < $budget} {incr round} {
        set paths [find_timing_paths -path_delay max -corner slow -sort_by_slack \
            -group_path_count 20000 -endpoint_path_count 1 -slack_max $margin {*}$ends]
        if {[llength $paths] == 0} {
            break
        }
        set moved 0
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
                if {$inst eq "NULL" || [flavour_of $inst] ne $from || [dict exists $keep [$inst getName]] ||
                    [$inst isDoNotTouch]} {
                    continue
                }

                # A hold buffer on a setup path keeps its flavour, since
                # its delay is its purpose: a swapped one left a scan input
                # 5.3 ps short of hold in flat timing (record R27).
                if {[string match HB* [[$inst getMaster] getName]]} {
                    continue
                }
                if {$changed >= $budget} {
                    break
                }
                if {[swap_flavour $inst $to]} {
                    incr moved
                    incr changed
                }
            }
        }
        puts [format "swap %s to %s%s, round %d: %d paths under %.0f ps, %d cells moved" \
            $from $to [expr {$port eq "" ? "" : " at $port"}] $round [llength $paths] $margin $moved]
        if {$moved == 0} {
            break
        }
    }
    return $changed
}

ffu::report_timing_summary "$::env(FFU_STAGE) before"
set before [report_flavours before]

# Port registers of a level that asks for them start in LVT
set lvt_ports 0
if {[info exists ::ffu::lvt_port_registers] && $::ffu::lvt_port_registers} {
    foreach inst [boundary_registers 1 0] {
        if {[flavour_of $inst] eq "R" && [swap_flavour $inst L]} {
            incr lvt_ports
        }
    }
    puts "port registers moved to LVT: $lvt_ports"
}

# LVT first, on every cell of a failing path
set to_lvt [swap_failing R L $::ffu::vt_setup_margin 1000000 [dict create]]
ffu::report_timing_summary "$::env(FFU_STAGE) after LVT"

# SLVT where LVT is not enough, within the share and never on the kept
# registers: the port registers where the level asks (the slice), and at
# the top the registers at the slice pins
set keep [dict create]
set keep_slices [expr {[llength [ffu::macros ffu_slice]] > 0}]
if {$::ffu::slvt_keep_ports || $keep_slices} {
    foreach inst [boundary_registers $::ffu::slvt_keep_ports $keep_slices] {
        dict set keep [$inst getName] 1
    }
}
set counts [flavour_counts]
set total [tcl::mathop::+ {*}[dict values $counts]]
set budget [expr {int($::ffu::slvt_share * $total) - [dict get $counts SL]}]
puts "SLVT: [dict size $keep] registers kept out, room for $budget cells"
set to_slvt [swap_failing L SL $::ffu::vt_setup_margin [expr {max($budget, 0)}] $keep]

# Ports whose paths a level times with a larger margin, where the stage
# timing of the level alone reads them better than flat timing across both
# levels does (the top's setup.tcl)
if {[info exists ::ffu::vt_port_margins]} {
    dict for {port margin} $::ffu::vt_port_margins {
        incr to_lvt [swap_failing R L $margin 1000000 [dict create] $port]
        set left [expr {int($::ffu::slvt_share * $total) - [dict get [flavour_counts] SL]}]
        incr to_slvt [swap_failing L SL $margin [expr {max($left, 0)}] $keep $port]
    }
}

ffu::report_timing_summary "$::env(FFU_STAGE) after"
set after [report_flavours after]
puts "threshold swaps $::env(FFU_STAGE): $lvt_ports port registers to LVT, $to_lvt cells RVT to LVT, $to_slvt cells LVT to SLVT"
foreach inst [dict keys $keep] {
    if {[flavour_of [$block findInst $inst]] eq "SL"} {
        ffu::fail "kept register $inst took SLVT"
    }
}

ffu::report_paths $::env(FFU_STAGE)
ffu::require supply
ffu::save_stage $::env(FFU_STAGE)
