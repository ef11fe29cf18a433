# Wire capacitance on the original and the updated extraction rules

set threads_given [thread_count]
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count $threads_given
set start [clock milliseconds]

proc fail {message} {
    puts "FAIL capacitance: $message"
    exit 1
}

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set net_set [setting CAPACITANCE_SET design]
set out_dir [setting CAPACITANCE_DIR build/capacitance]
set old_rules [setting OLD_RULES $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules]
set new_rules [setting NEW_RULES build/kit/rcx_patterns.rules]
file mkdir $out_dir

# Rules
foreach rules [list $old_rules $new_rules] {
    if {![file isfile $rules]} { fail "no rules file $rules" }
}
if {[catch {exec cmp -s $old_rules $new_rules}] == 0} {
    fail "$old_rules and $new_rules are the same rules"
}

# Straight lines, M1 to M9
#   Each layer has a square of its own, 32 um apart, so that no layer sees
#   another. In it stand one lone wire and a pair at minimum pitch, 10 um
#   from the lone one, all 20 um long at minimum width. Each wire needs a
#   pin at one end, since the extraction skips nets without one.
proc line_net {name layer x0 y0 x1 y1 half_width} {
    set pin "- $name + NET $name + DIRECTION INPUT + USE SIGNAL + LAYER $layer\
        ( -$half_width -$half_width ) ( $half_width $half_width ) + FIXED ( $x0 $y0 ) N ;"
    set net "- $name ( PIN $name ) + USE SIGNAL + ROUTED $layer ( $x0 $y0 ) ( $x1 $y1 ) ;"
    list $pin $net
}

if {$net_set eq "design"} {
    # Routed layout as frozen, and the DEF written with it
    read_db $layout_dir/final.odb
    read_kit 0
    set def_file $layout_dir/final.def
    set required $signal_layers
} elseif {$net_set eq "lines"} {
    read_lef $tech_lef
    set length [dbu 20.0]
    set pins {}
    set nets {}
    for {set index 1} {$index <= 9} {incr index} {
        set layer [[ord::get_db_tech] findLayer M$index]
        set width [$layer getWidth]
        set pitch [expr {$width + [$layer getSpacing]}]
        if {$width <= 0 || $pitch <= $width} { fail "M$index: width $width, pitch $pitch" }
        set corner_x [dbu [expr {5.0 + 32.0 * (($index - 1) % 3)}]]
        set corner_y [dbu [expr {5.0 + 32.0 * (($index - 1) / 3)}]]
        foreach {suffix offset} [list single 0 pair_a [dbu 10.0] pair_b [expr {[dbu 10.0] + $pitch}]] {
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set ends [list $corner_x [expr {$corner_y + $offset}] [expr {$corner_x + $length}] [expr {$corner_y + $offset}]]
            } else {
                set ends [list [expr {$corner_x + $offset}] $corner_y [expr {$corner_x + $offset}] [expr {$corner_y + $length}]]
            }
            lassign [line_net M${index}_$suffix M$index {*}$ends [expr {$width / 2}]] pin net
            lappend pins $pin
            lappend nets $net
        }
    }

    set def_file $out_dir/lines.def
    set die [dbu 100.0]
    set out [open $def_file w]
    puts $out "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN capacitance_lines ;"
    puts $out "UNITS DISTANCE MICRONS [[ord::get_db_tech] getDbUnitsPerMicron] ;\nDIEAREA ( 0 0 ) ( $die $die ) ;"
    puts $out "PINS [llength $pins] ;\n[join $pins \n]\nEND PINS"
    puts $out "NETS [llength $nets] ;\n[join $nets \n]\nEND NETS\nEND DESIGN"
    close $out
    read_def $def_file
    set required M1-M9
} else {
    fail "CAPACITANCE_SET is design or lines, not $net_set"
}
stage_time "capacitance $net_set: read" $start

# Both extractions in one session
#   A second extract_parasitics replaces the first, and each SPEF came out
#   equal to one from a session of its own. On the routed layout that holds
#   only with the Liberty read, since without it the extraction cuts the
#   metal into other pieces.
foreach {version rules} [list original $old_rules updated $new_rules] {
    set spef($version) $out_dir/${net_set}_$version.spef
    file delete $spef($version)
    if {[catch {extract_parasitics -ext_model_file $rules; write_spef $spef($version)} message]} {
        fail "extraction on $rules: $message"
    }
    if {![file isfile $spef($version)] || [file size $spef($version)] == 0} {
        fail "extraction on $rules wrote no SPEF"
    }
    stage_time "capacitance $net_set: $version rules" $start
}

# Ratio by layer
set ratio_script [file join [file dirname [info script]] capacitance_ratio.py]
set status [catch {
    exec python3 $ratio_script --def $def_file --old $spef(original) --new $spef(updated) \
        --require $required --title "$net_set: capacitance on [file normalize $new_rules] over [file normalize $old_rules]" \
        --report $out_dir/$net_set.rpt --nets $out_dir/${net_set}_nets.tsv 2>@1
} result]
puts $result
if {$status} {
    if {![regexp -line {^FAIL} $result]} { puts "FAIL capacitance: ratio script stopped" }
    exit 1
}
stage_time "capacitance $net_set" $start
