# Banned cells planted in a copy of the routed database, for the replacement stage

source flow/common.tcl
set_thread_count 4

set layout_db [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$layout_dir/final.odb"}]
set map_file [expr {[info exists ::env(REPLACEMENTS)] ? $::env(REPLACEMENTS) : "$flow_dir/replacements.tcl"}]
set plant_case [expr {[info exists ::env(PLANT_CASE)] ? $::env(PLANT_CASE) : "replaceable"}]
if {![file exists $map_file]} {
    error "no replacement map at $map_file: run eco/replacements.py first"
}
source $map_file

read_db $layout_db
set block [ord::get_db_block]
set db [ord::get_db]

proc pin_names {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { lappend names [$mterm getName] }
    }
    lsort $names
}

foreach inst [$block getInsts] {
    lappend instances([[$inst getMaster] getName]) $inst
}

# plant BANNED FROM COUNT: COUNT instances of FROM become BANNED
proc plant {banned from count} {
    global instances db
    set master [$db findMaster $banned]
    set planted 0
    foreach inst [lrange $instances($from) 0 $count-1] {
        if {![$inst swapMaster $master]} { error "cannot swap [$inst getName] to $banned" }
        puts "planted $banned at [$inst getName], was $from"
        incr planted
    }
    return $planted
}

# Twins and complements in the netlist
#   A same-function cell is planted back as its banned twin. A non-inverting
#   cell is planted as the inverting cell that maps to it, which inverts that
#   node of the copy. The replacement must then add the inverter back.
set twins 0
set complements 0
foreach banned [lsort [array names replacement]] {
    set cells $replacement($banned)
    set from [lindex $cells 0]
    set stem [regsub {_ASAP7_75t_\w+$} $banned ""]
    if {![info exists instances($from)] || [info exists used($from)] || [info exists used($stem)]} continue
    if {[llength $cells] == 1 && $twins < 6} {
        incr twins [plant $banned $from 2]
    } elseif {[llength $cells] == 2 && $complements < 3} {
        incr complements [plant $banned $from 1]
    } else {
        continue
    }
    set used($from) 1
    set used($stem) 1
}
if {$complements == 0} {
    puts "no cell of the netlist is the complement of a banned cell: only twins planted"
}
if {$twins == 0} {
    error "no cell of the netlist is the twin of a banned cell"
}

# A banned cell without a replacement, on any cell with its pins
if {$plant_case eq "unmapped"} {
    set target ""
    foreach banned [lsort [array names unmapped]] {
        set pins [pin_names [$db findMaster $banned]]
        foreach from [lsort [array names instances]] {
            set master [$db findMaster $from]
            if {[is_register $master] || [pin_names $master] ne $pins} continue
            plant $banned $from 1
            set target $banned
            break
        }
        if {$target ne ""} break
    }
    if {$target eq ""} {
        error "no cell of the netlist has the pins of a banned cell without a replacement"
    }
} elseif {$plant_case ne "replaceable"} {
    error "no plant case $plant_case"
}

puts "planted $twins twins and $complements complements ($plant_case)"
write_db $flow_dir/0_start.odb
