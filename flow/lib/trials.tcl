# ==========================================================================
# trials.tcl : routed trials of a floorplan before it is trusted
# ==========================================================================

# Report file of a trial
proc ffu::trial_report {name} {
    file mkdir $::ffu::build/reports
    return $::ffu::build/reports/trial_$name.rpt
}

# Grid with placed cells
proc ffu::trial_power_grid {} {
    foreach net {VDD VSS} {
        set failed [catch {check_power_grid -net $net -error_file [ffu::trial_report grid_$net]} message]
        puts "trial power_grid $net: [expr {$failed ? "FAILED $message" : "connected"}]"
    }
}

# Pin access points
proc ffu::trial_pin_access {{options {}}} {
    utl::teeStringBegin
    set failed [catch {pin_access {*}$options} message]
    set log [utl::teeStringEnd]
    set report [open [ffu::trial_report pin_access] w]
    puts $report $log
    close $report
    set missing 0
    regexp {#stdCellPinNoAp\s*=\s*([0-9]+)} $log -> missing
    puts "trial pin_access: $missing pins without access points ([expr {$failed ? "failed" : "passed"}])"
}

# Global route and congested gcells
proc ffu::trial_global_route {label boxes} {
    set congestion [ffu::trial_report ${label}_congestion]
    file delete $congestion
    utl::teeStringBegin
    global_route -allow_congestion -verbose -congestion_report_file $congestion
    set log [utl::teeStringEnd]
    set report [open [ffu::trial_report $label] w]
    puts $report $log
    close $report

    set overflow unknown
    set usage unknown
    regexp {Total\s+[0-9]+\s+[0-9]+\s+([0-9.]+%)\s+([0-9]+)\s*/\s*([0-9]+)\s*/\s*([0-9]+)} $log -> usage h v overflow
    set tightest unknown
    regexp {Tightest area ([^\n]*)} $log -> tightest

    set gcells {}
    if {[file exists $congestion]} {
        set file [open $congestion]
        foreach line [split [read $file] "\n"] {
            if {[regexp {\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)\s*\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)} $line -> a b c d]} {
                lappend gcells [list $a $b $c $d]
            }
        }
        close $file
    }
    set counts {}
    foreach {name box} $boxes {
        lassign $box x1 y1 x2 y2
        set inside 0
        foreach gcell $gcells {
            lassign $gcell a b c d
            if {$a < $x2 && $c > $x1 && $b < $y2 && $d > $y1} {
                incr inside
            }
        }
        lappend counts "$name [format {%.1f %.1f %.1f %.1f} {*}$box]: $inside"
    }
    puts "trial $label: usage $usage, total overflow $overflow, congested gcells in [join $counts {, }]; tightest $tightest"
}

# Detailed route of the nets on the given macros alone. Every other signal
# net is dropped from this session, so the route shows how the macro pins
# are reached through the channels.
proc ffu::trial_route_macro_nets {label macros {options {}}} {
    set block [ord::get_db_block]
    set keep [dict create]
    foreach inst $macros {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set keep [$net getName] 1
            }
        }
    }
    set dropped 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK RESET SCAN ANALOG TIEOFF} && ![dict exists $keep [$net getName]]} {
            odb::dbNet_destroy $net
            incr dropped
        }
    }
    global_route -allow_congestion
    set drc [ffu::trial_report ${label}_drc]
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc -droute_end_iter 20 {*}$options} message]
    set log [utl::teeStringEnd]
    set report [open [ffu::trial_report $label] w]
    puts $report $log
    close $report
    set counts [regexp -all -inline {Number of violations = ([0-9]+)} $log]
    set violations [expr {[llength $counts] ? [lindex $counts end] : "unknown"}]
    set kinds ""
    regexp {Violations left: ([^\n]*)} $log -> kinds
    set no_access [llength [regexp -all -inline {No access point for} $log]]
    regexp {([0-9]+) pins have none} $log -> no_access
    puts "trial $label: [dict size $keep] macro nets routed alone ($dropped others dropped), $no_access pins without access, $violations violations left $kinds[expr {$failed ? ", route failed: $message" : ""}]"
}

# Shift a macro east by the least amount that puts its pin centres on the
# tracks of a vertical layer. A macro turned on its side has its pins on a
# horizontal edge, and they are reached from the vertical layer above.
proc ffu::shift_to_tracks {inst layer_name} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid  [[$block findTrackGrid $layer] getGridX]
    set origin [lindex $grid 0]
    set step [expr {[lindex $grid 1] - $origin}]
    set offsets {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lappend offsets [expr {([[$iterm getBBox] xCenter] - $origin) % $step}]
        }
    }
    set offsets [lsort -unique -integer $offsets]
    if {[llength $offsets] != 1} {
        ffu::fail "[$inst getName]: pin centres lie at [llength $offsets] offsets from the $layer_name tracks"
    }
    set offset [lindex $offsets 0]
    if {$offset == 0} {
        return 0
    }
    lassign [$inst getLocation] x0 y0
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x0 + $step - $offset}] $y0
    $inst setPlacementStatus $status
    return [ffu::um [expr {$step - $offset}]]
}

# Each signal pin of a turned macro is extended out of its obstruction by
# a wire of the pin's width on the pin layer, drawn from the pin centre
# straight out across the pin edge by the given length, with a via to the
# layer above at its end. Returns the number of pins extended.
proc ffu::draw_pin_stubs {macros layer_name via_name length} {
    set tech  [[ord::get_db] getTech]
    set layer [$tech findLayer $layer_name]
    set via   [$tech findVia $via_name]
    set reach [ffu::dbu $length]
    set count 0
    foreach inst $macros {
        set side [ffu::pin_side $inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [$iterm getBBox]
            set x [$pin xCenter]
            set y [$pin yCenter]
            switch -- $side {
                north { set end [list $x [expr {$y + $reach}]] }
                south { set end [list $x [expr {$y - $reach}]] }
                default { ffu::fail "[$inst getName]: stubs only for pins on a north or south edge" }
            }
            set wire [$net getWire]
            if {$wire eq "NULL"} {
                set wire [odb::dbWire_create $net]
            }
            set encoder [odb::dbWireEncoder]
            $encoder append $wire
            $encoder newPath $layer FIXED
            $encoder addPoint $x $y
            $encoder addPoint {*}$end
            $encoder addTechVia $via
            $encoder end
            incr count
        }
    }
    return $count
}
