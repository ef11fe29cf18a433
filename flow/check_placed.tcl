# dfs placed design against the floorplan and scan targets, and the
# conditions that CI holds the placed design to

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stitch.tcl]
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]

read_db $flow_dir/3_place.odb
read_kit 0
set_wires
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set failures 0
proc verdict {ok message} {
    global failures
    if {$ok} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr failures
    }
}

proc near {value target tolerance} {
    expr {abs($value - $target) <= $tolerance}
}

# Settings
verdict [near $utilization 0.62 1e-6] "utilization setting $utilization (0.62)"
verdict [near $aspect 2.0 1e-6] "aspect setting $aspect (2.0)"
verdict [expr {$scan_chains_clk == 15 && $scan_chains_reg_clk == 1 && $scan_balance <= 0.10}] \
    "chain settings: $scan_chains_clk on clk, $scan_chains_reg_clk on reg_clk, balance $scan_balance (15, 1, 0.10)"

# Outline
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
verdict [near [expr {$core_width / $core_height}] 2.0 0.01] \
    [format "core %.2f x %.2f um, %.3f:1 (2:1 within 0.01)" $core_width $core_height [expr {$core_width / $core_height}]]

# Starting utilization
#   The netlist's own cells (not the taps or the buffers that placement
#   added) and the macros over the core
set start_area 0.0
foreach inst [$block getInsts] {
    if {[$inst getSourceType] eq "NONE"} {
        set start_area [expr {$start_area + [master_area [$inst getMaster]]}]
    }
}
set start_utilization [expr {$start_area / ($core_width * $core_height)}]
verdict [near $start_utilization 0.62 0.01] [format "starting utilization %.3f (0.62 within 0.01)" $start_utilization]

# Macros
#   Each stands where the row plan puts it, in its orientation, FIRM, inside
#   the core, on the manufacturing grid and the site grid, and clear of
#   every other macro and every cell. place_macro moves a macro by up to a
#   few hundredths of a micron to put its pins on the tracks, so the plan is
#   met within a site width.
set grid [$tech getManufacturingGrid]
set site_dbu [dbu $site_width]
set illegal {}
set planned_boxes {}
foreach side {south north} pairs [list $south_pairs $north_pairs] {
    lassign [plan_row $pairs $side $core_lx $core_ly $core_uy] places boxes
    lappend planned_boxes {*}$boxes
    foreach place $places {
        lassign $place inst x y orient
        set box [$inst getBBox]
        set name [$inst getName]
        set at [list [um [$box xMin]] [um [$box yMin]]]
        if {![near [lindex $at 0] $x $site_width] || ![near [lindex $at 1] $y $site_width] || [$inst getOrient] ne $orient} {
            lappend illegal "$name at $at [$inst getOrient], planned [format {%.3f %.3f} $x $y] $orient"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend illegal "$name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend illegal "$name leaves the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid || ([$box xMin] - [$core xMin]) % $site_dbu} {
            lappend illegal "$name is off the grid"
        }
    }
}

set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend illegal "[$first getName] overlaps [$second getName]"
        }
    }
}
set macro_boxes [lmap inst $macros { set box [$inst getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
set covered 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macro_boxes {
        lassign $macro lx ly ux uy
        if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
            incr covered
            if {$covered <= 5} { lappend illegal "[$inst getName] overlaps a macro" }
        }
    }
}
verdict [expr {[llength $macros] == 29}] "[llength $macros] macros (29)"

# Keep-outs
#   One placement blockage over each pair and its channel, with no row and
#   no cell inside
set blockages [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set missing {}
set intruders 0
foreach box $planned_boxes {
    set wanted [lmap value $box { dbu $value }]
    set found 0
    foreach blockage $blockages {
        set same 1
        foreach a $blockage b $wanted { if {abs($a - $b) > 1} { set same 0 } }
        if {$same} { set found 1 }
    }
    if {!$found} { lappend missing [format "%.1f %.1f %.1f %.1f" {*}$box] }
    lassign $wanted lx ly ux uy
    foreach row [$block getRows] {
        set bbox [$row getBBox]
        if {[$bbox xMin] < $ux && $lx < [$bbox xMax] && [$bbox yMin] < $uy && $ly < [$bbox yMax]} { incr intruders }
    }
}
verdict [expr {[llength $missing] == 0}] \
    "[expr {[llength $planned_boxes] - [llength $missing]}] of [llength $planned_boxes] channel keep-outs present[expr {[llength $missing] ? ", missing: [join $missing {; }]" : ""}]"
verdict [expr {$intruders == 0}] "rows inside the keep-outs: $intruders"

# Pins
#   Each on its own edge and layer; the register pins inside the south gap
#   and the scan pins east of the visit history
set die [$block getDieArea]
proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
        }
    }
    return {}
}
lassign $register_gap gap_start gap_end
set sides [list \
    $west_pins left $pin_layer_horizontal {} \
    $east_pins right $pin_layer_horizontal {} \
    $register_pins bottom $pin_layer_vertical [list [expr {$core_lx + $gap_start}] [expr {$core_lx + $gap_end}]] \
    $scan_pins bottom $pin_layer_vertical [list [expr {$core_lx + $scan_pin_start}] [um [$die xMax]]]]
set misplaced {}
set checked 0
foreach {patterns edge layer range} $sides {
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {![string match [string map {[ \\[ ] \\]} $pattern] [$bterm getName]]} continue
            incr checked
            set box [pin_box $bterm]
            if {$box eq ""} { lappend misplaced "[$bterm getName] unplaced"; continue }
            lassign $box lx ly ux uy pin_layer
            set on_edge [switch $edge {
                left   { expr {$lx == [$die xMin]} }
                right  { expr {$ux == [$die xMax]} }
                bottom { expr {$ly == [$die yMin]} }
            }]
            set inside 1
            if {$range ne ""} {
                set inside [expr {[um $lx] >= [lindex $range 0] && [um $ux] <= [lindex $range 1]}]
            }
            if {!$on_edge || !$inside || $pin_layer ne $layer} {
                lappend misplaced "[$bterm getName] [format {%.2f %.2f} [um $lx] [um $ly]] $pin_layer"
            }
        }
    }
}
set signal_bterms [lmap bterm [$block getBTerms] { expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? [continue] : $bterm} }]
verdict [expr {[llength $misplaced] == 0 && $checked == [llength $signal_bterms]}] \
    "[expr {$checked - [llength $misplaced]}] of [llength $signal_bterms] signal pins on their sides[expr {[llength $misplaced] ? ", misplaced: [join [lrange $misplaced 0 9] {, }]" : ""}]"

# Layers
#   Signals and clocks route on M1 to M7 at most; M8 and M9 carry supply
#   alone, with the block's supply pins on M9
set m7 [[$tech findLayer M7] getRoutingLevel]
set signal_top [$block getMaxRoutingLayer]
set clock_top [$block getMaxLayerForClock]
verdict [expr {$signal_top >= 1 && $signal_top <= $m7 && $clock_top >= 1 && $clock_top <= $m7}] \
    "routing layers: signals up to level $signal_top, clocks up to level $clock_top (M7 is $m7)"
set upper {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $m7} { lappend upper [$bterm getName] }
            }
        }
    }
    if {[$net getWire] ne "NULL" || [llength [$net getSWires]]} { lappend upper "[$net getName] (wired)" }
}
verdict [expr {[llength $upper] == 0}] "signal pins or wires above M7: [llength $upper][expr {[llength $upper] ? " ([lrange $upper 0 9])" : ""}]"
set supply_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend supply_pins "[$net getName] [[$box getTechLayer] getName]" }
        }
    }
}
set off_m9 [lsearch -all -inline -not -glob $supply_pins "* M9"]
verdict [expr {[llength $supply_pins] > 0 && [llength $off_m9] == 0}] \
    "supply pins: [llength $supply_pins], off M9: [llength $off_m9]"

# Scan flops
#   Every flop is a scan flop but the asynchronously cleared first pairs of
#   the four reset synchronizers
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
        lappend scan_flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain $inst
    }
}
set synchronizers [lmap inst $plain {
    expr {[regexp {^DFFASRHQN} [[$inst getMaster] getName]] && [regexp {^u_[a-z_]*reset[a-z_]*\.stage_[12]} [$inst getName]] ? $inst : [continue]}
}]
verdict [expr {[llength $plain] == 8 && [llength $synchronizers] == 8}] \
    "flops without scan: [llength $plain], of which [llength $synchronizers] asynchronously cleared synchronizer flops (8 and 8)"

# Chains
#   Traced from each scan_in port along SI to its scan_out port, through the
#   buffers and inverter pairs that repair put in, and the AND that gates the
#   port with scan_en. A load behind an odd number of inverters is functional
#   logic and is not followed further.
proc from_port {net port} {
    set inverted 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return [expr {!$inverted}] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^INV} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

proc next_scan_loads {net} {
    set found {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inverted]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI" && !$inverted} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet] $inverted
            } elseif {[regexp {^INV} $master]} {
                lappend nets [[$inst findITerm Y] getNet] [expr {!$inverted}]
            } elseif {[regexp {^AND2} $master] && !$inverted} {
                set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
                if {[from_port [[$inst findITerm $other] getNet] scan_en]} {
                    lappend nets [[$inst findITerm Y] getNet] 0
                }
            }
        }
        if {!$inverted} {
            foreach bterm [$net getBTerms] {
                if {[string match {scan_out*} [$bterm getName]]} { lappend found [list port [$bterm getName]] }
            }
        }
    }
    return $found
}

set on_chain [dict create]
set chain_lengths [dict create clk {} reg_clk {}]
set broken {}
for {set index 0} {$index < $scan_chains_clk + $scan_chains_reg_clk} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set clocks {}
    set end ""
    while {1} {
        set loads [next_scan_loads $net]
        if {[llength $loads] != 1} {
            lappend broken "chain $index after $length flops: [llength $loads] next stages"
            break
        }
        lassign [lindex $loads 0] kind what
        if {$kind eq "port"} { set end $what; break }
        if {[dict exists $on_chain $what]} {
            lappend broken "chain $index meets [$what getName] again"
            break
        }
        dict set on_chain $what $index
        lappend clocks [clock_port [[$what findITerm CLK] getNet]]
        incr length
        set net [[$what findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    if {$end ne "scan_out\[$index\]"} { lappend broken "chain $index ends at '$end'" }
    if {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk reg_clk}} {
        lappend broken "chain $index is clocked by '$clocks'"
        continue
    }
    dict lappend chain_lengths [lindex $clocks 0] $length
    puts [format "chain %2d  %-7s %5d flops" $index [lindex $clocks 0] $length]
}
verdict [expr {[llength $broken] == 0}] "16 chains traced[expr {[llength $broken] ? ": [join $broken {; }]" : ""}]"
verdict [expr {[dict size $on_chain] == [llength $scan_flops]}] \
    "scan flops on a chain: [dict size $on_chain] of [llength $scan_flops]"
foreach {clock count} [list clk $scan_chains_clk reg_clk $scan_chains_reg_clk] {
    set lengths [dict get $chain_lengths $clock]
    if {[llength $lengths] != $count} {
        verdict 0 "$clock has [llength $lengths] chains ($count)"
        continue
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    verdict [expr {$longest > 0 && ($longest - $shortest) <= $scan_balance * $longest}] \
        "$clock chains $shortest to $longest flops (within [expr {round(100 * $scan_balance)}]%)"
}

# CI conditions
#   Each fails unless signoff/pending holds a row of the project's own under
#   its key (one without a colon). A row under which nothing fails must go.
set pending [dict create]
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*([^\s:#]+)\s+(\S.*)$} $line -> key reason]} { dict set pending $key $reason }
    }
    close $handle
} else {
    verdict 0 "$pending_file is missing"
}

proc condition {key ok message} {
    global pending
    if {$ok} {
        if {[dict exists $pending $key]} {
            verdict 0 "$key: $message, but the pending row is still there"
        } else {
            verdict 1 "$key: $message"
        }
    } elseif {[dict exists $pending $key]} {
        puts "OPEN $key: $message (pending: [dict get $pending $key])"
    } else {
        verdict 0 "$key: $message"
    }
}

condition placed_macros [expr {[llength $illegal] == 0}] \
    "illegal macros: [llength $illegal][expr {[llength $illegal] ? " ([join [lrange $illegal 0 9] {; }])" : ""}]"
foreach item $illegal { puts "  $item" }

set libs [lmap lib [get_libs *] { get_name $lib }]
set unmatched {}
foreach mode {func shift} {
    sta::redirect_string_begin
    read_sdc -mode $mode constraints/dfs_$mode.sdc
    set messages [sta::redirect_string_end]
    foreach line [split $messages \n] {
        if {[regexp {WARNING|ERROR|Warning|Error} $line]} { lappend unmatched "$mode: $line" }
    }
    define_scene $mode -mode $mode -liberty $libs
}
condition placed_sdc_unmatched [expr {[llength $unmatched] == 0}] \
    "SDC read warnings: [llength $unmatched][expr {[llength $unmatched] ? " ([join [lrange $unmatched 0 4] {; }])" : ""}]"

estimate_parasitics -placement
set unconstrained {}
foreach mode {func shift} {
    set_scene $mode
    sta::redirect_string_begin
    check_setup -verbose
    set report [string trim [sta::redirect_string_end]]
    if {$report ne ""} { lappend unconstrained "$mode: [string range [join [split $report \n] { }] 0 200]" }
}
condition placed_unconstrained [expr {[llength $unconstrained] == 0}] \
    "check_setup findings[expr {[llength $unconstrained] ? ": [join $unconstrained {; }]" : ": none"}]"

set slack [worst_slack -max -scene func]
set_scene func
condition placed_setup_slack [expr {$slack >= 0}] \
    [format "func setup WNS at SS %.1f ps, TNS %.1f ps" $slack [total_negative_slack -max]]
set shift_slack [worst_slack -max -scene shift]
verdict [expr {$shift_slack >= 0}] [format "shift setup WNS at SS %.1f ps" $shift_slack]

if {$failures} {
    puts "FAIL placed design: $failures item(s)"
    exit 1
}
puts "PASS placed design"
