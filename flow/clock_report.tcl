# dfs clock trees at one corner and mode, on the routed layout's extracted parasitics

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set start [clock milliseconds]
set_thread_count 4

# One corner per session, since with several a generated clock's latency
# would mix them
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set targets_dir [expr {[info exists ::env(TARGETS_DIR)] ? $::env(TARGETS_DIR) : "build/targets"}]
set layout_db [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$layout_dir/final.odb"}]
set mode_sdc [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : "constraints/dfs_$mode.sdc"}]

set corner_libs [dict create \
    slow $slow_libs \
    typical [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }] \
    fast $fast_libs]
if {![dict exists $corner_libs $corner] || $mode ni {func shift}} {
    puts "FAIL clock trees at $corner $mode: cannot run, the corners are slow, typical and fast, the modes func and shift"
    exit 1
}
set corner_label [dict get {slow SS typical TT fast FF} $corner]
set scene_label "$corner_label $mode"
set skew_limit 30.0
set slew_limit 60.0
set macro_note "estimate, typical-only macro model"

# Interfaces of each clock, by mode
#   Shift times the scan ports alone: the sample and request inputs are held
#   and the functional outputs are blocked in test mode.
set scan_inputs {}
set scan_outputs {}
for {set index 0} {$index < $scan_chains_clk} {incr index} {
    lappend scan_inputs "scan_in\[$index\]"
    lappend scan_outputs "scan_out\[$index\]"
}
set interfaces [dict create \
    func [dict create \
        clk [list [lsearch -all -inline -not -regexp $west_pins {^(clk|rst_n)$}] $east_pins] \
        reg_clk [list [lsearch -all -inline -regexp $register_pins {^reg_(req|we|addr|wdata)}] {reg_ack reg_rdata[*]}]] \
    shift [dict create \
        clk [list $scan_inputs $scan_outputs] \
        reg_clk [list "scan_in\[$scan_chains_clk\]" "scan_out\[$scan_chains_clk\]"]]]

file mkdir $targets_dir
set report_file $targets_dir/clock_${corner}_$mode.rpt
set summary_file $targets_dir/clock_${corner}_$mode.sum
file delete $report_file $summary_file

set lines {}
set failures 0
#   The pending keys of a build other than dfs start with its name
set key_prefix [expr {[info exists ::env(TARGETS_BUILD)] && $::env(TARGETS_BUILD) ne "" ? "$::env(TARGETS_BUILD)_" : ""}]
source [file join [file dirname [info script]] verdicts.tcl]

proc stats {values} {
    list [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]
}

proc read_text {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

# An SDC file and the files that it sources
proc sdc_files {file} {
    set files [list $file]
    foreach line [split [read_text $file] \n] {
        if {[regexp {^\s*source\s+(\S+)} $line -> sourced] && [file exists $sourced]} {
            lappend files {*}[sdc_files $sourced]
        }
    }
    return $files
}

# Hold buffers count with the tree's buffers, since a repair may put one there
proc is_tree_cell {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# The pins of a clock's network, from its port through buffers, inverters
# and clock gates, by kind: tree cells, clock gates, register and macro
# clock pins, and anything else that the clock reaches
proc clock_network {port} {
    set pins [dict create tree {} gates {} registers {} macros {} others {}]
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
            if {[is_tree_cell $inst] || ([regexp {^ICG} [$master getName]] && $clock_pin)} {
                set kind [expr {[is_tree_cell $inst] ? "tree" : "gates"}]
                dict lappend pins $kind $iterm
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    dict lappend pins $kind $output
                    lappend queue [$output getNet]
                }
            } elseif {$clock_pin} {
                dict lappend pins [expr {[$master isBlock] ? "macros" : "registers"}] $iterm
            } else {
                dict lappend pins others $iterm
            }
        }
    }
    return $pins
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Timing
if {[catch {
    read_db $layout_db
    define_corners $corner
    foreach lib [dict get $corner_libs $corner] { read_liberty -corner $corner $lib }
    set_wires
    read_sdc $mode_sdc
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $rcx_rules -for_timing
} message]} {
    puts "FAIL clock trees at $scene_label: cannot run ($layout_db: $message)"
    exit 1
}
stage_time "clock report $scene_label: extraction" $start

set layout_stamp "layout [file normalize $layout_db] [file size $layout_db] [file mtime $layout_db]"
set out [open $report_file w]
puts $out "Clock trees at $corner_label ($corner), mode $mode ($mode_sdc)"
puts $out $layout_stamp
puts $out "libraries: [llength [dict get $corner_libs $corner]] files, e.g. [file tail [lindex [dict get $corner_libs $corner] 0]]"

# Clock-path slew limits
#   None is set in the constraints today, so the specification's 60 ps
#   clock-pin target is held at SS alone, on the clock pins of registers,
#   gates and macros; the inputs of tree buffers are reported. A limit found
#   in the constraints is held on every pin of the network, at every corner
#   and mode.
set clock_path_limits {}
foreach file [sdc_files $mode_sdc] {
    foreach line [split [read_text $file] \n] {
        if {[regexp {^\s*set_max_transition\y.*-clock_path} $line]} {
            lappend clock_path_limits "$file: [string trim $line]"
        }
    }
}
set slew_judged [expr {$corner eq "slow" || [llength $clock_path_limits] > 0}]
puts $out "clock-path slew limits in the constraints: [expr {[llength $clock_path_limits] ? [join $clock_path_limits {; }] : "none"}]"

if {[catch {
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set sources [get_property $clock sources]
        if {[llength $sources] != 1 || [get_ports -quiet [get_full_name [lindex $sources 0]]] eq ""} {
            verdict 0 "$clock_name at $scene_label: cannot measure, its source is not one port"
            continue
        }
        set port [get_full_name [lindex $sources 0]]
        set network [clock_network $port]
        set sta_pins [dict create]
        foreach kind {tree gates registers macros} {
            dict set sta_pins $kind [lmap iterm [dict get $network $kind] { sta::db_to_sta_pin $iterm }]
        }
        puts $out "\n$clock_name from port $port"
        foreach kind {tree gates registers macros others} {
            puts $out [format "  %-10s %6d pins" $kind [llength [dict get $network $kind]]]
        }

        # Every register that timing puts on the clock is on the walked network
        set walked [dict create]
        foreach kind {gates registers macros} {
            foreach pin [dict get $sta_pins $kind] { dict set walked [get_full_name $pin] 1 }
        }
        set off_network {}
        foreach pin [all_registers -clock $clock_name -clock_pins] {
            if {![dict exists $walked [get_full_name $pin]]} { lappend off_network [get_full_name $pin] }
        }
        set others [lmap iterm [dict get $network others] { iterm_name $iterm }]
        if {[llength $off_network] || [llength $others]} {
            verdict 0 "$clock_name at $scene_label: cannot measure, [llength $off_network] register clock pins off the\
                buffer tree ([lrange $off_network 0 4]), [llength $others] other loads ([lrange $others 0 4])"
            continue
        }

        # Insertion: the latency of the rising edge, midway between early and
        # late, as the port budgets count it
        set latency [dict create registers {} macros {}]
        set unmeasured {}
        foreach kind {registers macros} {
            foreach pin [dict get $sta_pins $kind] {
                set times [pin_arrival $pin $corner]
                if {[llength $times] != 2} {
                    lappend unmeasured [get_full_name $pin]
                    continue
                }
                dict set latency $kind [get_full_name $pin] [mean $times]
            }
        }
        if {[llength $unmeasured]} {
            verdict 0 "$clock_name at $scene_label: cannot measure, no arrival at [llength $unmeasured] clock pins ([lrange $unmeasured 0 4])"
            continue
        }
        set register_times [dict values [dict get $latency registers]]
        set macro_times [dict values [dict get $latency macros]]
        if {![llength $register_times]} {
            verdict 0 "$clock_name at $scene_label: cannot measure, no registers on the clock"
            continue
        }
        lassign [stats $register_times] low average high
        set insertion [format "registers %.1f / %.1f / %.1f ps" $low $average $high]
        set global [format "%.1f ps over %d registers" [expr {$high - $low}] [llength $register_times]]
        puts $out [format "  insertion at %d registers: min %.1f, mean %.1f, max %.1f ps" [llength $register_times] $low $average $high]
        if {[llength $macro_times]} {
            lassign [stats $macro_times] macro_low macro_average macro_high
            append insertion [format ", macros %.1f / %.1f / %.1f ps (%s)" $macro_low $macro_average $macro_high $macro_note]
            set all_times [concat $register_times $macro_times]
            set spread [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]
            append global [format ", %.1f ps with the %d macros (%s)" $spread [llength $macro_times] $macro_note]
            puts $out [format "  insertion at %d macros: min %.1f, mean %.1f, max %.1f ps (%s)" \
                [llength $macro_times] $macro_low $macro_average $macro_high $macro_note]
        }
        puts $out "  global skew: $global"
        set planned [expr {$clock_name eq "clk" ? "about 300 ps planned, " : ""}]
        note "$clock_name insertion at $scene_label, min / mean / max: $insertion; ${planned}not judged"
        note "$clock_name global skew at $scene_label: $global"

        # Port registers
        if {![dict exists $interfaces $mode $clock_name]} {
            verdict 0 "$clock_name at $scene_label: cannot measure, no interface of this clock in mode $mode"
            continue
        }
        lassign [dict get $interfaces $mode $clock_name] inputs outputs
        set port_times [dict create]
        set unmeasured {}
        foreach name [port_registers $inputs $outputs] {
            if {[dict exists $latency registers $name]} {
                dict set port_times $name [dict get $latency registers $name]
            } else {
                lappend unmeasured $name
            }
        }
        if {[llength $unmeasured] || [dict size $port_times] == 0} {
            verdict 0 "$clock_name at $scene_label: cannot measure port-register skew,\
                [dict size $port_times] registers found, [llength $unmeasured] without a latency ([lrange $unmeasured 0 4])"
            continue
        }
        set ranked [lsort -real -stride 2 -index 1 $port_times]
        lassign [lrange $ranked 0 1] early_name early_time
        lassign [lrange $ranked end-1 end] late_name late_time
        set skew [expr {$late_time - $early_time}]
        puts $out [format "  port registers: %d, skew %.1f ps (%s %.1f ps to %s %.1f ps)" \
            [dict size $port_times] $skew $early_name $early_time $late_name $late_time]
        foreach {name time} $ranked {
            puts $out [format "    %7.1f ps  %s" $time $name]
        }
        condition ${key_prefix}port_skew_${clock_name}_[string map {" " _} $scene_label] [expr {$skew <= $skew_limit}] \
            [format "%s port-register skew at %s: %.1f ps over %d registers (limit %.0f ps)" \
            $clock_name $scene_label $skew [dict size $port_times] $skew_limit]

        # Slew at every pin of the network
        set every {}
        set worst_by_kind {}
        set unmeasured {}
        foreach kind {tree gates registers macros} {
            set kind_pins {}
            foreach pin [dict get $sta_pins $kind] {
                set slew [get_property $pin slew_max]
                if {[string is double -strict $slew]} {
                    lappend kind_pins [list $slew [get_full_name $pin] $kind]
                } else {
                    lappend unmeasured [get_full_name $pin]
                }
            }
            if {![llength $kind_pins]} continue
            set kind_worst [lindex [lsort -real -decreasing -index 0 $kind_pins] 0]
            lappend worst_by_kind [format "%s %.1f" $kind [lindex $kind_worst 0]]
            puts $out [format "  slew at %-9s %6.1f ps (%s)%s" $kind {*}[lrange $kind_worst 0 1] \
                [expr {$kind eq "macros" ? " ($macro_note)" : ""}]]
            lappend every {*}$kind_pins
        }
        if {[llength $unmeasured]} {
            verdict 0 "$clock_name at $scene_label: cannot measure, no slew at [llength $unmeasured] pins ([lrange $unmeasured 0 4])"
            continue
        }
        set every [lsort -real -decreasing -index 0 $every]
        if {[llength $clock_path_limits]} {
            set judged $every
        } else {
            set judged [lsearch -all -inline -not -index 2 $every tree]
        }
        set over 0
        foreach entry $judged {
            if {[lindex $entry 0] <= $slew_limit} break
            incr over
        }
        puts $out "  slowest edges:"
        foreach entry [lrange $every 0 [expr {max(9, $over - 1)}]] {
            puts $out [format "    %6.1f ps  %-9s %s" [lindex $entry 0] [lindex $entry 2] [lindex $entry 1]]
        }
        lassign [lindex $judged 0] worst worst_pin worst_kind
        note "$clock_name worst slew by kind at $scene_label: [join $worst_by_kind {, }] ps[expr {[llength [dict get $sta_pins macros]] ? " (macros: $macro_note)" : ""}]"
        set judged_text [expr {[llength $clock_path_limits] ? "clock-network" : "clock-pin"}]
        set slew_text [format "%s %s slew at %s: %.1f ps at %s (%s), %d of %d pins over" \
            $clock_name $judged_text $scene_label $worst $worst_pin $worst_kind $over [llength $judged]]
        if {$slew_judged} {
            verdict [expr {$over == 0}] [format "%s (limit %.0f ps)" $slew_text $slew_limit]
        } else {
            note [format "%s %.0f ps (held at SS only)" $slew_text $slew_limit]
        }
    }
} message]} {
    verdict 0 "clock trees at $scene_label: cannot measure ($message)"
}

# Skew and latency as the timer reports them
with_output_to_variable skew {report_clock_skew -corner $corner}
with_output_to_variable span {report_clock_latency -corner $corner}
puts $out "\n$skew\n$span"
close $out

set out [open $summary_file w]
puts $out $layout_stamp
foreach line $lines { puts $out $line }
if {$failures} {
    puts $out "FAIL clock trees at $scene_label: $failures item(s)"
} else {
    puts $out "PASS clock trees at $scene_label"
}
close $out
puts [read_text $summary_file]
stage_time "clock report $scene_label" $start
exit [expr {$failures ? 1 : 0}]
