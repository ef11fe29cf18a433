# Metal-only ECO: spares rewired and the changed nets routed, with every cell in place

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]
set start [clock milliseconds]

read_db $flow_dir/0_start.odb
read_corners
set_wires
read_constraints
set block [ord::get_db_block]

set original [dict create]
foreach inst [$block getInsts] {
    dict set original [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Patch commands, written by eco/metal/patch_netlist.py
proc metal_net {name} {
    global new_nets
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "net $name exists already"
    }
    lappend new_nets $net
}

# A spare and its tie net are dont_touch against repair, so the mark is
# lifted for the move and set again after it
proc metal_pin {inst_name pin net_name} {
    global touched
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "metal_pin $inst_name $pin $net_name: no such instance or net"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$inst_name has no pin $pin"
    }
    set old [$iterm getNet]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach changed [list $old $net] {
        if {$changed eq "NULL"} continue
        dict set touched [$changed getName] [$changed isDoNotTouch]
        $changed setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
}

set new_nets {}
set touched [dict create]
set patch_file $flow_dir/metal_cells.tcl
if {![file exists $patch_file]} {
    error "no patch at $patch_file"
}

# The edits are made inside an incremental global route, so that the router
# sees every net whose pins change; their present wires are kept and only
# the new connections are added
set_routing_layers -signal $signal_layers -clock $clock_layers
set_net_routing -layers $trunk_layers [ruled_trunk]
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
source $patch_file
set_net_routing -layers $metal_layers $new_nets
dict for {name held} $touched {
    [$block findNet $name] setDoNotTouch $held
}
global_route -end_incremental -congestion_report_file $report_dir/metal_congestion.rpt
stage_time "metal patch: global route" $start

# No cell is added, removed, moved, resized or changed in threshold voltage
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $original $name]} {
        lappend changed "$name added"
        continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne [dict get $original $name]} {
        lappend changed "$name changed from [dict get $original $name] to $now"
    }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $original]} {
    error "cells changed: [lrange $changed 0 9]"
}

detailed_route -output_drc $report_dir/metal_route_drc.rpt -verbose 1
stage_time "metal patch: detailed route" $start
global_connect

set summary $report_dir/patch_route.rpt
set out [open $summary w]
puts $out "new nets [llength $new_nets], nets whose pins changed [dict size $touched]"
close $out

save_stage 3_route
file mkdir $layout_dir
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v
stage_time "metal patch" $start
