# ECO repair: clock-pin slew, then slew, capacitance, setup and hold, on the updated kit

source [file join [file dirname [info script]] common.tcl]
set start [clock milliseconds]

# Timing on the routed wires, extracted with the updated rules
open_extracted $flow_dir/1_replace.odb
set block [ord::get_db_block]
set original [dict create]
foreach inst [$block getInsts] {
    dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

set summary $report_dir/repair.rpt
file delete $summary
timing_summary $summary "before repair"

# Clock nets, from each clock port through buffers, inverters and clock
# gates, each with its driver and the clock pins that it feeds
proc clock_sink_nets {} {
    set found {}
    set seen [dict create]
    foreach port {clk reg_clk} {
        set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            set sinks {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set gate [regexp {^ICG} [[$inst getMaster] getName]]
                if {[is_tree_buffer $inst] || ($gate && [[$iterm getMTerm] getSigType] eq "CLOCK")} {
                    set output [$inst getFirstOutput]
                    if {$output ne "NULL"} { lappend queue [$output getNet] }
                }
                if {![is_tree_buffer $inst] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    lappend sinks $iterm
                }
            }
            if {[llength $sinks]} { lappend found [list $net $sinks] }
        }
    }
    return $found
}

# The worst clock-pin slew at the slow corner on a net, and its pin
proc worst_sink_slew {sinks} {
    set worst 0.0
    set worst_pin ""
    foreach iterm $sinks {
        set pin [sta::db_to_sta_pin $iterm]
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    list $worst $worst_pin
}

# The next clock buffer up, in the same flavor
proc stronger_buffer {master} {
    global clock_buffers
    regexp {_ASAP7_75t_(\w+)$} $master -> flavor
    set sizes [lmap name $clock_buffers { regsub {_ASAP7_75t_\w+$} $name "_ASAP7_75t_$flavor" }]
    set index [lsearch -exact $sizes $master]
    if {$index < 0 || $index == [llength $sizes] - 1} { return "" }
    return [lindex $sizes $index+1]
}

# Clock-pin slew
#   A tree buffer whose net brings a clock pin over the target is resized to
#   the next clock buffer up, and the nets are looked at again.
set changed [dict create]
set out [open $summary a]
for {set round 1} {$round <= $clock_slew_rounds} {incr round} {
    set resized 0
    foreach entry [clock_sink_nets] {
        lassign $entry net sinks
        lassign [worst_sink_slew $sinks] slew pin
        if {$slew <= $clock_slew_target} continue
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        set stronger [stronger_buffer $master]
        if {$stronger eq ""} {
            puts $out [format "clock slew round %d: %.1f ps at %s, driver %s (%s) has no larger size" \
                $round $slew $pin [$driver getName] $master]
            continue
        }
        puts $out [format "clock slew round %d: %.1f ps at %s, driver %s %s -> %s" \
            $round $slew $pin [$driver getName] $master $stronger]
        replace_cell [get_cells [$driver getName]] [get_lib_cells */$stronger]
        dict set changed [$driver getName] "$master -> $stronger"
        incr resized
    }
    if {!$resized} break
}
set late {}
foreach entry [clock_sink_nets] {
    lassign [worst_sink_slew [lindex $entry 1]] slew pin
    if {$slew > $clock_slew_target} { lappend late [format "%.1f ps at %s" $slew $pin] }
}
puts $out "clock pins over [format %.0f $clock_slew_target] ps at the slow corner after resizing: [llength $late] [lrange $late 0 4]"
close $out

# Slew, capacitance and fanout
#   The routed wires stay extracted, so repair runs only where the
#   updated kit shows a violation.
set violators [sta::max_slew_violation_count]
incr violators [sta::max_capacitance_violation_count]
incr violators [sta::max_fanout_violation_count]
set out [open $summary a]
puts $out "slew, capacitance and fanout violations before repair: $violators"
close $out
if {$violators} {
    repair_design
}

# Setup, then hold at the fast corner after every edit
if {[worst_slack -max -scene slow] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
if {[worst_slack -min -scene fast] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
}

# Legalize only what changed
#   Every cell of the start that kept its size is locked while the placer
#   finds room for the resized and new ones; fill goes back after routing.
remove_fillers
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $original $name]} continue
    if {[lindex [dict get $original $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst isPlaced] && ![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus [lindex [dict get $original [$inst getName]] 2]
}
check_placement -verbose

set report {}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $original $name]} {
        lappend report "$name $master (new)"
        continue
    }
    lassign [dict get $original $name] old_master old_location
    if {$old_master ne $master} {
        lappend report "$name $old_master -> $master, [expr {[$inst getLocation] eq $old_location ? "in place" : "moved"}]"
    } elseif {[$inst getLocation] ne $old_location} {
        incr moved
        lappend report "$name $master moved (unchanged cell)"
    }
}
set out [open $summary a]
puts $out "cells new or resized: [expr {[llength $report] - $moved}], unchanged cells moved: $moved"
foreach line $report { puts $out "  $line" }
close $out
stage_time "eco repair: edits" $start

# Timing once more, on the old wires of the changed nets
extract_parasitics -ext_model_file $rcx_rules -for_timing
timing_summary $summary "after repair, wires of the changed nets not yet rerouted"
report_tree $report_dir/repair_clock_slow.rpt slow
exec head -7 $report_dir/repair_clock_slow.rpt >> $summary

save_stage 2_repair
stage_time "eco repair" $start
