# dfs hand-off views: settings and steps common to the view scripts

# common.tcl sets the flow's own thread count, so the one given on the
# command line is taken back after it.
set threads_given [thread_count]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads_given

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set work_dir $views_dir/work
file mkdir $views_dir $work_dir $views_dir/reports

# Corners
#   The fakerams have a typical view only, which every list keeps.
set typical_libs [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }]
set corner_libs [dict create SS $slow_libs TT $typical_libs FF $fast_libs]
set view_modes {func shift}

# Cells without logic, left out of the plain netlist
set physical_cells [concat $fill_cells $tap_master]

proc view_setting {name choices} {
    if {![info exists ::env($name)] || $::env($name) ni $choices} {
        error "$name must be one of: $choices"
    }
    return $::env($name)
}

# A copy of a constraint file, and of the files that it sources from
# constraints/, without set_driving_cell. Gives the copy's path.
proc drive_free_sdc {sdc dir} {
    file mkdir $dir
    set handle [open $sdc]
    set lines [split [read $handle] \n]
    close $handle
    set kept {}
    set dropped 0
    foreach line $lines {
        if {[regexp {^\s*set_driving_cell\M} $line]} {
            if {[string index [string trimright $line] end] eq "\\"} {
                error "$sdc: set_driving_cell runs over several lines"
            }
            incr dropped
            continue
        }
        if {[regexp {^(\s*source\s+)(constraints/\S+\.sdc)\s*$} $line -> head sourced]} {
            set line $head[drive_free_sdc $sourced $dir]
        }
        lappend kept $line
    }
    set copy $dir/[file tail $sdc]
    set handle [open $copy w]
    puts -nonewline $handle [join $kept \n]
    close $handle
    puts "drive-free copy of $sdc: $dropped set_driving_cell lines left out"
    return $copy
}

# Routed timing as the final report has it: extracted wires, propagated
# clocks, and the constraints read again once the tree's arrivals are known
proc time_routed {sdc} {
    global rcx_rules
    set_wires
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $rcx_rules -for_timing
    set ::clock_tree_built 1
    read_sdc $sdc
}

proc read_text {file} {
    set handle [open $file]
    if {[string match *.gz $file]} { zlib push gunzip $handle }
    set text [read $handle]
    close $handle
    return $text
}

# The kit's operating conditions of the corner, put into a timing model,
# which the layout tool writes with the nominal values only
proc add_operating_conditions {model kit_lib} {
    set kit [read_text $kit_lib]
    if {![regexp {operating_conditions\s*\(\s*"?([^)"\s]+)"?\s*\)\s*\{([^\}]*)\}} $kit -> name body]} {
        error "$kit_lib: no operating_conditions"
    }
    set body [join [lmap line [split [string trim $body] \n] { string cat "    " [string trim $line] }] \n]
    set group "  operating_conditions ($name) {\n$body\n  }\n  default_operating_conditions : $name ;\n"
    set text [read_text $model]
    set at [string first "  voltage_map(" $text]
    if {$at < 0} { error "$model: no voltage_map to put the operating conditions before" }
    set handle [open $model w]
    puts -nonewline $handle "[string range $text 0 $at-1]$group[string range $text $at end]"
    close $handle
}

proc view_slack {file title} {
    set out [open $file w]
    puts $out $title
    puts $out [format "  setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
    puts $out [format "  hold WNS %.1f ps, TNS %.1f ps" [worst_slack -min] [total_negative_slack -min]]
    close $out
}
