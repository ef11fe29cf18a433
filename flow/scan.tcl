# dfs scan insertion, part one: every DFFHQN becomes the SDFH of the same
# drive and flavour. SE goes to scan_en (repair builds its tree), and SI is
# tied to the flop's own QN until the chains are stitched after the first
# global placement. The asynchronously cleared synchronizer flops are
# DFFASRHQN and stay as they are.

source [file join [file dirname [info script]] common.tcl]
set start [clock milliseconds]

open_stage 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach pair $scan_pairs {
        lassign $pair plain scan
        if {![regexp "^${plain}_ASAP7_75t_(.*)\$" [$master getName] -> flavour]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster ${scan}_ASAP7_75t_$flavour] $name]
        dict for {pin net} $nets {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SE] connect $scan_en
        [$twin findITerm SI] connect [dict get $nets QN]
        incr swapped
    }
}
puts "scan flops: $swapped swapped"

set plain_left 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]] && ![regexp {^DFFASRHQN} [[$inst getMaster] getName]]} {
        incr plain_left
    }
}
if {$plain_left} {
    error "$plain_left flops without a scan twin are left"
}

global_connect
save_stage 2_scan
stage_time scan $start
