# Spare groups: placed in free sites of the second-channel layout and tied off

source [file join [file dirname [info script]] .. common.tcl]
set start [clock milliseconds]

read_db $flow_dir/0_start.odb
set block [ord::get_db_block]
set db [ord::get_db]

set original [dict create]
foreach inst [$block getInsts] {
    dict set original [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Spare commands, written by eco/spare/plan_spares.py
proc spare_group {name} {
    global groups
    set net [odb::dbNet_create [ord::get_db_block] spare_${name}_low]
    if {$net eq "NULL"} {
        error "net spare_${name}_low exists already"
    }
    dict set groups $name $net
}

proc spare_cell {group kind master_name x y orient} {
    global groups spares
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name in the updated kit"
    }
    set name spare_${group}_$kind
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        error "instance $name exists already"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend spares $inst

    # Every input of the group's spares is on the group's low tie
    set tie_net [dict get $groups $group]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {$kind eq "tie_low" && [$iterm isOutputSignal]} {
            $iterm connect $tie_net
        } elseif {$kind ni {tie_low tie_high} && [$iterm isInputSignal]} {
            $iterm connect $tie_net
        }
    }
    $inst setDoNotTouch 1
}

set groups [dict create]
set spares {}
set spare_file $flow_dir/spare_cells.tcl
if {![file exists $spare_file]} {
    error "no spare plan at $spare_file"
}

# Fill goes out everywhere and comes back after routing, as in the other
# ECO stages, so that the spares can stand on its sites
remove_fillers
source $spare_file
global_connect
dict for {name net} $groups {
    $net setDoNotTouch 1
}

# Every spare stands where the plan put it, and no cell of the start moved
check_placement -verbose
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $original $name]} continue
    lassign [dict get $original $name] status x y master
    if {[$inst getLocation] ne [list $x $y] || [[$inst getMaster] getName] ne $master} {
        error "$name changed from $master at ([um $x], [um $y])"
    }
}

# Report
set by_cell [dict create]
foreach inst $spares {
    dict incr by_cell [[$inst getMaster] getName]
}
set summary $report_dir/insert.rpt
set out [open $summary w]
puts $out "spare groups [dict size $groups], cells [llength $spares]"
dict for {cell count} $by_cell {
    puts $out "  $cell $count"
}
close $out
puts [exec cat $summary]

# The ECO route stage takes this database as its start
save_stage 2_repair
stage_time "spare insert" $start
