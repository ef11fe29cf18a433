# dfs clock trees: clk with its trunk and the macros on the register tree, and reg_clk

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set start [clock milliseconds]

read_db $flow_dir/3_place.odb
read_corners
set_wires
read_constraints
set block [ord::get_db_block]

# Macro clock pins off the net
#   The tree builder would give the fakerams a tree of their own, balanced
#   apart from the registers, which clocks them well before the flops that
#   feed them. They are taken off here and joined to the register tree's
#   leaves once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_pins [list $pin [$pin getNet]]
    $pin disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -max_slew $clock_max_slew -max_skew $clock_max_skew -apply_ndr none
stage_time "cts: trees" $start

# Macros on the register tree
#   Each macro's clock pin gets a buffer of its own beside it, driven from
#   the net that feeds the nearest leaf of clk (one that drives registers
#   and is not behind a clock gate), so that the macro is a sibling of the
#   leaf buffers and sees about the registers' latency. Hung on a leaf
#   itself, the wire out to the pin slowed that leaf's edge to 250 ps.
set leaves [register_leaves clk]
set index 0
foreach entry $macro_pins {
    lassign $entry pin net
    lassign [macro_pin_center $pin] x y
    set best ""
    foreach leaf $leaves {
        lassign [iterm_center [$leaf getFirstOutput]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    $pin connect $parent
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [list [[$pin getInst] getName]/clk] \
        -location [list [um $x] [um $y]] -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index
    puts [format "macro %s from %s, beside leaf %s at %.1f um" [[$pin getInst] getName] [$parent getName] \
        [$best getName] [um $best_distance]]
    incr index
}
stage_time "cts: macros" $start

# Leaf buffers to the middle of their loads
set moved 0
foreach inst [$block getInsts] {
    if {![is_tree_buffer $inst] || ![string match clkbuf_leaf_* [$inst getName]]} continue
    lassign [load_center [[$inst getFirstOutput] getNet]] x y
    lassign [iterm_center [$inst getFirstOutput]] buffer_x buffer_y
    if {abs($x - $buffer_x) + abs($y - $buffer_y) > [dbu $leaf_offset_max]} {
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
        incr moved
    }
}
puts "leaf buffers moved to their loads: $moved"
detailed_placement

# Trunk
#   The nets of clk above the leaves, from the port to the last buffers
#   that drive only other buffers, get twice the width and spacing and
#   keep to M6 and M7.
create_ndr -name clock_trunk {*}$trunk_rule
set trunk [trunk_nets clk]
foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers $trunk_layers [lmap net $trunk { $net getName }]
puts "trunk: [llength $trunk] nets"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree $report_dir/cts.rpt
report_cts -out_file $report_dir/cts_cells.rpt

save_stage 4_cts
stage_time cts $start
