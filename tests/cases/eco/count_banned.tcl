# Instances of banned cells in a database: a FAIL line and a non-zero exit if any

source flow/common.tcl
set_thread_count 4

set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/1_replace.odb"}]
set ban_list $platform/banned_cells.txt
foreach file [list $check_db $ban_list] {
    if {![file exists $file]} {
        puts "FAIL banned: cannot run, no $file"
        exit 1
    }
}
set handle [open $ban_list]
foreach line [split [read $handle] \n] {
    if {[regexp {^([A-Za-z]\S*)\t} $line -> name]} { set banned($name) 1 }
}
close $handle
if {![array size banned]} {
    puts "FAIL banned: cannot run, $ban_list lists no cell"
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
