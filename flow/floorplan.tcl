# dfs floorplan: outline, macro rows, keep-outs, taps, pins, power grid

source [file join [file dirname [info script]] common.tcl]
set start [clock milliseconds]

read_kit
read_verilog $netlist
link_design $top
set_wires
read_constraints

set block [ord::get_db_block]

# Outline
set measured [measure_core]
set core_width [dict get $measured width]
set core_height [dict get $measured height]
set placed_cells [expr {[dict get $measured cells] + [dict get $measured swap] + [dict get $measured macros]}]

set fp_report [open $report_dir/floorplan.rpt w]
puts $fp_report [format "standard cells     %10.1f um2" [dict get $measured cells]]
puts $fp_report [format "scan swap (%5d)   %10.1f um2" [dict get $measured flops] [dict get $measured swap]]
puts $fp_report [format "macros             %10.1f um2" [dict get $measured macros]]
puts $fp_report [format "core               %10.1f um2 (%.3f x %.3f um)" [expr {$core_width * $core_height}] $core_width $core_height]
puts $fp_report [format "utilization        %10.3f" [expr {$placed_cells / ($core_width * $core_height)}]]
close $fp_report

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

# Macro rows
#   The keep-out over each pair leaves no cell or row in its channel.
set keepouts {}
foreach side {south north} pairs [list $south_pairs $north_pairs] {
    lassign [plan_row $pairs $side $core_lx $core_ly $core_uy] places boxes
    foreach place $places {
        lassign $place inst x y orient
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        # place_macro moves a macro up by a fraction of the M4 pitch to put
        # its pins on the tracks, which pushes a north macro out of the core;
        # such a macro is placed again one pitch lower.
        set over [um [expr {[[$inst getBBox] yMax] - [dbu $core_uy]}]]
        if {$over > 0} {
            set pitch [um [[[ord::get_db_tech] findLayer M4] getPitch]]
            $inst setPlacementStatus PLACED
            place_macro -macro_name [$inst getName] -location [list $x [expr {$y - $pitch}]] -orientation $orient
        }
        $inst setPlacementStatus FIRM
    }
    lappend keepouts {*}$boxes
}

foreach box $keepouts {
    lassign $box lx ly ux uy
    odb::dbBlockage_create $block [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]
}

# Rows are cut out of the keep-outs before the taps go in
proc cut_rows {boxes} {
    set block [ord::get_db_block]
    foreach box $boxes {
        lassign [lmap value $box { dbu $value }] lx ly ux uy
        foreach row [$block getRows] {
            set bbox [$row getBBox]
            if {[$bbox yMin] >= $uy || [$bbox yMax] <= $ly || [$bbox xMin] >= $ux || [$bbox xMax] <= $lx} {
                continue
            }
            set name [$row getName]
            set site [$row getSite]
            set orient [$row getOrient]
            set spacing [$row getSpacing]
            set row_x [$bbox xMin]
            set row_y [$bbox yMin]
            set row_end [$bbox xMax]
            odb::dbRow_destroy $row
            set left_sites [expr {($lx - $row_x) / $spacing}]
            if {$left_sites > 0} {
                odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL $left_sites $spacing
            }
            set right_x [expr {$row_x + int(ceil(double($ux - $row_x) / $spacing)) * $spacing}]
            set right_sites [expr {($row_end - $right_x) / $spacing}]
            if {$right_sites > 0} {
                odb::dbRow_create $block ${name}_e $site $right_x $row_y $orient HORIZONTAL $right_sites $spacing
            }
        }
    }
}
cut_rows $keepouts

# Taps
#   Row pieces too short to hold a tap and a cell are dropped, so that no
#   cell can land out of a tap's reach beside a macro.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -row_min_width 2.0

# Pins
#   Every signal pin stands where the frozen floorplan put it, so that the
#   chip's routes to the block stay as they are. The frozen floorplan placed
#   them from the data flow, by the regions that check_placed.tcl holds them
#   to: samples and clk at the middle of the west edge, reports and the event
#   on the east edge, the register port in the south gap and the scan pins on
#   the south edge east of the visit history.
source [file join [file dirname [info script]] frozen_pins.tcl]

# Layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

save_stage 1_floorplan
report_design_area
stage_time floorplan $start
