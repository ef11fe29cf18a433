# dfs routed layout against the targets that sign-off leaves to the project,
# with the clock reports of every corner and mode gathered into one summary

source [file join [file dirname [info script]] common.tcl]
set start [clock milliseconds]
set_thread_count 4

set targets_dir [expr {[info exists ::env(TARGETS_DIR)] ? $::env(TARGETS_DIR) : "build/targets"}]
set layout_db [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$layout_dir/final.odb"}]
set clock_scenes [expr {[info exists ::env(CLOCK_SCENES)] ? $::env(CLOCK_SCENES) :
    "slow:func slow:shift typical:func typical:shift fast:func fast:shift"}]

file mkdir $targets_dir
set report_file $targets_dir/targets.rpt
set summary_file $targets_dir/summary.rpt
file delete $report_file $summary_file

set lines {}
set failures 0
source [file join [file dirname [info script]] verdicts.tcl]

# A section that cannot run is a failure of its own
proc measure {name body} {
    if {[catch {uplevel 1 $body} message]} {
        verdict 0 "$name: cannot measure ($message)"
    }
}

proc read_text {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

proc thousands {number} {
    regsub -all {\d(?=(\d{3})+($|\.))} $number {&,}
}

proc percent {value} {
    format "%.1f%%" [expr {100.0 * $value}]
}

if {[catch {read_db $layout_db} message]} {
    puts "FAIL targets: cannot run ($layout_db: $message)"
    exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set layout_stamp "layout [file normalize $layout_db] [file size $layout_db] [file mtime $layout_db]"
set out [open $report_file w]
puts $out $layout_stamp
puts $out "netlist [file normalize $netlist]"

# Starting utilization
#   The synthesized cells, each flop at the area of the scan flop that
#   replaces it after the floorplan, and the macros, over the routed core.
#   The netlist's instances are counted from their header lines, which must
#   match its closing lines one for one.
measure "starting utilization" {
    set masters [dict create]
    set closings 0
    foreach line [split [read_text $netlist] \n] {
        if {[regexp {^\s*\);\s*$} $line]} {
            incr closings
        } elseif {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$} $line -> master_name]} {
            if {$master_name ne "module"} { dict incr masters $master_name }
        }
    }
    set instances [tcl::mathop::+ 0 {*}[dict values $masters]]
    if {$instances == 0 || $instances != $closings} {
        error "$instances instance headers against $closings closing lines in $netlist"
    }

    set cells 0.0
    set swap 0.0
    set macros 0.0
    set macro_count 0
    dict for {master_name count} $masters {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "no LEF view of $master_name" }
        set area [master_area $master]
        if {[$master isBlock]} {
            set macros [expr {$macros + $count * $area}]
            incr macro_count $count
            continue
        }
        set cells [expr {$cells + $count * $area}]
        foreach pair $scan_pairs {
            lassign $pair plain scan
            if {[regexp "^${plain}_ASAP7_75t_(.*)\$" $master_name -> flavour]} {
                set scan_area [master_area [$db findMaster ${scan}_ASAP7_75t_$flavour]]
                set swap [expr {$swap + $count * ($scan_area - $area)}]
            }
        }
    }
    set core [$block getCoreArea]
    set core_width [um [$core dx]]
    set core_height [um [$core dy]]
    set start_utilization [expr {($cells + $swap + $macros) / ($core_width * $core_height)}]
    puts $out [format "netlist: %d instances, %d of them macros; cells %.1f um2, scan swap %.1f um2, macros %.1f um2" \
        $instances $macro_count $cells $swap $macros]
    verdict [expr {$start_utilization >= 0.61 && $start_utilization <= 0.63}] [format \
        "starting utilization %s: cells %s + scan swap %s + macros %s um2 over a %.2f x %.2f um core (62%%, 61%% to 63%%)" \
        [percent $start_utilization] [thousands [format %.1f $cells]] [thousands [format %.1f $swap]] \
        [thousands [format %.1f $macros]] $core_width $core_height]
}

# Outline
#   Core and die are rectangles, wider east to west, at 2:1 within 1%
foreach {what polygon} [list core [$block getCoreAreaPolygon] die [$block getDieAreaPolygon]] {
    measure "$what outline" {
        set corners [lsort -unique [$polygon getPoints]]
        set box [expr {$what eq "core" ? [$block getCoreArea] : [$block getDieArea]}]
        set expected [lsort -unique [list \
            [list [$box xMin] [$box yMin]] [list [$box xMax] [$box yMin]] \
            [list [$box xMax] [$box yMax]] [list [$box xMin] [$box yMax]]]]
        set rectangle [expr {$corners eq $expected}]
        set width [um [$box dx]]
        set height [um [$box dy]]
        set ratio [expr {$width / $height}]
        verdict [expr {$rectangle && abs($ratio / 2.0 - 1.0) <= 0.01}] [format \
            "%s outline %.2f x %.2f um, %s, %.3f:1 east to west (2:1 within 1%%)" $what $width $height \
            [expr {$rectangle ? "a rectangle" : "not a rectangle ([llength $corners] corners)"}] $ratio]
    }
}

# Cells and their Vt mix, taps and fill aside
measure "routed cells" {
    set flavours [dict create R 0 L 0 SL 0]
    set aside [dict create taps 0 fill 0 macros 0]
    set unknown {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master isBlock]} {
            dict incr aside macros
        } elseif {[regexp {^TAPCELL} $master_name]} {
            dict incr aside taps
        } elseif {[regexp {^(FILLER|DECAP)} $master_name]} {
            dict incr aside fill
        } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
            dict incr flavours $flavour
        } else {
            lappend unknown $master_name
        }
    }
    if {[llength $unknown]} { error "[llength $unknown] cells of no known Vt ([lrange [lsort -unique $unknown] 0 4])" }
    set cells [tcl::mathop::+ {*}[dict values $flavours]]
    set share [expr {[dict get $flavours SL] / double($cells)}]
    puts $out "cells: [dict get $flavours R] RVT, [dict get $flavours L] LVT, [dict get $flavours SL] SLVT;\
        aside [dict get $aside taps] taps, [dict get $aside fill] fill, [dict get $aside macros] macros"
    verdict [expr {$share <= 0.35}] [format "SLVT share %s: %s SLVT, %s LVT, %s RVT of %s cells (limit 35%%)" \
        [percent $share] [thousands [dict get $flavours SL]] [thousands [dict get $flavours L]] \
        [thousands [dict get $flavours R]] [thousands $cells]]
    verdict [expr {$cells <= 105000}] [format "routed cells %s, taps and fill aside, with %d macros beside them (limit 105,000)" \
        [thousands $cells] [dict get $aside macros]]
}

# Layers
#   M8 and M9 carry supply alone: no wire, via or special wire of a signal or
#   clock net reaches them, and the supply pins are on M9
proc top_level {decoder op} {
    switch -- $op \
        $odb::dbWireDecoder_TECH_VIA { return [[[$decoder getTechVia] getTopLayer] getRoutingLevel] } \
        $odb::dbWireDecoder_VIA { return [[[$decoder getVia] getTopLayer] getRoutingLevel] } \
        default { return [[$decoder getLayer] getRoutingLevel] }
}

measure "layers" {
    set m7 [[$tech findLayer M7] getRoutingLevel]
    set shape_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]
    set decoder [odb::dbWireDecoder]
    set nets [dict create SIGNAL 0 CLOCK 0]
    set high [dict create SIGNAL {} CLOCK {}]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set type [expr {[$net getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
        dict incr nets $type
        set above 0
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $decoder begin $wire
            while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {$op in $shape_ops && [top_level $decoder $op] > $m7} {
                    set above 1
                    break
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    set layer [$via getTopLayer]
                } else {
                    set layer [$box getTechLayer]
                }
                if {[$layer getRoutingLevel] > $m7} { set above 1 }
            }
        }
        if {$above} { dict lappend high $type [$net getName] }
    }
    set signal_high [dict get $high SIGNAL]
    set clock_high [dict get $high CLOCK]
    foreach name [concat $signal_high $clock_high] { puts $out "metal above M7: $name" }
    verdict [expr {[llength $signal_high] + [llength $clock_high] == 0}] [format \
        "signal and clock nets on M8 or M9: %d of %s signal nets%s, %d of %s clock nets%s (none allowed)" \
        [llength $signal_high] [thousands [dict get $nets SIGNAL]] \
        [expr {[llength $signal_high] ? " ([lrange $signal_high 0 4])" : ""}] \
        [llength $clock_high] [thousands [dict get $nets CLOCK]] \
        [expr {[llength $clock_high] ? " ([lrange $clock_high 0 4])" : ""}]]

    set supply [dict create]
    set off_m9 {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        dict set supply [$net getName] 0
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    dict incr supply [$net getName]
                    set layer [[$box getTechLayer] getName]
                    if {$layer ne "M9"} { lappend off_m9 "[$bterm getName] $layer" }
                }
            }
        }
    }
    set counts [lmap {name count} $supply { string cat "$name $count" }]
    verdict [expr {[dict size $supply] >= 2 && 0 ni [dict values $supply] && [llength $off_m9] == 0}] \
        "supply pin shapes: [join $counts {, }], [llength $off_m9] off M9[expr {[llength $off_m9] ? " ([lrange $off_m9 0 4])" : ""}] (all on M9)"
}

# Clock reports
#   Each corner and mode has its own session, so its summary is read here
#   and must name this same database.
set slews [dict create]
foreach scene $clock_scenes {
    lassign [split $scene :] corner mode
    set file $targets_dir/clock_${corner}_$mode.sum
    if {![file exists $file]} {
        verdict 0 "clock report at $corner $mode: missing ($file)"
        continue
    }
    set clock_lines [split [string trim [read_text $file]] \n]
    if {[lindex $clock_lines 0] ne $layout_stamp} {
        verdict 0 "clock report at $corner $mode: made for another database ([lindex $clock_lines 0])"
        continue
    }
    if {![regexp {^(PASS|FAIL) clock trees at } [lindex $clock_lines end] -> closing]} {
        verdict 0 "clock report at $corner $mode: incomplete, no closing verdict"
        continue
    }
    foreach line [lrange $clock_lines 1 end-1] {
        lappend lines $line
        if {[regexp {clock-(?:network|pin) slew at (\S+) \S+: ([\d.]+) ps} $line -> label slew]} {
            if {![dict exists $slews $label] || $slew > [dict get $slews $label]} { dict set slews $label $slew }
        }
    }
    verdict [expr {$closing eq "PASS"}] [string range [lindex $clock_lines end] 5 end]
}
if {[llength $clock_scenes] == 0} {
    note "clock reports not gathered, since CLOCK_SCENES is empty"
} elseif {[dict size $slews]} {
    note "worst judged clock slew by corner: [join [lmap {label slew} $slews { format "%s %.1f ps" $label $slew }] {, }]"
}

foreach line $lines { puts $out $line }
close $out

set out [open $summary_file w]
puts $out $layout_stamp
foreach line $lines { puts $out $line }
if {$failures} {
    puts $out "FAIL targets: $failures item(s)"
} else {
    puts $out "PASS targets[expr {[llength $clock_scenes] ? "" : " of the layout alone"}]"
}
close $out
puts [read_text $summary_file]
stage_time "targets" $start
exit [expr {$failures ? 1 : 0}]
