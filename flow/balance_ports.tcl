# Scan chain ends: clock delayed on the earliest, on the routed database

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set start [clock milliseconds]

# The chains are stitched as strips across the die, so their first and last
# flops sit on far branches of the tree, and in shift mode they are the
# port registers of clk. A clock buffer in front of each end that arrives
# more than the target before the latest brings them within it. Setup and
# hold repair follow in the routed repair, and the new buffers' nets are
# routed with the cells that it changes. The target is 4 ps inside the
# specification's 30 ps, for those routes and for the kit update.
set port_skew_target 26.0

read_db $flow_dir/1_replace.odb
define_corners slow
foreach lib $slow_libs { read_liberty -corner slow $lib }
set_wires
read_sdc constraints/dfs_shift.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rcx_rules -for_timing
set block [ord::get_db_block]

proc chain_end_latency {} {
    global scan_chains_clk
    set inputs {}
    set outputs {}
    for {set index 0} {$index < $scan_chains_clk} {incr index} {
        lappend inputs "scan_in\[$index\]"
        lappend outputs "scan_out\[$index\]"
    }
    set latency [dict create]
    foreach name [port_registers $inputs $outputs] {
        set times [pin_arrival [get_pins $name] slow]
        if {[llength $times] != 2} {
            error "no arrival at $name"
        }
        dict set latency $name [mean $times]
    }
    if {[dict size $latency] != 2 * $scan_chains_clk} {
        error "[dict size $latency] chain ends found, [expr {2 * $scan_chains_clk}] expected"
    }
    lsort -real -stride 2 -index 1 $latency
}

proc spread {latency} {
    expr {[lindex $latency end] - [lindex $latency 1]}
}

set summary $report_dir/balance.rpt
file mkdir $report_dir
set out [open $summary w]
set before [chain_end_latency]
set latest [lindex $before end]
puts $out [format "clk chain ends at SS in shift mode before: %d, spread %.1f ps (%.1f to %.1f ps), target %.1f ps" \
    [expr {[llength $before] / 2}] [spread $before] [lindex $before 1] $latest $port_skew_target]

# Buffers
#   Each early end gets a buffer on its clock pin, legalized with every
#   other cell locked. The tree's smallest buffer (LVT BUFx4) added 34 ps
#   at SS once routed and put the ends past the latest. The SLVT BUFx2 adds
#   about 21 ps once routed.
set buffer_cell BUFx2_ASAP7_75t_SL
set added {}
foreach {name time} $before {
    if {$time >= $latest - $port_skew_target} break
    set iterm [$block findITerm $name]
    lassign [iterm_center $iterm] x y
    set dbu [$block getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name chain_end_clock -net_name chain_end_clock]
    lappend added [list $name $time [get_full_name $buffer]]
}

remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![$inst isFixed] && [lsearch -exact -index 2 $added [$inst getName]] < 0} {
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach entry $locked { [lindex $entry 0] setPlacementStatus [lindex $entry 1] }
check_placement -verbose

# The new buffers' wires are not yet routed: the figures after are estimates
extract_parasitics -ext_model_file $rcx_rules -for_timing
set after [chain_end_latency]
foreach entry $added {
    lassign $entry name time buffer
    puts $out [format "  %-70s %6.1f -> %6.1f ps  %s %s" $name $time [dict get $after $name] $buffer $buffer_cell]
}
puts $out [format "after, unrouted estimate: %d buffers, spread %.1f ps (%.1f to %.1f ps)" \
    [llength $added] [spread $after] [lindex $after 1] [lindex $after end]]
close $out

write_db $flow_dir/1_replace.odb
stage_time "chain end balance" $start
