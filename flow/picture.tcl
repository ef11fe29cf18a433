# A picture of the placed layout, or of the routed one (PICTURE_ROUTED), for openroad

source [file join [file dirname [info script]] settings.tcl]
set def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$flow_dir/3_place.def"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "runs/placed.png"}]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $def

# Macros, keep-outs and the placement density, or the signal layers
#   Cells are too small to draw at this scale, so the density map stands for
#   them. Without a GUI the display controls go in as save_image options.
set routed [expr {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)}]
set layer_options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend layer_options -display_option [list Layers/$layer [expr {$routed && $layer ni {M1 M8 M9}}]]
}
save_image -resolution [expr {$routed ? 0.5 : 0.3}] \
    -display_option {Layers/* false} \
    {*}$layer_options \
    -display_option {Nets/* false} \
    -display_option [list Nets/Signal $routed] \
    -display_option [list Nets/Clock $routed] \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/names false} \
    -display_option {Misc/Instances/Pins false} \
    -display_option [list {Heat Maps/Placement Density} [expr {!$routed}]] \
    $picture
