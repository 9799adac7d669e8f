# ==========================================================================
# common.tcl : shared steps of the ECOs on release 1.0
# ==========================================================================

namespace eval eco {
    variable fanout_sdc $::ffu::root/constraints/ffu.fanout.sdc
    variable max_fanout 0
}

# Fanout limit
set channel [open $eco::fanout_sdc]
if {![regexp -line {^set_max_fanout\s+([0-9]+)\s} [read $channel] -> eco::max_fanout]} {
    ffu::fail "no set_max_fanout in $eco::fanout_sdc"
}
close $channel

# Slice views of the slice's ECO, at the top
if {$::ffu::block eq "ffu_top"} {
    if {![info exists ::env(FFU_SLICE_VIEWS)] || $::env(FFU_SLICE_VIEWS) eq ""} {
        ffu::fail "the top's ECO needs the slice views of the slice's ECO in FFU_SLICE_VIEWS"
    }
    set ::ffu::slice_views [file normalize $::env(FFU_SLICE_VIEWS)]
    set ::ffu::slice_lef   $::ffu::slice_views/ffu_slice.lef
    set ::ffu::slice_libs  [dict create \
        slow [list $::ffu::slice_views/ffu_slice_SS.lib] \
        fast [list $::ffu::slice_views/ffu_slice_FF.lib]]
}

proc eco::read_timing {} {
    if {$::ffu::block eq "ffu_top"} {
        ffu::read_timing $::ffu::macro_masters $::ffu::slice_libs
    } else {
        ffu::read_timing $::ffu::macro_masters
    }
}

# --------------------------------------------------------------------------
# Fanout
# --------------------------------------------------------------------------

# Loads of a net: input pins of cells and macros, and output ports
proc eco::loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    return $loads
}

# Signal and clock nets over the limit, counted in the database, so that
# nets under case analysis count too
proc eco::nets_over {limit} {
    set over {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [eco::loads $net] > $limit} {
            lappend over $net
        }
    }
    return $over
}

# Fanout violations that the timer reports
proc eco::timer_violations {} {
    utl::redirectStringBegin
    report_check_types -max_fanout -violators
    set text [utl::redirectStringEnd]
    return [regexp -all -line {\(VIOLATED\)} $text]
}

proc eco::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return "[$bterm getName] port"
        }
    }
    return "none"
}

proc eco::list_nets {nets file} {
    set channel [open $file w]
    puts $channel [format "%-40s %-6s %-6s %s" net loads kind driver]
    foreach net $nets {
        puts $channel [format "%-40s %-6d %-6s %s" [$net getName] [eco::loads $net] \
            [$net getSigType] [eco::driver $net]]
    }
    close $channel
}

# --------------------------------------------------------------------------
# Cells of the start database
# --------------------------------------------------------------------------

# Name, master and place of every placed cell, fill aside
proc eco::placed_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [$master isBlock]} {
            continue
        }
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
    }
    return $cells
}

proc eco::lock_cells {cells} {
    set block [ord::get_db_block]
    foreach name [dict keys $cells] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc eco::unlock_cells {cells} {
    set block [ord::get_db_block]
    dict for {name record} $cells {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [lindex $record 3]
        }
    }
}

proc eco::new_cells {cells} {
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER" && ![dict exists $cells [$inst getName]]} {
            lappend added $inst
        }
    }
    return $added
}

# Nets with a new, resized or moved cell on them. Their old wires no longer
# reach every pin, so they are routed again.
proc eco::changed_nets {cells} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [$master isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[dict exists $cells $name]} {
            lassign [dict get $cells $name] before x y
            if {$before eq [$master getName] && [list $x $y] eq [$inst getLocation]} {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}

# --------------------------------------------------------------------------
# Cloned drivers
# --------------------------------------------------------------------------

# Registers, clock gates and latches keep their names and are never cloned
set eco::unclonable {DFF* SDF* ICG* DHL* DLL* DFFASR*}

# A combinational cell with one output whose net is over the limit gets
# copies, each driving a band of the loads along the longer side of
# their spread. A copy keeps the logic depth, where a buffer would add a
# stage to every path through the net. Nets whose driver can't be copied
# are left to repair_design, which buffers them.
proc eco::clone_drivers {limit} {
    variable unclonable
    set block [ord::get_db_block]
    set cloned 0
    foreach net [eco::nets_over $limit] {
        set driver NULL
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT"} {
                incr outputs
            }
        }
        set skip [expr {[$master isBlock] || $outputs != 1}]
        foreach pattern $unclonable {
            if {[string match $pattern [$master getName]]} {
                set skip 1
            }
        }
        if {$skip} {
            continue
        }

        # Bands of loads along the longer side
        set xs {}
        set ys {}
        foreach iterm $loads {
            lappend xs [[$iterm getBBox] xCenter]
            lappend ys [[$iterm getBBox] yCenter]
        }
        set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set keyed {}
        foreach iterm $loads x $xs y $ys {
            lappend keyed [list [expr {$width >= $height ? $x : $y}] $iterm $x $y]
        }
        set keyed [lsort -integer -index 0 $keyed]
        set copies [expr {int(ceil([llength $loads] / double($limit)))}]
        set size [expr {int(ceil([llength $loads] / double($copies)))}]

        for {set copy 1} {$copy < $copies} {incr copy} {
            set name [$inst getName]_copy$copy
            set clone [odb::dbInst_create $block $master $name]
            set clone_net [odb::dbNet_create $block [$net getName]_copy$copy]
            $clone_net setSigType [$net getSigType]
            foreach iterm [$inst getITerms] {
                set target [$clone findITerm [[$iterm getMTerm] getName]]
                if {[$iterm isOutputSignal]} {
                    $target connect $clone_net
                } elseif {[$iterm getNet] ne "NULL"} {
                    $target connect [$iterm getNet]
                }
            }
            set band [lrange $keyed [expr {$copy * $size}] [expr {($copy + 1) * $size - 1}]]
            set x 0
            set y 0
            foreach entry $band {
                lassign $entry - iterm load_x load_y
                $iterm disconnect
                $iterm connect $clone_net
                incr x $load_x
                incr y $load_y
            }
            $clone setOrient [$inst getOrient]
            $clone setLocation [expr {$x / [llength $band]}] [expr {$y / [llength $band]}]
            $clone setPlacementStatus PLACED
            incr cloned
        }
        puts [format "clone %-32s %-24s %3d loads, %d drivers" [$net getName] [$master getName] \
            [llength $loads] $copies]
    }
    return $cloned
}
