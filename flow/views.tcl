# dfs block views for the chip: abstract, netlists and GDS

source [file join [file dirname [info script]] views_common.tcl]
set start [clock milliseconds]

read_db $layout_dir/final.odb

# Abstract
#   Every layer in use is blocked over the whole die, pins aside.
write_abstract_lef -bloat_occupied_layers $views_dir/dfs.lef

# Netlists: the logic alone, and every cell with its supplies
write_verilog -remove_cells $physical_cells $views_dir/dfs.v
write_verilog -include_pwr_gnd $views_dir/dfs_pg.v

file copy -force $layout_dir/final.gds $views_dir/dfs.gds
stage_time "block views" $start
