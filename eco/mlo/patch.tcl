# Second channel: the netlist patch on the kit-ECO database, new cells legalized alone

source [file join [file dirname [info script]] .. common.tcl]
set start [clock milliseconds]

read_db $flow_dir/0_start.odb
set block [ord::get_db_block]
set db [ord::get_db]

set original [dict create]
foreach inst [$block getInsts] {
    dict set original [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation]]
}

# Patch commands, written by eco/mlo/patch_netlist.py
proc patch_net {name} {
    if {[odb::dbNet_create [ord::get_db_block] $name] eq "NULL"} {
        error "net $name exists already"
    }
}

proc patch_cell {name master_name x y kind} {
    global added
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name in the updated kit"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        error "instance $name exists already"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend added $kind $inst
}

proc patch_pin {inst_name pin net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "patch_pin $inst_name $pin $net_name: no such instance or net"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$inst_name has no pin $pin"
    }
    $iterm disconnect
    $iterm connect $net
}

proc patch_size {inst_name master_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
        error "cannot size $inst_name to $master_name"
    }
}

set added [dict create]
set patch_file $flow_dir/patch_cells.tcl
if {![file exists $patch_file]} {
    error "no patch at $patch_file"
}
source $patch_file
global_connect

# Unconnected pins
#   Every input of a new cell must be on a net. An adder copied for one of
#   its outputs may leave the other open.
set floating {}
dict for {kind cells} $added {
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
            if {[$iterm getNet] eq "NULL"} { lappend floating [$inst getName]/[[$iterm getMTerm] getName] }
        }
    }
}
if {[llength $floating]} {
    error "new pins on no net: [lrange $floating 0 9]"
}

# Legalize the new cells alone
#   Fill is taken out everywhere and put back after routing, as the kit
#   ECO's repair does. Every cell of the start is locked.
remove_fillers
foreach inst [$block getInsts] {
    if {![dict exists $original [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
}
set planned [dict create]
dict for {kind cells} $added {
    foreach inst $cells { dict set planned [$inst getName] [$inst getLocation] }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $original $name]} continue
    lassign [dict get $original $name] status x y
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne [list $x $y]} {
        error "$name moved from ([um $x], [um $y]) in legalization"
    }
}
check_placement -verbose

# Report
set summary $report_dir/patch.rpt
set out [open $summary a]
set largest 0
set total 0
set count 0
dict for {name location} $planned {
    lassign $location x y
    lassign [[$block findInst $name] getLocation] new_x new_y
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    set total [expr {$total + $distance}]
    incr count
    if {$distance > $largest} {
        set largest $distance
        set largest_name $name
    }
}
puts $out [format "legalization: %d new cells, mean displacement %.2f um, largest %.2f um (%s)" \
    $count [um [expr {$total / max($count, 1)}]] [um $largest] $largest_name]
dict for {kind cells} $added {
    puts $out "  $kind: [llength $cells]"
}
close $out
puts [exec cat $summary]

# The kit ECO's route stage takes this database as its start
save_stage 2_repair
stage_time "mlo patch" $start
