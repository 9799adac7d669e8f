# ==========================================================================
# scan_stitch.tcl : scan chains stitched by location after global placement
# ==========================================================================

source [file normalize [file dirname [info script]]/../flow/$::env(FFU_BLOCK)/setup.tcl]
ffu::open_stage gplace

set block [ord::get_db_block]

# Port and cell positions
proc port_x {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        ffu::fail "no port $name"
    }
    set box [$bterm getBBox]
    return [$box xCenter]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# Synchronizer first stage
proc is_sync_first_stage {name} {
    foreach pattern $::ffu::sync_first_stages {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Second synchronizer stage
proc sync_second_stage {first} {
    set net [[$first findITerm QN] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set frontier [list $net]
    for {set depth 0} {$depth < 2} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[$iterm isInputSignal] && [string match SDFH* $master] &&
                    [[$iterm getMTerm] getName] eq "D"} {
                    return $inst
                }
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return ""
}

# ==========================================================================
# Scan units, single flops and synchronizer pairs
# ==========================================================================

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set paired [dict create]
set units {}
foreach inst $flops {
    if {![is_sync_first_stage [$inst getName]]} {
        continue
    }
    set second [sync_second_stage $inst]
    if {$second eq ""} {
        ffu::fail "no second stage found behind synchronizer [$inst getName]"
    }
    dict set paired [$inst getName] 1
    dict set paired [$second getName] 1
    lappend units [list $inst $second]
}
foreach inst $flops {
    if {![dict exists $paired [$inst getName]]} {
        lappend units [list $inst]
    }
}

set chains [ffu::own_scan_chains]
set count  [llength $flops]
# An overfull netlist is still stitched, so that placement can go on, and
# the floorplan check fails it.
if {$count > $chains * $::ffu::chain_limit} {
    puts "scan stitch: $count scan flops overfill $chains chains of $::ffu::chain_limit"
}

# ==========================================================================
# Order by location
# ==========================================================================

# A unit stands where its last flop stands. That flop drives the next hop,
# and in a synchronizer pair it is the reset driver, whose net must not grow
# a long scan wire.
proc unit_x {unit} {
    return [lindex [center [lindex $unit end]] 0]
}

proc unit_y {unit} {
    return [lindex [center [lindex $unit end]] 1]
}

proc by_x {a b} {
    return [expr {[unit_x $a] < [unit_x $b] ? -1 : ([unit_x $a] > [unit_x $b] ? 1 : 0)}]
}

# Serpentine through bands of two rows, up or down, and across each band
# west to east and back in turn, so that no hop spans the strip
proc serpentine {units upward} {
    set band [ffu::dbu [expr {2 * $::ffu::row_height}]]
    set bands [dict create]
    foreach unit $units {
        dict lappend bands [expr {int([unit_y $unit]) / $band}] $unit
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$upward} {
        set keys [lreverse $keys]
    }
    set order {}
    set eastward 1
    foreach key $keys {
        set row [lsort -command by_x [dict get $bands $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set eastward [expr {!$eastward}]
    }
    return $order
}

# Chains ranked by scan_in position
proc by_pin_x {a b} {
    set xa [port_x "scan_in\[$a\]"]
    set xb [port_x "scan_in\[$b\]"]
    return [expr {$xa < $xb ? -1 : ($xa > $xb ? 1 : 0)}]
}
set chain_order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend chain_order $chain
}
set chain_order [lsort -command by_pin_x $chain_order]

# Strips of equal flop count, west to east. Each chain climbs the west
# half of its strip and comes back down the east half, so that it starts
# and ends near its pins on the south edge.
set units [lsort -command by_x $units]
set strips  {}
set members {}
set taken   0
foreach unit $units {
    lappend members $unit
    incr taken [llength $unit]
    if {[llength $strips] < $chains - 1 && $taken >= ([llength $strips] + 1) * $count / $chains} {
        lappend strips $members
        set members {}
    }
}
lappend strips $members

set stitched {}
for {set strip 0} {$strip < $chains} {incr strip} {
    set members [lindex $strips $strip]
    set half [expr {[llength $members] / 2}]
    set west [serpentine [lrange $members 0 [expr {$half - 1}]] 1]
    set east [serpentine [lrange $members $half end] 0]
    set order {}
    foreach unit [concat $west $east] {
        lappend order {*}$unit
    }

    # Chain end check
    if {[is_sync_first_stage [[lindex $order end] getName]]} {
        ffu::fail "chain of strip $strip would end on [[lindex $order end] getName]"
    }
    lappend stitched [lindex $chain_order $strip] $order
}

# ==========================================================================
# Connect
# ==========================================================================

# Flop output net, made if missing
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_qn"]
        $iterm connect $net
    }
    return $net
}

# Port freed of its constant
# Synthesis drives each constant output through a buffer from one tie
# cell. Once the port is taken over by the chain, that buffer and the
# tie are left without a load and are removed.
proc free_port {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    while {$net ne "" && [llength [$net getBTerms]] == 0} {
        set iterms [$net getITerms]
        if {[llength $iterms] == 0} {
            odb::dbNet_destroy $net
            break
        }
        if {[llength $iterms] > 1} {
            break
        }
        if {![[lindex $iterms 0] isOutputSignal]} {
            break
        }
        set inst [[lindex $iterms 0] getInst]
        set master [[$inst getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} {
            break
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# Stitch and report
set report [open $::ffu::build/reports/scan_chains.txt w]
foreach {chain order} $stitched {
    set in_port  [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $in_port connect $net
    }
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    free_port $out_port
    $out_port connect $net
    set hops 0
    for {set i 1} {$i < [llength $order]} {incr i} {
        lassign [center [lindex $order [expr {$i - 1}]]] x1 y1
        lassign [center [lindex $order $i]] x2 y2
        set hops [expr {$hops + abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    puts $report "chain $chain [llength $order] [lmap inst $order {$inst getName}]"
    puts [format "scan chain %d: %d flops, %.0f um between flops, from %s to %s" $chain [llength $order] \
        [ffu::um $hops] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

ffu::prepare_timing
ffu::require supply constrained
ffu::save_stage stitch
