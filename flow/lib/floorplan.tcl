# ==========================================================================
# floorplan.tcl : sizes, macros, rows, regions and pins
# ==========================================================================

# The macro grid is a whole number of rows (0.27), sites (0.054) and M4
# pitches (0.048), so that macro pins placed on it stay on their tracks.
namespace eval ffu {
    variable site       asap7sc7p5t
    variable row_height 0.270
    variable macro_grid 2.160
}

# --------------------------------------------------------------------------
# Arithmetic
# --------------------------------------------------------------------------

proc ffu::um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc ffu::dbu {um} {
    return [ord::microns_to_dbu $um]
}

proc ffu::round_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc ffu::round_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# --------------------------------------------------------------------------
# Netlist queries
# --------------------------------------------------------------------------

# Macros and blocks in name order
proc ffu::macros {{master_pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command ffu::compare_names $found]
}

proc ffu::compare_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

# RAMs first, then by name
proc ffu::compare_masters {a b} {
    set order [string compare [[$a getMaster] getName] [[$b getMaster] getName]]
    if {$order != 0} {
        return $order
    }
    return [ffu::compare_names $a $b]
}

proc ffu::master_area {master} {
    return [expr {[ffu::um [$master getWidth]] * [ffu::um [$master getHeight]]}]
}

proc ffu::macro_area {{master_pattern *}} {
    set area 0.0
    foreach inst [ffu::macros $master_pattern] {
        set area [expr {$area + [ffu::master_area [$inst getMaster]]}]
    }
    return $area
}

# Cell area after scan swap
proc ffu::scan_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            set area [expr {$area + [ffu::master_area [ffu::scan_master $inst]]}]
        }
    }
    return $area
}

# Master after the scan swap
proc ffu::scan_master {inst} {
    set master [$inst getMaster]
    set twin [ffu::scan_twin [$master getName]]
    if {$twin ne ""} {
        return [[ord::get_db] findMaster $twin]
    }
    return $master
}

proc ffu::scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

# Table of a macro
proc ffu::table_of {inst} {
    set name [$inst getName]
    dict for {table patterns} $::ffu::table_patterns {
        foreach pattern $patterns {
            if {[regexp -- $pattern $name]} {
                return $table
            }
        }
    }
    return ""
}

# --------------------------------------------------------------------------
# Macro placement
# --------------------------------------------------------------------------

# Fixed macro by lower-left corner
proc ffu::place_macro_at {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Lift a macro by the least amount that puts its pin centres on the tracks
# of their horizontal layer. A macro on its side has its pin edge at its
# width above its origin, which no row or site step keeps on the grid.
proc ffu::lift_to_tracks {inst layer_name} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid  [[$block findTrackGrid $layer] getGridY]
    set origin [lindex $grid 0]
    set step [expr {[lindex $grid 1] - $origin}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            break
        }
    }
    set y [[$iterm getBBox] yCenter]
    set offset [expr {($y - $origin) % $step}]
    if {$offset == 0} {
        return 0
    }
    lassign [$inst getLocation] x0 y0
    $inst setPlacementStatus PLACED
    $inst setLocation $x0 [expr {$y0 + $step - $offset}]
    $inst setPlacementStatus FIRM
    return [ffu::um [expr {$step - $offset}]]
}

# Pin edge of a macro
proc ffu::pin_side {inst} {
    set box [$inst getBBox]
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set sx [expr {$sx + [$pin xCenter]}]
        set sy [expr {$sy + [$pin yCenter]}]
        incr count
    }
    if {$count == 0} {
        return none
    }
    set cx [expr {$sx / $count}]
    set cy [expr {$sy / $count}]
    set distances [list \
        west  [expr {$cx - [$box xMin]}] \
        east  [expr {[$box xMax] - $cx}] \
        south [expr {$cy - [$box yMin]}] \
        north [expr {[$box yMax] - $cy}]]
    set best none
    set least inf
    foreach {side distance} $distances {
        if {$distance < $least} {
            set least $distance
            set best $side
        }
    }
    return $best
}

# Master sides to placed sides
proc ffu::side_map {inst} {
    set master [$inst getMaster]
    set w [$master getWidth]
    set h [$master getHeight]
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    set body [odb::Rect]
    $body init 0 0 $w $h
    $transform apply $body
    set map [dict create]
    foreach {side x1 y1 x2 y2} [list west -1 0 0 $h south 0 -1 $w 0 east $w 0 [expr {$w + 1}] $h north 0 $h $w [expr {$h + 1}]] {
        set probe [odb::Rect]
        $probe init $x1 $y1 $x2 $y2
        $transform apply $probe
        if {[$probe xMax] <= [$body xMin]} {
            dict set map $side west
        } elseif {[$probe xMin] >= [$body xMax]} {
            dict set map $side east
        } elseif {[$probe yMax] <= [$body yMin]} {
            dict set map $side south
        } else {
            dict set map $side north
        }
    }
    return $map
}

# Macro halo, given by its placed sides. It is kept in the master's
# frame, in which tapcell reads its margins too.
proc ffu::set_halo {inst west south east north} {
    set wanted [dict create west $west south $south east $east north $north]
    set margin [dict create]
    dict for {master_side placed_side} [ffu::side_map $inst] {
        dict set margin $master_side [ffu::dbu [dict get $wanted $placed_side]]
    }
    odb::dbBox_create $inst [dict get $margin west] [dict get $margin south] \
        [dict get $margin east] [dict get $margin north]
}

# Keep-out box, empty without halo
proc ffu::keepout {inst} {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        return ""
    }
    set stored [dict create west [$halo xMin] south [$halo yMin] east [$halo xMax] north [$halo yMax]]
    set placed [dict create]
    dict for {master_side placed_side} [ffu::side_map $inst] {
        dict set placed $placed_side [dict get $stored $master_side]
    }
    set box [$inst getBBox]
    set keep [odb::Rect]
    $keep init [expr {[$box xMin] - [dict get $placed west]}] [expr {[$box yMin] - [dict get $placed south]}] \
        [expr {[$box xMax] + [dict get $placed east]}] [expr {[$box yMax] + [dict get $placed north]}]
    return $keep
}

# --------------------------------------------------------------------------
# Units and regions
# --------------------------------------------------------------------------

# Unit of every standard cell. Flops keep their module path in their
# names, and other cells take, round by round, the unit that most of their
# neighbours on small nets belong to.
proc ffu::cell_units {} {
    set block [ord::get_db_block]
    set units [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [regexp {^(u_[a-z_]+[0-9]*)\.} [$inst getName] -> unit]} {
            dict set units [$inst getName] $unit
        }
    }
    for {set round 0} {$round < 20} {incr round} {
        set found [dict create]
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $units $name] || [[$inst getMaster] isBlock]} {
                continue
            }
            set votes [dict create]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_name [[$other getInst] getName]
                    if {[dict exists $units $other_name]} {
                        dict incr votes [dict get $units $other_name]
                    }
                }
            }
            set best ""
            set most 0
            dict for {unit count} $votes {
                if {$count > $most} {
                    set most $count
                    set best $unit
                }
            }
            if {$best ne ""} {
                dict set found $name $best
            }
        }
        if {[dict size $found] == 0} {
            break
        }
        set units [dict merge $units $found]
    }
    return $units
}

# Row area inside a box
proc ffu::row_area {x1 y1 x2 y2} {
    set area 0.0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set w [expr {min([$box xMax], [ffu::dbu $x2]) - max([$box xMin], [ffu::dbu $x1])}]
        set h [expr {min([$box yMax], [ffu::dbu $y2]) - max([$box yMin], [ffu::dbu $y1])}]
        if {$w > 0 && $h > 0} {
            set area [expr {$area + [ffu::um $w] * [ffu::um $h]}]
        }
    }
    return $area
}

# Inclusive region of given cells
proc ffu::make_region {name box members} {
    set block [ord::get_db_block]
    lassign $box x1 y1 x2 y2
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [ffu::dbu $x1] [ffu::dbu $y1] [ffu::dbu $x2] [ffu::dbu $y2]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "region %s: %d cells in %.2f %.2f %.2f %.2f, %.1f um2 of rows" \
        $name [llength $members] $x1 $y1 $x2 $y2 [ffu::row_area $x1 $y1 $x2 $y2]]
}

# --------------------------------------------------------------------------
# Rows
# --------------------------------------------------------------------------

# Core less the block row
proc ffu::region_area {} {
    set core [[ord::get_db_block] getCoreArea]
    set area [expr {[ffu::um [$core dx]] * [ffu::um [$core dy]]}]
    set blocks {}
    foreach inst [ffu::macros] {
        if {![string match fake* [[$inst getMaster] getName]]} {
            lappend blocks $inst
        }
    }
    if {[llength $blocks] == 0} {
        return $area
    }
    set x1 inf
    set x2 -inf
    set y1 inf
    foreach inst $blocks {
        set box [$inst getBBox]
        set x1 [expr {min($x1, [$box xMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y1 [expr {min($y1, [$box yMin])}]
    }
    return [expr {$area - [ffu::um [expr {$x2 - $x1}]] * [ffu::um [expr {[$core yMax] - $y1}]]}]
}

# Rows cut out of every macro keep-out, in the placed frame, and out of
# further boxes given in microns. tapcell's own cut reads its margins in
# the master's frame, which turns them for a macro on its side.
proc ffu::cut_rows_at_keepouts {{boxes {}}} {
    set block [ord::get_db_block]
    set keepouts {}
    foreach inst [ffu::macros] {
        set keep [ffu::keepout $inst]
        if {$keep eq ""} {
            set keep [$inst getBBox]
        }
        lappend keepouts $keep
    }
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set keep [odb::Rect]
        $keep init [ffu::dbu $x1] [ffu::dbu $y1] [ffu::dbu $x2] [ffu::dbu $y2]
        lappend keepouts $keep
    }
    set cut 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set pieces [list [list [$box xMin] [$box xMax]]]
        foreach keep $keepouts {
            if {[$keep yMin] >= [$box yMax] || [$keep yMax] <= [$box yMin]} {
                continue
            }
            set kept {}
            foreach piece $pieces {
                lassign $piece x1 x2
                if {[$keep xMax] <= $x1 || [$keep xMin] >= $x2} {
                    lappend kept $piece
                    continue
                }
                if {[$keep xMin] > $x1} {
                    lappend kept [list $x1 [$keep xMin]]
                }
                if {[$keep xMax] < $x2} {
                    lappend kept [list [$keep xMax] $x2]
                }
            }
            set pieces $kept
        }
        if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} {
            continue
        }
        set name    [$row getName]
        set site    [$row getSite]
        set step    [$site getWidth]
        set origin  [$box xMin]
        set y       [$box yMin]
        set orient  [$row getOrient]
        odb::dbRow_destroy $row
        incr cut
        set index 0
        foreach piece $pieces {
            lassign $piece x1 x2
            set first [expr {($x1 - $origin + $step - 1) / $step}]
            set last  [expr {($x2 - $origin) / $step}]
            if {$last - $first >= 4} {
                odb::dbRow_create $block ${name}_$index $site \
                    [expr {$origin + $first * $step}] $y $orient HORIZONTAL [expr {$last - $first}] $step
                incr index
            }
        }
    }
    return $cut
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Signal port bits, sorted
proc ffu::port_bits {pattern} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
            lappend bits $name
        }
    }
    return [lsort -dictionary $bits]
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# Chains follow the scan ports. The level's own chains take the lowest
# scan_in bits, and the chains of each hardened block the bits above them,
# block by block in name order.
proc ffu::scan_port_count {} {
    return [llength [ffu::port_bits {scan_in\[*\]}]]
}

proc ffu::block_scan_chains {inst} {
    set count 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[string match {scan_in\[*\]} [$mterm getName]]} {
            incr count
        }
    }
    return $count
}

proc ffu::own_scan_chains {} {
    set count [ffu::scan_port_count]
    foreach inst [ffu::macros] {
        incr count [expr {-[ffu::block_scan_chains $inst]}]
    }
    return $count
}

