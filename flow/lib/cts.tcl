# ==========================================================================
# cts.tcl : clock tree and its timing repair of a level
# ==========================================================================

source [file dirname [info script]]/../$::env(FFU_BLOCK)/setup.tcl

ffu::open_stage place
ffu::prepare_timing
estimate_parasitics -placement

# ==========================================================================
# Port buffers
# ==========================================================================

# Setup repair in placement may take out an input's port buffer, or the
# buffer that global placement put there in its stead: in the wide top of
# record R23 two AXI address inputs then drove an AND-OR gate directly.
# Each input that drives anything but one buffer gets a port buffer at its
# pin, and every port buffer is then kept from later repair. Clock inputs
# get their trees next, and the scan enable and the test mode, constants
# in every mode, keep their trees.

# A buffer of the kit, hold buffers included
proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# Where a level sets guard_port_buffers
if {[info exists ::ffu::guard_port_buffers] && $::ffu::guard_port_buffers} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set port_buffers {}
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$bterm getName] in $::ffu::constant_inputs || [$bterm getName] in $clock_ports} {
            continue
        }
        set loads [$net getITerms]
        if {[llength $loads] == 0} {
            continue
        }
        if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
            lappend port_buffers [[lindex $loads 0] getInst]
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
        set buffer [insert_buffer -buffer_cell $::ffu::port_buffer_cell -net [$net getName] \
            -location [list $x $y] -buffer_name port_buffer -net_name port_net]
        lappend port_buffers [$block findInst [get_full_name $buffer]]
        puts "port buffer added at [$bterm getName], which drove [llength $loads] pins"
        incr added
    }
    foreach inst $port_buffers {
        $inst setDoNotTouch 1
    }
    puts "port buffers: $added added, [llength $port_buffers] kept from repair"
    if {$added} {
        detailed_placement
        estimate_parasitics -placement
    }
}

# ==========================================================================
# Scan enable tree
# ==========================================================================

# The scan enable is a constant in both modes, so the timer skips its nets
# and repair left them alone. Where a level bounds the fanout (releases
# 2.0 and 1.2), its constant is lifted while repair builds a tree within
# the limit.
set bounded [info exists ::ffu::max_fanout]
if {$bounded} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports scan_en]
    detailed_placement
    estimate_parasitics -placement
    ffu::require_fanout SIGNAL 0
}

# ==========================================================================
# Tree
# ==========================================================================

# One tree for the registers and the macro clock pins, both pins of each
# register file included. Each macro is balanced against the flops by the
# insertion its timing view gives, which is none for the kit's memories and
# the slice's own tree for a slice at the top. The skew bound keeps the tree
# builder from spending skew on data paths, which the port budgets would
# not allow. With a fanout bound, clusters of at most the limit leave no
# clock net to mend later.
set tree_options {}
if {$bounded} {
    lappend tree_options -sink_clustering_size $::ffu::max_fanout
}
clock_tree_synthesis \
    -root_buf $::ffu::clock_root \
    -buf_list $::ffu::clock_buffers \
    -max_skew $::ffu::clock_max_skew \
    {*}$tree_options

# The constraints are read again so that the port delays count from the
# tree's mean arrival.
set ::clock_tree_built 1
ffu::read_constraints $::ffu::sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==========================================================================
# Divided clocks
# ==========================================================================

# A divided clock starts at its divider flop, which the tree clocks as late
# as any register, and then has a tree of its own, so its registers come
# hundreds of ps after the master's. Paths between the two are one master
# period, so the divider flop is moved up the tree to the net whose arrival,
# with the divided branch on top, meets the master's mean arrival.
# Mean late arrival at some pins
proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

set block [ord::get_db_block]
foreach {divided master pattern} $::ffu::divided_clocks {
    set master_mean  [mean_arrival [all_registers -clock [get_clocks $master] -clock_pins]]
    set divided_mean [mean_arrival [all_registers -clock [get_clocks $divided] -clock_pins]]
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        set start [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        set target [expr {$start - ($divided_mean - $master_mean)}]

        # Candidate tree nets by arrival
        set candidates {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
                continue
            }
            set arrival ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
                }
            }
            foreach bterm [$net getBTerms] {
                set arrival 0.0
            }
            if {[string is double -strict $arrival]} {
                lappend candidates [list [expr {abs($arrival - $target)}] $net $arrival]
            }
        }

        # The upper nets of the tree are long, so where the slew at the
        # divider's clock pin would pass the limit, the pin gets a clock
        # buffer of its own on that net.
        lassign [lindex [lsort -real -index 0 $candidates] 0] gap best best_arrival
        if {$best eq ""} {
            ffu::fail "no clock net found for divider [$inst getName]"
        }
        $clock_pin disconnect
        $clock_pin connect $best
        estimate_parasitics -placement
        set pin [get_pins [$inst getName]/CLK]
        if {[get_property $pin slew_max] > $::ffu::clock_pin_slew} {
            insert_buffer -buffer_cell $::ffu::divider_clock_buffer -load_pins $pin \
                -buffer_name divider_clock -net_name divider_clock
            estimate_parasitics -placement
        }
        puts [format "divider %s: clock moved from %.1f ps to net %s at %.1f ps, for %s %.1f ps behind %s" \
            [$inst getName] $start [$best getName] $best_arrival $divided \
            [expr {$divided_mean - $master_mean}] $master]

        # The divider's output feeds the divided tree, so repair leaves that
        # net alone. A scan input on it now takes data 300 ps before its own
        # clock edge, so it gets a buffer of its own, which hold repair pads.
        foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                set load [get_pins [[$iterm getInst] getName]/SI]
                insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $load \
                    -buffer_name divider_scan -net_name divider_scan
            }
        }
    }
}
estimate_parasitics -placement
ffu::report_clock_tree cts
ffu::report_timing_summary tree
if {$bounded} {
    ffu::require_fanout CLOCK
}

# ==========================================================================
# Repair at the slow and fast corners
# ==========================================================================

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10
ffu::repair_hold $::ffu::hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
ffu::report_area cts
ffu::report_utilization
ffu::report_clock_tree cts
ffu::report_timing_summary cts
ffu::report_paths cts
if {$bounded} {
    ffu::require_fanout {SIGNAL CLOCK}
}
ffu::require supply constrained
ffu::save_stage cts
