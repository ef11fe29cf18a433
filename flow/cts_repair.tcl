# dfs repair behind the clock tree: setup at the slow corner, then hold at the fast one

source [file join [file dirname [info script]] common.tcl]
set start [clock milliseconds]

open_tree_stage 4_cts
set summary $report_dir/cts_repair.rpt
file delete $summary
timing_summary $summary "before repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt
stage_time "cts repair: budgets" $start

repair_design
repair_timing -setup -setup_margin $tree_setup_margin
stage_time "cts repair: setup" $start

set before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $tree_hold_margin
set hold_cells [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
stage_time "cts repair: hold" $start

detailed_placement
check_placement -verbose
estimate_parasitics -placement
timing_summary $summary "after repair ($hold_cells cells for hold)"
report_checks -path_delay max -scene slow -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $report_dir/cts_repair_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $report_dir/cts_repair_hold.rpt
report_design_area >> $summary

save_stage 5_cts_repair
stage_time "cts repair" $start
