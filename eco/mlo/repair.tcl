# Second channel: repair on the routed patch, with the kit-ECO cells left as they are

source [file join [file dirname [info script]] .. common.tcl]
set start [clock milliseconds]

# Timing on the routed wires, extracted with the updated rules
open_extracted $flow_dir/1_replace.odb
set block [ord::get_db_block]

# The kit ECO's cells keep their size and place
#   Only the patch's cells may be sized, and repair may add buffers. A
#   resized cell of the start would have to move where the rows are full,
#   and its nets would be routed again. Hold repair only adds buffers.
set start_cells [dict create]
set handle [open $::env(MLO_START_CELLS)]
foreach name [split [string trim [read $handle]] \n] {
    dict set start_cells $name 1
}
close $handle
set kept {}
set original [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set original $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    if {[dict exists $start_cells $name]} { lappend kept $inst }
}
if {![llength $kept]} {
    error "no cell of the start found in $flow_dir/1_replace.odb"
}
foreach inst $kept {
    $inst setDoNotTouch 1
}

set summary $report_dir/repair.rpt
file delete $summary
timing_summary $summary "before repair"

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
#   The setup margin is for the wires that routing will give the changed
#   nets: on the first patch, routing again moved setup by up to 60 ps.
set mlo_setup_margin 15
if {[worst_slack -max -scene slow] < $mlo_setup_margin} {
    repair_timing -setup -setup_margin $mlo_setup_margin
}

# The kit ECO's cells may then change their threshold voltage alone, which
# keeps their footprint and place
foreach inst $kept {
    $inst setDoNotTouch 0
}
if {[worst_slack -max -scene slow] < $mlo_setup_margin} {
    repair_timing -setup -setup_margin $mlo_setup_margin -sequence vt_swap
}
if {[worst_slack -min -scene fast] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
}

# Legalize the new cells alone
remove_fillers
set kept [lmap inst $kept { expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? [continue] : $inst} }]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original $name] && [lindex [dict get $original $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
set moved 0
set report {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $original $name]} {
        lappend report "$name $master (new)"
        continue
    }
    lassign [dict get $original $name] old_master old_location status
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $old_location && [dict exists $start_cells $name]} {
        error "$name of the start moved in legalization"
    }
    if {$old_master ne $master} {
        if {[dict exists $start_cells $name] && [regsub {_ASAP7_75t_\w+$} $old_master ""] ne [regsub {_ASAP7_75t_\w+$} $master ""]} {
            error "$name of the start was resized from $old_master to $master"
        }
        lappend report "$name $old_master -> $master"
    }
}
check_placement -verbose
set out [open $summary a]
puts $out "cells new or resized: [llength $report], cells of the start sized or moved: 0"
foreach line $report { puts $out "  $line" }
close $out
stage_time "mlo repair: edits" $start

extract_parasitics -ext_model_file $rcx_rules -for_timing
timing_summary $summary "after repair, wires of the changed nets not yet rerouted"
report_tree $report_dir/repair_clock_slow.rpt slow
exec head -7 $report_dir/repair_clock_slow.rpt >> $summary

save_stage 2_repair
stage_time "mlo repair" $start
