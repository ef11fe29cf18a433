# ECO route: the changed cells' nets routed again, fill, and the ECO's final database

source [file join [file dirname [info script]] common.tcl]
set start [clock milliseconds]

read_db $flow_dir/2_repair.odb
read_corners
set_wires
read_constraints
set block [ord::get_db_block]

# Changed cells, from the comparison of the start and repair databases
set changes_file $report_dir/changed_cells.txt
if {![file exists $changes_file]} {
    error "no list of changed cells at $changes_file"
}
set changed {}
set handle [open $changes_file]
foreach line [split [read $handle] \n] {
    if {$line eq ""} continue
    lassign $line name kind
    if {$kind eq "removed"} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "$changes_file names $name, which the database does not hold"
    }
    lappend changed $inst
}
close $handle

set_routing_layers -signal $signal_layers -clock $clock_layers
set_net_routing -layers $trunk_layers [ruled_trunk]
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# Incremental global route
#   Each changed cell is put back on its own place once the router is
#   listening, which marks its nets for routing; their old wires go.
global_route -start_incremental
set nets [dict create]
foreach inst $changed {
    lassign [$inst getLocation] x y
    $inst setLocation $x $y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
set summary $report_dir/route.rpt
file delete $summary
set out [open $summary w]
puts $out "changed cells [llength $changed], their nets routed again [dict size $nets]"
close $out
stage_time "eco route: global route" $start

detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
stage_time "eco route: detailed route" $start

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 3_route
file mkdir $layout_dir
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v
stage_time "eco route" $start
