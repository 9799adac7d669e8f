# ==========================================================================
# scan_swap.tcl : replace plain flops by scan flops after the floorplan
# ==========================================================================

source [file normalize [file dirname [info script]]/../flow/$::env(FFU_BLOCK)/setup.tcl]
ffu::open_stage floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    ffu::fail "no scan_en net"
}

# The scan flop has no reset and only QN, like the plain one, so CLK, D and
# QN move across unchanged, and the flop keeps its placement group. SI
# stays open until the chains are stitched.
set swapped 0
set left    [dict create]
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    set twin [ffu::scan_twin [$old_master getName]]
    if {$twin eq ""} {
        if {[$old_master isSequential] && ![$old_master isBlock] && ![string match SDFH* [$old_master getName]]} {
            dict incr left [$old_master getName]
        }
        continue
    }
    set name  [$inst getName]
    set group [$inst getGroup]
    set nets  [dict create]
    foreach pin {CLK D QN} {
        set iterm [$inst findITerm $pin]
        dict set nets $pin [$iterm getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    incr swapped
}
global_connect

puts "scan swap: $swapped flops swapped"
dict for {master count} $left {
    puts "scan swap: $count $master left alone"
}
ffu::report_area scan
ffu::require supply
ffu::save_stage scan
