# dfs placement: a first global placement for the scan stitch, then
# timing-driven global placement, design repair and detailed placement

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stitch.tcl]
set start [clock milliseconds]

open_stage 2_scan

# Fences
set block [ord::get_db_block]
foreach fence $fences {
    lassign $fence name patterns box
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
    set group [odb::dbGroup_create $region $name]
    set fenced 0
    foreach inst [$block getInsts] {
        if {![regexp {^SDF} [[$inst getMaster] getName]]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr fenced
                break
            }
        }
    }
    if {$fenced == 0} {
        puts "ERROR: fence $name holds no register"
        exit 1
    }
    puts "$name: $fenced registers"
}

# Rough placement for the stitch
global_placement -density $place_density -random_seed $place_seed
stage_time "place: first global placement" $start

stitch_chains
stage_time "place: scan stitch" $start

# Timing-driven placement from the stitched netlist
global_placement -timing_driven -density $place_density -random_seed $place_seed -skip_initial_place
stage_time "place: timing-driven global placement" $start

# Every port that switches gets a buffer of its own
buffer_ports

estimate_parasitics -placement
repair_design
stage_time "place: repair_design" $start

# Setup repair on placed wires, ahead of the tree, so that sizing and
# threshold swaps are judged at the placement stage
repair_timing -setup -setup_margin 10
stage_time "place: repair_timing" $start

detailed_placement
check_placement -verbose
stage_time "place: detailed placement" $start

save_stage 3_place
stage_time place $start
