# dfs constraints of one mode, as the block was closed with them, for the chip

source [file join [file dirname [info script]] views_common.tcl]
set mode [view_setting VIEW_MODE $view_modes]
set start [clock milliseconds]

# Both corners of the flow, so that the port budgets' reference registers
# are the ones that the routed timing used
read_db $layout_dir/final.odb
read_corners
time_routed constraints/dfs_$mode.sdc

set summary $views_dir/reports/dfs_$mode.rpt
file delete $summary
timing_summary $summary "$mode, extracted"

# Port paths, for the margins left beyond the budgets
foreach {side scene} {max slow min fast} {
    report_checks -path_delay $side -scene $scene -from [all_inputs] -format end -group_path_count 1 >> $summary
    report_checks -path_delay $side -scene $scene -to [all_outputs] -format end -group_path_count 1 >> $summary
}

write_sdc $views_dir/dfs_$mode.sdc

# write_sdc names the slow library in set_driving_cell, which a session at
# another corner has not read, so the cell is left to be found by its name.
set text [read_text $views_dir/dfs_$mode.sdc]
set count [regsub -all {(set_driving_cell) -library \S+} $text {\1} text]
set handle [open $views_dir/dfs_$mode.sdc w]
puts -nonewline $handle $text
close $handle
puts "set_driving_cell without its library: $count lines"
stage_time "constraints $mode" $start
