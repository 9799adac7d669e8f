# ==========================================================================
# checks.tcl : stage checks that stop the flow
# ==========================================================================

# Macro placement legality
proc ffu::check_macro_placement {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros [ffu::macros]
    set faults 0
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "macro $name is [$inst getPlacementStatus], not fixed"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro $name lies outside the core"
            incr faults
        }
        lassign [$inst getLocation] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            puts "macro $name is off the manufacturing grid"
            incr faults
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                puts "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
                incr faults
            }
        }
    }
    return $faults
}

# Supply pin connections
proc ffu::check_supply_pins {} {
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq ""} {
                if {$faults < 20} {
                    puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                }
                incr faults
            } elseif {[$net getSigType] ne $kind} {
                puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
                incr faults
            }
        }
    }
    return $faults
}

# Power grid connectivity
proc ffu::check_grid {floorplanning} {
    set faults 0
    foreach net {VDD VSS} {
        set options [list -net $net -error_file $::ffu::build/reports/grid_$net.rpt]
        if {$floorplanning} {
            lappend options -floorplanning
        }
        if {[catch {check_power_grid {*}$options} message]} {
            puts "power grid of $net: $message"
            incr faults
        }
    }
    return $faults
}

# Listed checks, failing the stage
proc ffu::require {args} {
    file mkdir $::ffu::build/reports
    set failed {}
    foreach check $args {
        switch -- $check {
            macros {
                set faults [ffu::check_macro_placement]
            }
            supply {
                set faults [ffu::check_supply_pins]
            }
            grid {
                set faults [ffu::check_grid 1]
            }
            grid_placed {
                set faults [ffu::check_grid 0]
            }
            constrained {
                set faults [ffu::unconstrained_endpoints]
            }
            constrained_unstitched {
                set faults [ffu::unconstrained_endpoints 1]
            }
            default {
                ffu::fail "unknown check $check"
            }
        }
        puts "check $check: $faults faults"
        if {$faults > 0} {
            lappend failed $check
        }
    }
    if {[llength $failed] > 0} {
        if {[info exists ::env(FFU_STAGE)]} {
            write_db $::ffu::build/$::env(FFU_STAGE).failed.odb
        }
        ffu::fail "checks failed: $failed"
    }
}
