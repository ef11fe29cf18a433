# dfs floorplan plan, checked from the LEFs and the synthesized netlist before
# the outline is frozen: both macro rows with their channels fit the core,
# the central band is tall enough, and no band is planned above its density

source [file join [file dirname [info script]] common.tcl]

read_kit
read_verilog $netlist
link_design $top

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

set measured [measure_core]
set core_width [dict get $measured width]
set core_height [dict get $measured height]
puts [format "core %.3f x %.3f um, cells %.1f um2, scan swap %.1f um2, macros %.1f um2" \
    $core_width $core_height [dict get $measured cells] [dict get $measured swap] [dict get $measured macros]]

# Every macro is in a row, once
set planned {}
foreach pair [concat $south_pairs $north_pairs] {
    foreach name [concat [lindex $pair 1] [lindex $pair 2]] {
        lappend planned [[find_macro $name] getName]
    }
}
set macros [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]
set unplanned [lmap name $macros { expr {$name in $planned ? [continue] : $name} }]
verdict [expr {[llength $unplanned] == 0 && [llength [lsort -unique $planned]] == [llength $planned]}] \
    "[llength $macros] macros, [llength $planned] in the rows[expr {[llength $unplanned] ? ", missing: $unplanned" : ""}]"

# Limits
verdict [expr {$band_density_limit <= 0.60 && $band_height_min >= 40.0}] \
    [format "band limits: density %.2f, height %.1f um (0.60 at most, 40 at least)" $band_density_limit $band_height_min]

# Channels
verdict [expr {$channel >= 7.0 && $channel <= 8.0}] [format "channel %.1f um (7 to 8 um)" $channel]

proc overlap {a_lx a_ux b_lx b_ux} {
    expr {max(0.0, min($a_ux, $b_ux) - max($a_lx, $b_lx))}
}

# Rows
#   Each row's macros lie inside the core and clear of each other, and the
#   two columns of a pair are of one macro width. The halos of neighbouring
#   pairs may meet, since their keep-outs merge.
set keepouts {}
foreach side {south north} pairs [list $south_pairs $north_pairs] {
    lassign [plan_row $pairs $side 0.0 0.0 $core_height] places boxes
    foreach pair $pairs {
        set widths [lmap name [concat [lindex $pair 1] [lindex $pair 2]] {
            um [[[find_macro $name] getMaster] getWidth]
        }]
        if {[llength [lsort -unique $widths]] != 1} {
            verdict 0 "$side pair at x [lindex $pair 0] mixes macro widths $widths"
        }
    }
    set extents [lmap place $places {
        lassign $place inst x y
        list $x [expr {$x + [um [[$inst getMaster] getWidth]]}] $y [expr {$y + [um [[$inst getMaster] getHeight]]}] [$inst getName]
    }]
    set row_start [tcl::mathfunc::min {*}[lmap extent $extents { lindex $extent 0 }]]
    set row_end [tcl::mathfunc::max {*}[lmap extent $extents { lindex $extent 1 }]]
    verdict [expr {$row_start >= 0.0 && $row_end <= $core_width}] \
        [format "%s row spans %.1f to %.1f um of a core %.1f um wide" $side $row_start $row_end $core_width]
    set overlaps {}
    foreach first $extents {
        foreach second $extents {
            if {[lindex $first 4] >= [lindex $second 4]} continue
            if {[overlap {*}[lrange $first 0 1] {*}[lrange $second 0 1]] > 0 && [overlap {*}[lrange $first 2 3] {*}[lrange $second 2 3]] > 0} {
                lappend overlaps "[lindex $first 4] [lindex $second 4]"
            }
        }
    }
    verdict [expr {[llength $overlaps] == 0}] \
        "$side row macros overlap nothing[expr {[llength $overlaps] ? " (overlaps: [join $overlaps {, }])" : ""}]"
    lappend keepouts {*}$boxes
}

# Central band
#   The region between the rows is cut at every keep-out edge; in each piece
#   the band's height is what the highest south keep-out and the lowest north
#   one leave. A band's height is its least, and its free area the sum. A
#   piece narrower than two halos is the halo of a pair in the next band, and
#   does not set the height.
proc band_range {band} {
    global core_width
    lassign $band name lx ux
    if {$ux < 0} { set ux $core_width }
    list $lx $ux
}

proc central_region {lx ux} {
    global keepouts core_height macro_halo
    set cuts [list $lx $ux]
    foreach box $keepouts {
        foreach x [list [lindex $box 0] [lindex $box 2]] {
            if {$x > $lx && $x < $ux} { lappend cuts $x }
        }
    }
    set cuts [lsort -real -unique $cuts]
    set least $core_height
    set free 0.0
    foreach from [lrange $cuts 0 end-1] to [lrange $cuts 1 end] {
        set middle [expr {($from + $to) / 2.0}]
        set south 0.0
        set north $core_height
        foreach box $keepouts {
            lassign $box box_lx box_ly box_ux box_uy
            if {$middle <= $box_lx || $middle >= $box_ux} continue
            if {$box_ly < $core_height / 2} {
                set south [expr {max($south, $box_uy)}]
            } else {
                set north [expr {min($north, $box_ly)}]
            }
        }
        if {$to - $from >= 2 * $macro_halo} {
            set least [expr {min($least, $north - $south)}]
        }
        set free [expr {$free + ($to - $from) * ($north - $south)}]
    }
    list $least $free
}

set free_total 0.0
foreach band $bands {
    lassign [band_range $band] lx ux
    if {$lx < 0 || $ux > $core_width || $ux - $lx < 2 * $macro_halo} {
        verdict 0 [format "band %-6s x %5.1f to %5.1f lies outside a core %.1f um wide" [lindex $band 0] $lx $ux $core_width]
        continue
    }
    lassign [central_region $lx $ux] height free
    dict set free_area [lindex $band 0] $free
    set free_total [expr {$free_total + $free}]
    verdict [expr {$height >= $band_height_min}] \
        [format "band %-6s x %5.1f to %5.1f: height %5.1f um (at least %.1f)" [lindex $band 0] $lx $ux $height $band_height_min]
}

# Band densities
#   Every cell goes to its unit by connectivity, with the area it will have
#   after the scan swap. Each listed unit's area is shared out as the bands
#   say; the units that no band lists are spread by free area.
proc add {name key value} {
    upvar $name dictionary
    dict set dictionary $key [expr {([dict exists $dictionary $key] ? [dict get $dictionary $key] : 0.0) + $value}]
}

assign_units
set unit_area [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { add unit_area $unit($inst) [placed_area $inst] }
}

set plan [dict create]
foreach band $bands {
    dict for {pattern share} [lindex $band 3] {
        dict set plan $pattern [lindex $band 0] $share
    }
}

set planned_area [dict create]
set spread 0.0
set shown [dict create]
dict for {name area} [lsort -stride 2 $unit_area] {
    set patterns [lmap pattern [dict keys $plan] { expr {[string match $pattern $name] ? $pattern : [continue]} }]
    if {[llength $patterns] > 1} {
        verdict 0 "unit $name is named by several band entries: $patterns"
    }
    if {[llength $patterns] == 0} {
        add shown "[regsub {\[\d+\]$} $name {[*]}] (spread)" $area
        set spread [expr {$spread + $area}]
        continue
    }
    add shown "[regsub {\[\d+\]$} $name {[*]}] (as [lindex $patterns 0])" $area
    dict for {band share} [dict get $plan [lindex $patterns 0]] {
        add planned_area $band [expr {$share * $area}]
    }
}

dict for {name area} $shown {
    puts [format "unit %-62s %8.1f um2" $name $area]
}

dict for {pattern shares} $plan {
    set sum [tcl::mathop::+ {*}[dict values $shares]]
    if {abs($sum - 1.0) > 1e-6} { verdict 0 "the shares of $pattern add up to $sum" }
    if {[llength [lsearch -all -glob [dict keys $unit_area] $pattern]] == 0} {
        verdict 0 "the bands name $pattern, which holds no cell"
    }
}

foreach band $bands {
    set name [lindex $band 0]
    if {![dict exists $free_area $name]} continue
    set free [dict get $free_area $name]
    set area [expr {([dict exists $planned_area $name] ? [dict get $planned_area $name] : 0.0) + $spread * $free / $free_total}]
    set density [expr {$area / $free}]
    verdict [expr {$density <= $band_density_limit}] \
        [format "band %-6s planned %7.1f um2 of %7.1f um2 free: %4.1f%% (at most %.0f%%)" \
            $name $area $free [expr {100 * $density}] [expr {100 * $band_density_limit}]]
}

if {$failures} {
    puts "FAIL floorplan plan: $failures item(s)"
    exit 1
}
puts "PASS floorplan plan"
