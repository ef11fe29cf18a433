# dfs layout flow: steps shared by the stage scripts

source [file join [file dirname [info script]] settings.tcl]
file mkdir $flow_dir $report_dir
set_thread_count $threads

proc read_kit {{with_lef 1}} {
    global tech_lef cell_lefs macro_lefs slow_libs
    if {$with_lef} {
        read_lef $tech_lef
        foreach lef $cell_lefs { read_lef $lef }
        foreach lef $macro_lefs { read_lef $lef }
    }
    foreach lib $slow_libs { read_liberty $lib }
}

# Slow and fast corners, for the stages from the clock tree on
proc read_corners {} {
    global slow_libs fast_libs
    define_corners slow fast
    foreach lib $slow_libs { read_liberty -corner slow $lib }
    foreach lib $fast_libs { read_liberty -corner fast $lib }
}

# Wire values, with M8 and M9 (supply only) given a resistance, which the
# platform leaves out
proc set_wires {} {
    global platform m8_resistance m9_resistance clock_wire_layer
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
    set_wire_rc -clock -layer $clock_wire_layer
}

proc read_constraints {} {
    global flow_sdc dont_use
    read_sdc $flow_sdc
    set_dont_use $dont_use
}

proc open_stage {name {sdc ""}} {
    global flow_dir flow_sdc
    read_db $flow_dir/$name.odb
    read_kit 0
    set_wires
    if {$sdc ne ""} { set flow_sdc $sdc }
    read_constraints
}

# A stage behind the clock tree: both corners, propagated clocks, and port
# budgets counted from the tree's mean arrival. The constraints are read
# twice, since the register nearest the mean can only be found once the
# wires are estimated.
proc open_tree_stage {name {sdc ""} {parasitics placement}} {
    global flow_dir flow_sdc
    read_db $flow_dir/$name.odb
    read_corners
    set_wires
    if {$sdc ne ""} { set flow_sdc $sdc }
    read_constraints
    set_propagated_clock [all_clocks]
    estimate_parasitics -$parasitics
    set ::clock_tree_built 1
    read_constraints
}

proc save_stage {name} {
    global flow_dir
    write_db $flow_dir/$name.odb
    write_def $flow_dir/$name.def
}

# A macro by its wrapper's path; '/' in the path matches either separator
proc find_macro {path} {
    global macro_leaf
    set pattern "^[string map {/ {[./]}} $path]\[./\]$macro_leaf\$"
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $path: [llength $found] instances match"
    }
    return [lindex $found 0]
}

proc um {dbu} {
    expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc dbu {um} {
    expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Setup at the slow corner and hold at the fast one, into a stage's summary
proc timing_summary {file title} {
    set out [open $file a]
    puts $out $title
    puts $out [format "  setup WNS %.1f ps, TNS %.1f ps (slow)" [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]
    puts $out [format "  hold WNS %.1f ps, TNS %.1f ps (fast)" [worst_slack -min -scene fast] [total_negative_slack -min -scene fast]]
    puts $out [format "  hold WNS %.1f ps (slow)" [worst_slack -min -scene slow]]
    close $out
}

proc count_cells {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { incr count }
    }
    return $count
}

proc stage_time {name start} {
    puts [format "stage %s: %.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Units
#   A register, clock gate or macro carries its unit in its name. A gate
#   belongs to the unit of the nearest register or macro input that its
#   output reaches (breadth first, backward from every such input), so the
#   logic between two registers goes with the one that captures it. Gates
#   that reach none, such as those in front of output ports, take the unit
#   of their driver.
proc unit_of {name} {
    set parts [split [string map {\\ {}} $name] .]
    if {[llength $parts] < 2} { return top }
    set unit [lindex $parts 0]
    if {$unit eq "u_channelizer" && [llength $parts] > 2} {
        append unit /[lindex $parts 1]
    } elseif {$unit eq "u_track_matcher" && [string match {g_slot*} [lindex $parts 1]]} {
        append unit /[lindex $parts 1]
    }
    return $unit
}

proc is_register {master} {
    expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}
}

proc signal_nets {inst direction} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm is${direction}Signal]} {
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend nets $net }
        }
    }
    return $nets
}

proc assign_units {} {
    global unit
    array unset unit
    set block [ord::get_db_block]

    set queue {}
    foreach inst [$block getInsts] {
        if {![is_register [$inst getMaster]]} continue
        set unit($inst) [unit_of [$inst getName]]
        foreach net [signal_nets $inst Input] {
            lappend queue $net $unit($inst)
        }
    }

    # Backward from register and macro inputs
    for {set head 0} {$head < [llength $queue]} {incr head 2} {
        set net [lindex $queue $head]
        if {[info exists seen($net)]} continue
        set seen($net) 1
        set name [lindex $queue $head+1]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[info exists unit($inst)]} continue
            set unit($inst) $name
            foreach input [signal_nets $inst Input] {
                if {![info exists seen($input)]} { lappend queue $input $name }
            }
        }
    }

    # Forward from the driver for the rest
    set left {}
    foreach inst [$block getInsts] {
        if {![info exists unit($inst)]} { lappend left $inst }
    }
    while {[llength $left]} {
        set still {}
        foreach inst $left {
            set found ""
            foreach net [signal_nets $inst Input] {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal] && [info exists unit([$iterm getInst])]} {
                        set found $unit([$iterm getInst])
                        break
                    }
                }
                if {$found ne ""} break
            }
            if {$found eq ""} { lappend still $inst } else { set unit($inst) $found }
        }
        if {[llength $still] == [llength $left]} {
            foreach inst $still { set unit($inst) top }
            break
        }
        set left $still
    }
}

# Area
proc master_area {master} {
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# The area that each instance will take after the scan swap
proc placed_area {inst} {
    global scan_pairs
    set master [$inst getMaster]
    foreach pair $scan_pairs {
        lassign $pair plain scan
        if {[regexp "^${plain}_ASAP7_75t_(.*)\$" [$master getName] -> flavour]} {
            return [master_area [[ord::get_db] findMaster ${scan}_ASAP7_75t_$flavour]]
        }
    }
    return [master_area $master]
}

# Core size from the synthesized cells, their scan swap and the macros,
# unless the outline is frozen
proc measure_core {} {
    global utilization aspect row_height site_width frozen_core
    set cells 0.0
    set swap 0.0
    set macros 0.0
    set flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macros [expr {$macros + [master_area $master]}]
            continue
        }
        set area [master_area $master]
        set scan_area [placed_area $inst]
        set cells [expr {$cells + $area}]
        if {$scan_area != $area} {
            set swap [expr {$swap + $scan_area - $area}]
            incr flops
        }
    }
    if {[info exists frozen_core]} {
        lassign $frozen_core width height
    } else {
        set core_area [expr {($cells + $swap + $macros) / $utilization}]
        set height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
        set width [expr {ceil($core_area / $height / $site_width) * $site_width}]
    }
    dict create cells $cells swap $swap macros $macros flops $flops width $width height $height
}

# Macro rows
#   Pairs stand at the given x from the core's west edge, centred in a pitch
#   of pair_pitch, with the channel between them. Several names on one side
#   are stacked from the core edge inward. Each pair gets one keep-out over
#   both columns, the channel and a halo. Gives the macro places (instance,
#   x, y, orientation) and the keep-outs, all in um.
proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc plan_row {pairs side core_lx core_ly core_uy} {
    global pair_pitch channel macro_halo site_width stack_gap
    set places {}
    set keepouts {}
    foreach pair $pairs {
        lassign $pair x west east
        set width [um [[[find_macro [lindex $west 0]] getMaster] getWidth]]
        set west_x [snap [expr {$core_lx + $x + ($pair_pitch - 2 * $width - $channel) / 2.0}] $site_width]
        set east_x [snap [expr {$west_x + $width + $channel}] $site_width]
        set reach 0.0
        set orients [expr {$side eq "south" ? {MY R0} : {R180 MX}}]
        foreach names [list $west $east] column_x [list $west_x $east_x] orient $orients {
            set offset 0.0
            foreach name $names {
                set inst [find_macro $name]
                set height [um [[$inst getMaster] getHeight]]
                set y [expr {$side eq "south" ? $core_ly + $offset : $core_uy - $offset - $height}]
                lappend places [list $inst $column_x $y $orient]
                set offset [expr {$offset + $height + $stack_gap}]
            }
            set reach [expr {max($reach, $offset - $stack_gap)}]
        }
        set box_lx [expr {$west_x - $macro_halo}]
        set box_ux [expr {$east_x + $width + $macro_halo}]
        if {$side eq "south"} {
            lappend keepouts [list $box_lx [expr {$core_ly - 1.0}] $box_ux [expr {$core_ly + $reach + $macro_halo}]]
        } else {
            lappend keepouts [list $box_lx [expr {$core_uy - $reach - $macro_halo}] $box_ux [expr {$core_uy + 1.0}]]
        }
    }
    list $places $keepouts
}
