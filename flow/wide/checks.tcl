# ==========================================================================
# checks.tcl : stage checks of the wide levels
# ==========================================================================

# Loads of a net: input pins of cells, macros and blocks, and output ports
proc ffu::net_loads {net} {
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

# Whether a net ends on clock pins, which a net in the clock network does
# before the tree is built
proc ffu::clock_loads {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin] > 0 && [get_property $pin is_clock]} {
            return 1
        }
    }
    return 0
}

# Nets of the given kinds over the fanout limit, counted in the database,
# so that nets under case analysis count too. Before the tree, nets of the
# clock network are left to it.
proc ffu::require_fanout {kinds {tree_built 1}} {
    set over {}
    set worst 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni $kinds} {
            continue
        }
        set loads [ffu::net_loads $net]
        if {!$tree_built && $loads > $::ffu::max_fanout && [ffu::clock_loads $net]} {
            continue
        }
        set worst [expr {max($worst, $loads)}]
        if {$loads > $::ffu::max_fanout} {
            lappend over "[$net getName] ($loads)"
        }
    }
    puts "fanout [join $kinds /]: worst $worst loads, limit $::ffu::max_fanout"
    if {[llength $over] > 0} {
        ffu::fail "[llength $over] [join $kinds /] nets over $::ffu::max_fanout loads: [join [lrange $over 0 9] {, }]"
    }
}
