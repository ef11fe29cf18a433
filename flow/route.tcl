# dfs detailed route, fill and the final database

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set start [clock milliseconds]

open_tree_stage 6_global_route "" global_routing
set_routing_layers -signal $signal_layers -clock $clock_layers
set_net_routing -layers $trunk_layers [ruled_trunk]

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
stage_time "route: detailed route" $start

# Fill
#   Plain fillers only: decaps put in after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose
stage_time "route: fill" $start

save_stage 7_route
file mkdir $layout_dir
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v
stage_time route $start
