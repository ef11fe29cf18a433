# dfs timing model of one mode at one corner, and the corner's parasitics

source [file join [file dirname [info script]] views_common.tcl]
set mode [view_setting VIEW_MODE $view_modes]
set corner [view_setting VIEW_CORNER [dict keys $corner_libs]]
set name dfs_${mode}_$corner
set start [clock milliseconds]

# One corner a session: a model written with other corners loaded takes some
# of their values (the fast model took the slow corner's minimum period).
read_db $layout_dir/final.odb
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }

# A driver on the clock port can be counted into every arc of the model, so
# it is written from a copy of the constraints without set_driving_cell.
time_routed [drive_free_sdc constraints/dfs_$mode.sdc $work_dir/$name]
view_slack $views_dir/reports/$name.rpt "$mode at $corner, extracted, without input drivers"
stage_time "$name: extraction" $start

write_timing_model -library_name $name $views_dir/$name.lib
add_operating_conditions $views_dir/$name.lib [lindex [dict get $corner_libs $corner] 0]
stage_time "$name: model" $start

# The kit's extraction rules have one process model, so every corner's SPEF
# carries the same wires; func writes it.
if {$mode eq "func"} {
    write_spef $views_dir/dfs_$corner.spef
}
stage_time $name $start
