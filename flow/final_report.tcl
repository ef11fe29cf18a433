# dfs routed timing and figures, on parasitics extracted with the platform's rules

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set start [clock milliseconds]

read_db $layout_dir/final.odb
read_corners
set_wires
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rcx_rules -for_timing
set ::clock_tree_built 1
read_constraints
stage_time "final report: extraction" $start

set summary $report_dir/final.rpt
file delete $summary
timing_summary $summary "routed, extracted"
report_checks -path_delay max -scene slow -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $report_dir/final_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt

report_tree $report_dir/final_clock_slow.rpt slow
report_tree $report_dir/final_clock_fast.rpt fast
stage_time "final report: clocks" $start

# Cells, without taps and fill
set block [ord::get_db_block]
set cells 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { incr macros; continue }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
}

set drc_file $report_dir/final_drc.rpt
detailed_route -check_only -output_drc $drc_file
set violations [regexp -all {violation type} [read [set handle [open $drc_file]]]]
close $handle

set out [open $summary a]
puts $out "cells $cells (taps and fill aside), macros $macros"
puts $out "router violations $violations"
lassign [buffer_tree scan_en] buffers widest
puts $out "scan_en tree: $buffers buffers and inverters, at most $widest loads on a net"
close $out
report_design_area >> $summary
foreach file [list $report_dir/final_clock_slow.rpt $report_dir/final_clock_fast.rpt] {
    exec head -7 $file >> $summary
}
stage_time "final report" $start
