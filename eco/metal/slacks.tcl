# Metal-only ECO: setup slack at SS of the nets that the patch may load

source [file join [file dirname [info script]] .. common.tcl]

open_extracted $flow_dir/0_start.odb
set candidates $flow_dir/candidates.txt
if {![file exists $candidates]} {
    error "no list of candidate nets at $candidates"
}
set in [open $candidates]
set out [open $flow_dir/slacks.txt w]
foreach line [split [read $in] \n] {
    if {$line eq ""} continue
    lassign $line net pin
    set found [get_pins -quiet $pin]
    if {[llength $found] != 1} {
        error "no pin $pin for net $net"
    }
    set slack [get_property $found slack_max]
    if {$slack eq "" || $slack eq "INF"} {
        error "no setup slack at $pin"
    }
    puts $out "$net $slack [get_property $found arrival_max]"
}
close $in
close $out
