# Instances of banned cells in a database: a FAIL line and a non-zero exit if any

source eco/common.tcl
set_thread_count 4

set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/1_replace.odb"}]
if {![file exists $check_db]} {
    puts "FAIL banned: cannot run, no $check_db"
    exit 1
}
if {[catch {read_ban_list banned} message]} {
    puts "FAIL banned: cannot run, $message"
    exit 1
}

read_db $check_db
set found [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists banned($master)]} { dict incr found $master }
}
set total [tcl::mathop::+ 0 {*}[dict values $found]]
foreach master [lsort [dict keys $found]] {
    puts "  $master [dict get $found $master]"
}
if {$total} {
    puts "FAIL banned: $total instances of banned cells in $check_db"
    exit 1
}
puts "PASS banned: no instance of the [array size banned] banned cells in $check_db"
