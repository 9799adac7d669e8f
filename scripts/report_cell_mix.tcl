# ==========================================================================
# report_cell_mix.tcl : hold buffer area and SLVT share of a level
# ==========================================================================

source [file dirname [info script]]/report_common.tcl

set level    [check::env FFU_BLOCK]
set database [check::env FFU_DATABASE]
set figures  [check::path [check::env FFU_FIGURES]]

# Limits in percent
set hold_area_limit 10.0
set slvt_limit      28.0

check::begin cell-mix $level [check::short $database]
check::open_level $level $database {slow SS}

# ==========================================================================
# Count
# ==========================================================================

# Hold repair names each buffer it inserts hold<N>. Buffers that later
# steps rename, resize into another function or take out are not seen, nor
# are hold fixes made by sizing or by hand under another name.
proc is_hold_buffer {inst} {
    return [expr {[regexp {^hold[0-9]+$} [$inst getName]] &&
                  [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}]
}

# Logic cells only
proc is_logic_cell {master} {
    return [expr {![$master isBlock] &&
                  [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL} &&
                  ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

set count [dict create cells 0 area 0.0 hold_cells 0 hold_area 0.0 slvt_cells 0 slices 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "ffu_slice"} {
        dict incr count slices
        continue
    }
    if {![is_logic_cell $master]} {
        continue
    }
    set area [ffu::master_area $master]
    dict incr count cells
    dict set count area [expr {[dict get $count area] + $area}]
    if {[is_hold_buffer $inst]} {
        dict incr count hold_cells
        dict set count hold_area [expr {[dict get $count hold_area] + $area}]
    }
    if {[string match *_SL [$master getName]]} {
        dict incr count slvt_cells
    }
}

# ==========================================================================
# Figures
# ==========================================================================

# Figures and their limits
proc report {count} {
    set cells [dict get $count cells]
    set area  [dict get $count area]
    if {$cells == 0 || $area <= 0} {
        check::stop "no standard cells counted"
    }
    set hold_pct [expr {100.0 * [dict get $count hold_area] / $area}]
    set slvt_pct [expr {100.0 * [dict get $count slvt_cells] / $cells}]
    check::figure "standard cells" $cells ""
    check::figure "standard-cell area" $area um2
    check::figure "hold buffers" [dict get $count hold_cells] ""
    check::figure "hold buffer area" [dict get $count hold_area] um2
    check::figure "hold buffer share of area" $hold_pct % "under $::hold_area_limit" \
        [expr {$hold_pct < $::hold_area_limit}]
    check::figure "SLVT cells" [dict get $count slvt_cells] ""
    check::figure "SLVT share of cells" $slvt_pct % "at most $::slvt_limit" \
        [expr {$slvt_pct <= $::slvt_limit}]
}

report $count

# The slice writes its counts for the top, which adds them once for each
# copy it holds
file mkdir [file dirname $figures]
if {$level eq "ffu_slice"} {
    set file [open $figures w]
    puts $file $count
    close $file
} else {
    set file [open [check::require_file $figures]]
    set slice [read $file]
    close $file
    set copies [dict get $count slices]
    if {$copies == 0} {
        check::stop "the top holds no ffu_slice instance"
    }
    set assembled [dict create]
    foreach key {cells area hold_cells hold_area slvt_cells} {
        dict set assembled $key [expr {[dict get $count $key] + $copies * [dict get $slice $key]}]
    }
    check::begin cell-mix assembled "[check::short $database]+$copies slices"
    report $assembled
}
check::finish
