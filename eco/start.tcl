# ECO start: the frozen database timed on the updated kit, before any edit

source [file join [file dirname [info script]] common.tcl]
set start [clock milliseconds]

set frozen_db [expr {[info exists ::env(FROZEN_DB)] ? $::env(FROZEN_DB) : "build/layout/final.odb"}]
open_extracted $frozen_db
stage_time "eco start: extraction" $start

set summary $report_dir/start.rpt
file delete $summary
set out [open $summary w]
puts $out "frozen database [file normalize $frozen_db] on the kit in [file normalize $platform]"
close $out
timing_summary $summary "frozen layout, updated kit, extracted"
report_checks -path_delay max -scene slow -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $report_dir/start_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $report_dir/start_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/start_electrical.rpt
report_tree $report_dir/start_clock_slow.rpt slow
report_tree $report_dir/start_clock_fast.rpt fast

# Banned instances, by cell
set ban_list [read_ban_list banned]
set found [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists banned($master)]} { dict incr found $master }
}
set out [open $summary a]
puts $out "banned instances: [tcl::mathop::+ 0 {*}[dict values $found]] of [array size banned] banned cells"
dict for {master count} $found {
    puts $out "  $master $count"
}
close $out
foreach file [list $report_dir/start_clock_slow.rpt $report_dir/start_clock_fast.rpt] {
    exec head -7 $file >> $summary
}

save_stage 0_start
stage_time "eco start" $start
