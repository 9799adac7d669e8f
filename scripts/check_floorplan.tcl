# ==========================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ==========================================================================

source [file normalize [file dirname [info script]]/../flow/$::env(FFU_BLOCK)/setup.tcl]

# ==========================================================================
# Targets
# ==========================================================================

# Targets of each level
set targets [dict create \
    ffu_slice [dict create \
        utilization 0.53 tolerance 0.03 max_layer M6 supply_layer M6 \
        chains 8 chain_limit 800 min_halo 0.5 min_pin_channel 5.0 \
        pin_sides {* south}] \
    ffu_top [dict create \
        utilization 0.53 tolerance 0.03 max_layer M7 supply_layer M9 \
        chains 12 chain_limit 800 min_halo 0.5 min_pin_channel 5.0 \
        pin_sides {meta_* west emb_* west fused_* east grad_* east * south} \
        max_channel 12.0 slices 4]]

# The wide derivative keeps each level's targets, and its top the outline
dict set targets ffu_slice_wide [dict get $targets ffu_slice]
dict set targets ffu_top_wide [dict merge [dict get $targets ffu_top] [dict create aspect {2.85 3.15}]]

# The 900 MHz grade keeps release 1.x's targets
dict set targets ffu_slice_fast [dict get $targets ffu_slice]
dict set targets ffu_top_fast [dict get $targets ffu_top]
set level [expr {[info exists ::ffu::level] ? $::ffu::level : $::ffu::block}]
set target [dict get $targets $level]

# Target value
proc target {key} {
    return [dict get $::target $key]
}

# ==========================================================================
# Load
# ==========================================================================

ffu::load_stage $::env(FFU_CHECK_STAGE)
if {[info exists ::env(FFU_CHECK_EDIT)] && $::env(FFU_CHECK_EDIT) ne ""} {
    puts "applying edits of $::env(FFU_CHECK_EDIT)"
    source $::env(FFU_CHECK_EDIT)
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set results {}

# Result line of an item
proc verdict {item faults detail} {
    if {$faults == 0} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
    }
    lappend ::results [list $item $faults]
}

# Box overlap
proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                  [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# Memories and slices
set memories {}
set slices {}
foreach inst [ffu::macros] {
    if {[[$inst getMaster] getName] eq "ffu_slice"} {
        lappend slices $inst
    } else {
        lappend memories $inst
    }
}

# ==========================================================================
# Flow settings
# ==========================================================================

set faults 0
set notes {}
if {abs($::ffu::utilization - [target utilization]) > 1e-6} {
    incr faults
    lappend notes "utilization set to $::ffu::utilization"
}
set own_chains [ffu::own_scan_chains]
if {$own_chains != [target chains]} {
    incr faults
    lappend notes "the scan ports give $own_chains chains of the level's own, the specification [target chains]"
}
if {$::ffu::chain_limit > [target chain_limit]} {
    incr faults
    lappend notes "chain limit set to $::ffu::chain_limit"
}
if {$::ffu::max_layer ne [target max_layer] ||
    [lindex [split $::ffu::signal_layers -] end] ne [target max_layer]} {
    incr faults
    lappend notes "top signal layer set to $::ffu::max_layer ($::ffu::signal_layers)"
}
verdict settings $faults [expr {$faults ? [join $notes ", "] : "utilization, chains and layer limits as planned"}]

# ==========================================================================
# Utilization of the region that holds cells and memories
# ==========================================================================

# Core less the slice row
set region_area [ffu::region_area]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "ffu_slice"} {
        continue
    }
    set used [expr {$used + [ffu::master_area $master]}]
}
set utilization [expr {$used / $region_area}]
set faults [expr {abs($utilization - [target utilization]) > [target tolerance]}]
verdict utilization $faults [format "%.1f%% of %.1f um2, target %.0f%% within %.0f points" \
    [expr {100 * $utilization}] $region_area \
    [expr {100 * [target utilization]}] [expr {100 * [target tolerance]}]]

# Die aspect, where the level has a target
if {[dict exists $target aspect]} {
    set die [$block getDieArea]
    set aspect [expr {double([$die dx]) / [$die dy]}]
    lassign [target aspect] low high
    verdict aspect [expr {$aspect < $low || $aspect > $high}] \
        [format "die %.3f x %.3f um, %.3f:1, target %.2f to %.2f" \
            [ffu::um [$die dx]] [ffu::um [$die dy]] $aspect $low $high]
}

# ==========================================================================
# Macro legality, halos and orientation
# ==========================================================================

verdict macro_legality [ffu::check_macro_placement] "inside the core, on the grid, fixed and apart"

# Memory halos kept clear
set faults 0
set notes {}
set keepouts {}
foreach inst $memories {
    set keep [ffu::keepout $inst]
    if {$keep eq ""} {
        incr faults
        lappend notes "[$inst getName] has no halo"
        continue
    }
    set box [$inst getBBox]
    set least [ffu::um [expr {min([$box xMin] - [$keep xMin], [$box yMin] - [$keep yMin],
                                  [$keep xMax] - [$box xMax], [$keep yMax] - [$box yMax])}]]
    if {$least < [target min_halo]} {
        incr faults
        lappend notes "[$inst getName] halo of $least um"
        continue
    }
    lappend keepouts $inst $keep
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $keep]} {
            incr faults
            lappend notes "row [$row getName] inside the halo of [$inst getName]"
            break
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    foreach {memory keep} $keepouts {
        if {[overlaps $box $keep]} {
            incr faults
            lappend notes "[$inst getName] inside the halo of [$memory getName]"
        }
    }
}
verdict halos $faults [expr {$faults ? [join [lrange $notes 0 4] ", "] : "[llength $memories] memories with halos, none entered"}]

# Room before a pin edge
proc room_in_front {inst side} {
    set box  [$inst getBBox]
    set core [[ord::get_db_block] getCoreArea]
    switch -- $side {
        west  {set room [expr {[$box xMin] - [$core xMin]}]}
        east  {set room [expr {[$core xMax] - [$box xMax]}]}
        south {set room [expr {[$box yMin] - [$core yMin]}]}
        north {set room [expr {[$core yMax] - [$box yMax]}]}
        default {return 0}
    }
    foreach other $::memories {
        if {$other eq $inst} {
            continue
        }
        set obox [$other getBBox]
        set across_x [expr {[$obox yMin] < [$box yMax] && [$box yMin] < [$obox yMax]}]
        set across_y [expr {[$obox xMin] < [$box xMax] && [$box xMin] < [$obox xMax]}]
        if {$side eq "west" && $across_x && [$obox xMax] <= [$box xMin]} {
            set room [expr {min($room, [$box xMin] - [$obox xMax])}]
        } elseif {$side eq "east" && $across_x && [$obox xMin] >= [$box xMax]} {
            set room [expr {min($room, [$obox xMin] - [$box xMax])}]
        } elseif {$side eq "south" && $across_y && [$obox yMax] <= [$box yMin]} {
            set room [expr {min($room, [$box yMin] - [$obox yMax])}]
        } elseif {$side eq "north" && $across_y && [$obox yMin] >= [$box yMax]} {
            set room [expr {min($room, [$obox yMin] - [$box yMax])}]
        }
    }
    return [ffu::um $room]
}

set faults 0
set notes {}
foreach inst $memories {
    set side [ffu::pin_side $inst]
    set room [room_in_front $inst $side]
    if {$room < [target min_pin_channel]} {
        incr faults
        lappend notes "[$inst getName] ([$inst getOrient]) faces $side with [format %.2f $room] um"
    }
    # Upright memories at the top
    if {[llength $slices] > 0 && $side ni {east west}} {
        incr faults
        lappend notes "[$inst getName] faces $side"
    }
}
foreach inst $slices {
    if {[$inst getOrient] ne "R0"} {
        incr faults
        lappend notes "[$inst getName] is [$inst getOrient]"
    }
}
verdict orientation $faults [expr {$faults ? [join $notes ", "] : "every memory faces a channel, every slice R0"}]

# ==========================================================================
# Slice row and channels at the top
# ==========================================================================

if {[dict exists $target slices]} {
    set faults 0
    set notes {}
    set row [lsort -integer -index 1 [lmap inst $slices {list $inst [[$inst getBBox] xMin]}]]
    if {[llength $row] != [target slices]} {
        incr faults
        lappend notes "[llength $row] slices"
    }
    set widths {}
    for {set i 1} {$i < [llength $row]} {incr i} {
        set left  [[lindex $row [expr {$i - 1}] 0] getBBox]
        set right [[lindex $row $i 0] getBBox]
        set channel [ffu::um [expr {[$right xMin] - [$left xMax]}]]
        lappend widths [format %.2f $channel]
        if {$channel > [target max_channel] || $channel <= 0} {
            incr faults
        }
        if {[$left yMax] != [$right yMax]} {
            incr faults
            lappend notes "slices not in one row"
        }
    }
    verdict channels $faults "channels $widths um, at most [target max_channel] [join $notes {, }]"
}

# ==========================================================================
# Port stages in their bands
# ==========================================================================

if {[llength $slices] > 0} {
    set faults 0
    set notes {}
    set held 0
    foreach slice $slices {
        regexp {([0-9]+)$} [$slice getName] -> index
        set group [$block findGroup u_port$index]
        if {$group eq "NULL"} {
            incr faults
            lappend notes "no group u_port$index"
            continue
        }
        set sbox [$slice getBBox]
        foreach inst [$group getInsts] {
            set box [$inst getBBox]
            if {[$box xMin] < [$sbox xMin] || [$box xMax] > [$sbox xMax] || [$box yMax] > [$sbox yMin]} {
                incr faults
                lappend notes "[$inst getName] not under [$slice getName]"
            }
            incr held
        }
    }
    verdict port_stages $faults [expr {$faults ? [join [lrange $notes 0 4] ", "] : "$held port stage cells under their slices"}]
}

# ==========================================================================
# Pins on their edges
# ==========================================================================

# Die edge of a pin
proc pin_edge {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box yMin] <= [$die yMin]} {return south}
    if {[$box yMax] >= [$die yMax]} {return north}
    if {[$box xMin] <= [$die xMin]} {return west}
    if {[$box xMax] >= [$die xMax]} {return east}
    return inside
}

set faults 0
set notes {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$bterm getName]
    set wanted ""
    foreach {pattern side} [target pin_sides] {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    set edge [pin_edge $bterm]
    incr counted
    if {$edge ne $wanted} {
        incr faults
        lappend notes "$name on $edge, not $wanted"
    }
}
verdict pin_sides $faults [expr {$faults ? [join [lrange $notes 0 4] ", "] : "$counted pins on their edges"}]

# ==========================================================================
# Layers
# ==========================================================================

set tech [[ord::get_db] getTech]
set max_level  [[$tech findLayer [target max_layer]] getRoutingLevel]
set supply_top [[$tech findLayer [target supply_layer]] getRoutingLevel]
set faults 0
set notes {}
if {[$block getMaxRoutingLayer] > $max_level} {
    incr faults
    lappend notes "routing allowed up to level [$block getMaxRoutingLayer]"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_top : $max_level}]
            if {$level > $limit} {
                incr faults
                lappend notes "[$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        foreach shape [$wire getShapes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $max_level} {
                incr faults
                lappend notes "[$net getName] wired on [$layer getName]"
                break
            }
        }
    }
}
if {[$block getMaxRoutingLayer] > 0 && $::ffu::block eq "ffu_slice"} {
    set supply_pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne [target supply_layer]} {
                        incr faults
                        lappend notes "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
                    }
                    incr supply_pins
                }
            }
        }
    }
    if {$supply_pins == 0} {
        incr faults
        lappend notes "no supply pins"
    }
}
verdict layers $faults [expr {$faults ? [join [lrange $notes 0 4] ", "] : "signals up to [target max_layer], supply pins up to [target supply_layer]"}]

# ==========================================================================
# Scan chains, traced through the netlist
# ==========================================================================

# Next chain flop or port
proc chain_step {net out_name} {
    set frontier [list $net]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            if {[reaches_port $net $out_name]} {
                return port
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                    return $inst
                }
                if {[regexp {^(BUF|INV|HB)} $master]} {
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

# Net reaches an instance pin
proc reaches_pin {net inst pin} {
    set frontier [list $net]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $inst && [[$iterm getMTerm] getName] eq $pin} {
                    return 1
                }
                set master [[[$iterm getInst] getMaster] getName]
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
                    foreach out [[$iterm getInst] getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return 0
}

# Net on a named port
proc reaches_port {net name} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
            return 1
        }
    }
    return 0
}

# Scan flop count
set all_scan 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr all_scan
    }
}

# Chains from scan_in to scan_out
set faults 0
set notes {}
set lengths {}
set seen [dict create]
for {set chain 0} {$chain < $own_chains} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_name "scan_out\[$chain\]"
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
        incr faults
        lappend notes "chain $chain has no input net"
        continue
    }
    set net [$in_port getNet]
    set length 0
    set last ""
    set ended 0
    while {1} {
        set step [chain_step $net $out_name]
        if {$step eq "port"} {
            set ended 1
            break
        }
        if {$step eq "" || [dict exists $seen [$step getName]]} {
            break
        }
        dict set seen [$step getName] 1
        incr length
        set last $step
        set net [[$step findITerm QN] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    lappend lengths $length
    if {!$ended} {
        incr faults
        lappend notes "chain $chain breaks after $length flops"
    }
    if {$length > [target chain_limit] || $length == 0} {
        incr faults
        lappend notes "chain $chain holds $length flops"
    }
    if {$last ne ""} {
        foreach pattern $::ffu::sync_first_stages {
            if {[string match $pattern [$last getName]]} {
                incr faults
                lappend notes "chain $chain ends on synchronizer stage [$last getName]"
            }
        }
    }
}
if {[dict size $seen] != $all_scan} {
    incr faults
    lappend notes "[expr {$all_scan - [dict size $seen]}] of $all_scan scan flops on no chain"
}
verdict scan_chains $faults [expr {$faults ? [join [lrange $notes 0 9] ", "] : "[llength $lengths] chains of $lengths flops, all $all_scan scan flops"}]

# Slice chains on top ports
if {[llength $slices] > 0} {
    set faults 0
    set notes {}
    set passed 0
    foreach inst $slices {
        regexp {([0-9]+)$} [$inst getName] -> index
        for {set chain 0} {$chain < [ffu::block_scan_chains $inst]} {incr chain} {
            set port [expr {$own_chains + [ffu::block_scan_chains $inst] * $index + $chain}]
            set in_net  [[$block findBTerm "scan_in\[$port\]"] getNet]
            set out_net [[$inst findITerm "scan_out\[$chain\]"] getNet]
            if {$in_net eq "NULL" || ![reaches_pin $in_net $inst "scan_in\[$chain\]"]} {
                incr faults
                lappend notes "scan_in\[$port\] does not reach [$inst getName]/scan_in\[$chain\]"
            } else {
                incr passed
            }
            if {$out_net eq "NULL" || [chain_step $out_net "scan_out\[$port\]"] ne "port"} {
                incr faults
                lappend notes "[$inst getName]/scan_out\[$chain\] does not reach scan_out\[$port\]"
            } else {
                incr passed
            }
        }
    }
    verdict slice_chains $faults [expr {$faults ? [join [lrange $notes 0 4] ", "] : "$passed slice scan pins on their top ports"}]
}

# ==========================================================================
# Verdict
# ==========================================================================

set failed [lsearch -all -inline -index 1 -not $results 0]
if {[llength $failed] > 0} {
    puts "floorplan check failed: [lmap item $failed {lindex $item 0}]"
    exit 1
}
puts "floorplan check passed"
