# ECO replacement: banned cells to their allowed replacements

source [file join [file dirname [info script]] common.tcl]
set start [clock milliseconds]

read_db $flow_dir/0_start.odb
read_kit 0
set block [ord::get_db_block]
set db [ord::get_db]

# Ban list and map
set ban_list [read_ban_list banned]
set map_file [expr {[info exists ::env(REPLACEMENTS)] ? $::env(REPLACEMENTS) : "$flow_dir/replacements.tcl"}]
if {![file exists $map_file]} {
    error "no replacement map at $map_file: run eco/replacements.py first"
}
source $map_file
if {![array exists replacement]} {
    error "$map_file sets no replacement"
}

# Registers stay as they are
foreach name [array names banned] {
    set master [$db findMaster $name]
    if {$master ne "NULL" && [is_register $master]} {
        error "banned cell $name is a register, which the ECO must not change"
    }
}

proc register_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_register [$inst getMaster]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    return $pins
}
set registers_before [register_pins]

# Banned instances
set found {}
set missing [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists banned($master)]} continue
    if {![info exists replacement($master)]} {
        dict incr missing $master
        continue
    }
    lappend found $inst
}
dict for {master count} $missing {
    set reason [expr {[info exists unmapped($master)] ? $unmapped($master) : "not in $map_file"}]
    puts "FAIL replace: no replacement for $master ($reason), used by $count [expr {$count == 1 ? "instance" : "instances"}]"
}
if {[dict size $missing]} {
    error "banned cells without a replacement: [dict keys $missing]"
}
foreach {master cells} [array get replacement] {
    foreach cell $cells {
        if {[$db findMaster $cell] eq "NULL" || [info exists banned($cell)]} {
            error "$map_file: replacement $cell of $master is not an allowed cell of the database"
        }
    }
}

# Swap, and invert behind a complement
#   Wires are left as they are: the router mends the changed nets later.
set counts [dict create]
set changed {}
set inverters 0
foreach inst $found {
    set name [$inst getName]
    set old [[$inst getMaster] getName]
    lassign $replacement($old) twin inverter_cell
    if {![$inst swapMaster [$db findMaster $twin]]} {
        error "cannot swap $name from $old to $twin"
    }
    dict incr counts $old
    $inst setPlacementStatus PLACED
    lappend changed $inst
    if {$inverter_cell eq ""} continue

    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set inner [odb::dbNet_create $block ${name}_eco_net]
    set inverter [odb::dbInst_create $block [$db findMaster $inverter_cell] ${name}_eco_inv]
    if {$inner eq "NULL" || $inverter eq "NULL"} {
        error "names ${name}_eco_net or ${name}_eco_inv are taken"
    }
    $output disconnect
    $output connect $inner
    [$inverter findITerm A] connect $inner
    [$inverter findITerm Y] connect $net
    lassign [$inst getLocation] x y
    $inverter setOrient [$inst getOrient]
    $inverter setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    $inverter setPlacementStatus PLACED
    lappend changed $inverter
    incr inverters
}
global_connect

# Legalize the changed cells alone
#   The routed layout has fillers in every gap, so those within filler_room
#   of a changed cell, on its row and two rows either side, are taken out to
#   give legalization room. The other fillers stay and are locked with the
#   rest, so the legalizer's warning about fillers is expected here.
set filler_room 5.0
set cleared 0
set moved 0
set largest 0
set largest_name ""
if {[llength $changed]} {
    set room [dbu $filler_room]
    set row [dbu $row_height]
    foreach inst $changed {
        set box [$inst getBBox]
        for {set offset -2} {$offset <= 2} {incr offset} {
            lappend window([expr {[$box yMin] + $offset * $row}]) [expr {[$box xMin] - $room}] [expr {[$box xMax] + $room}]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        set box [$inst getBBox]
        if {![info exists window([$box yMin])]} continue
        foreach {low high} $window([$box yMin]) {
            if {[$box xMax] > $low && [$box xMin] < $high} {
                odb::dbInst_destroy $inst
                incr cleared
                break
            }
        }
    }

    foreach inst $changed {
        set planned($inst) [$inst getLocation]
    }
    foreach inst [$block getInsts] {
        if {[info exists planned($inst)]} continue
        set kept($inst) [list [$inst getPlacementStatus] {*}[$inst getLocation]]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach {inst before} [array get kept] {
        lassign $before status x y
        $inst setPlacementStatus $status
        if {[$inst getLocation] ne [list $x $y]} {
            error "[$inst getName] moved from ([um $x], [um $y]) in legalization"
        }
    }
    foreach inst $changed {
        lassign $planned($inst) x y
        lassign [$inst getLocation] new_x new_y
        set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
        if {$distance > 0} { incr moved }
        if {$distance > $largest} {
            set largest $distance
            set largest_name [$inst getName]
        }
    }

    set fillers_before [count_cells FILLER*]
    filler_placement $fill_cells
    global_connect
    set added [expr {[count_cells FILLER*] - $fillers_before}]
}
check_placement -verbose

# Checks
set left 0
foreach inst [$block getInsts] {
    if {[info exists banned([[$inst getMaster] getName])]} { incr left }
}
if {$left} {
    error "$left banned instances left after replacement"
}
if {[register_pins] ne $registers_before} {
    error "register names or their connections changed"
}

# Report
set report $report_dir/replace.rpt
set out [open $report w]
puts $out "ECO replacement of [file normalize $flow_dir/0_start.odb]"
puts $out "kit [file normalize $platform], map [file normalize $map_file]"
puts $out "[llength $found] banned instances"
if {[llength $found]} {
    puts $out [format "  %-28s %9s  %s" "banned cell" instances "replaced by"]
    foreach master [lsort [dict keys $counts]] {
        puts $out [format "  %-28s %9d  %s" $master [dict get $counts $master] [join $replacement($master) " + "]]
    }
}
puts $out "instances swapped: [llength $found]"
puts $out "inverters added: $inverters"
puts $out [format "cells moved by legalization: %d of %d, largest displacement %.3f um%s" \
    $moved [llength $changed] [um $largest] [expr {$largest_name eq "" ? "" : " ($largest_name)"}]]
if {$cleared} {
    puts $out "fillers: $cleared cleared within $filler_room um of the changed cells, $added put back"
}
puts $out "register and macro pins: [expr {[llength $registers_before] / 2}], names and nets unchanged"
puts $out "banned instances after replacement: $left"
close $out
puts [exec cat $report]

save_stage 1_replace
stage_time "eco replace" $start
