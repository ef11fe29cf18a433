# dfs global route, with timing repair on the routes

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set start [clock milliseconds]

open_tree_stage 5_cts_repair
set summary $report_dir/global_route.rpt
file delete $summary

set_routing_layers -signal $signal_layers -clock $clock_layers
set_net_routing -layers $trunk_layers [ruled_trunk]
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
stage_time "global route: first route" $start

estimate_parasitics -global_routing
timing_summary $summary "global routes, before repair"

# Repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
check_placement -verbose
stage_time "global route: repair" $start

estimate_parasitics -global_routing
timing_summary $summary "global routes, after repair"
report_checks -path_delay max -scene slow -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $report_dir/global_route_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_electrical.rpt

save_stage 6_global_route
stage_time "global route" $start
