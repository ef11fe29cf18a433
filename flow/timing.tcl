# dfs placed timing: SS, func mode, ideal clocks, wires estimated from the placement

source [file join [file dirname [info script]] common.tcl]
set start [clock milliseconds]

open_stage 3_place constraints/dfs_func.sdc
estimate_parasitics -placement

set summary [open $report_dir/place_timing.rpt w]
puts $summary [format "setup WNS %.1f ps" [worst_slack -max]]
puts $summary [format "setup TNS %.1f ps" [total_negative_slack -max]]
puts $summary [format "setup failing endpoints %d" [sta::endpoint_violation_count max]]
puts $summary [format "hold WNS %.1f ps (before the clock tree)" [worst_slack -min]]
close $summary
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $report_dir/place_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $report_dir/place_paths.rpt
report_failing_paths -format tsv -max_count 400 > $report_dir/place_failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
report_design_area >> $report_dir/place_timing.rpt

# Failing endpoints by unit, with the unit that launches the worst path;
# the track slots are counted together
set by_unit [dict create]
set worst_path [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set end [unit_of [get_full_name [get_property [get_property $path endpoint] instance]]]
    set start_pin [get_property $path startpoint]
    set launch [expr {[get_property $start_pin is_port] ? [get_full_name $start_pin] : [unit_of [get_full_name [get_property $start_pin instance]]]}]
    regsub {\[\d+\]$} $end {[*]} end
    regsub {\[\d+\]$} $launch {[*]} launch
    if {![dict exists $by_unit $end]} {
        dict set by_unit $end [list 0 0.0 0.0 ""]
    }
    lassign [dict get $by_unit $end] count worst total from
    if {$slack < $worst} {
        set worst $slack
        set from $launch
        dict set worst_path $end [list [get_full_name $start_pin] [get_full_name [get_property $path endpoint]]]
    }
    dict set by_unit $end [list [incr count] $worst [expr {$total + $slack}] $from]
}
set units [open $report_dir/place_units.rpt w]
puts $units [format "%-34s %9s %9s %11s  %s" unit endpoints "WNS ps" "TNS ps" "worst path from"]
foreach {name values} [lsort -stride 2 -index {1 1} -real $by_unit] {
    puts $units [format "%-34s %9d %9.1f %11.1f  %s" $name {*}$values]
}
puts $units ""
foreach {name values} [lsort -stride 2 -index {1 1} -real $by_unit] {
    lassign [dict get $worst_path $name] from to
    puts $units [format "%-34s %9.1f  %s -> %s" $name [lindex $values 1] $from $to]
}
close $units
stage_time timing $start
