# Cells of the synthesized netlist by unit and kind, with and without buffers

source [file join [file dirname [info script]] common.tcl]
set synth_dir [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_verilog $netlist
link_design $top

proc kind_of {master} {
    set name [$master getName]
    if {[$master isBlock]} { return macro }
    if {[regexp {^(BUF|HB)} $name]} { return buffer }
    if {[regexp {^(INV|CKINV)} $name]} { return inverter }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} { return flop }
    if {[regexp {^ICG} $name]} { return clock_gate }
    if {[regexp {^TIE} $name]} { return tie }
    return logic
}

proc value_of {dictionary key default} {
    expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}
}

assign_units

# Count
set kinds {flop clock_gate logic inverter buffer tie macro}
set count [dict create]
set area_of [dict create]
set slot_cells [dict create]
set flavours [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set kind [kind_of $master]
    set name $unit($inst)
    if {[regexp {^(u_track_matcher/g_slot)\[(\d+)\]$} $name -> group slot]} {
        set name "$group\[*\]"
        dict incr slot_cells $slot
    }
    foreach key [list $name total] {
        dict incr count $key,$kind
        dict set area_of $key [expr {[value_of $area_of $key 0.0] + [master_area $master]}]
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}

# Report
proc row {out label values area} {
    set cells [tcl::mathop::+ {*}$values]
    set without [expr {$cells - [lindex $values 4]}]
    puts $out [format "%-34s %7d %7d %7d %7d %7d %5d %6d %8d %8d %10.1f" $label {*}$values $cells $without $area]
}

set units [lsort [lmap key [dict keys $count] { lindex [split $key ,] 0 }]]
set units [concat [lsearch -all -inline -not -exact [lsort -unique $units] total] total]
set out [open $synth_dir/cells.rpt w]
puts $out [format "%-34s %7s %7s %7s %7s %7s %5s %6s %8s %8s %10s" unit flops gates logic inv buf tie macros cells "no buf" "area um2"]
foreach name $units {
    row $out $name [lmap kind $kinds { value_of $count $name,$kind 0 }] [dict get $area_of $name]
}

set register_path {u_register_port u_register_bridge u_control_registers}
set values [lmap kind $kinds { tcl::mathop::+ {*}[lmap name $register_path { value_of $count $name,$kind 0 }] }]
puts $out ""
row $out "register path" $values [tcl::mathop::+ {*}[lmap name $register_path { value_of $area_of $name 0.0 }]]

set per_slot [dict values $slot_cells]
if {[llength $per_slot]} {
    puts $out [format "track slots %d, cells per slot %d to %d, mean %.1f" [llength $per_slot] \
        [tcl::mathfunc::min {*}$per_slot] [tcl::mathfunc::max {*}$per_slot] \
        [expr {double([tcl::mathop::+ {*}$per_slot]) / [llength $per_slot]}]]
}

set cells [tcl::mathop::+ {*}[dict values $flavours]]
puts $out ""
foreach flavour {R L SL} {
    set value [value_of $flavours $flavour 0]
    puts $out [format "flavour %-2s %7d cells  %5.1f%%" $flavour $value [expr {100.0 * $value / $cells}]]
}
close $out
