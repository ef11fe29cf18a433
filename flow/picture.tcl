# A picture of the placed layout (or of the DEF named by PICTURE_DEF), for openroad

source [file join [file dirname [info script]] settings.tcl]
set def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$flow_dir/3_place.def"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "runs/placed.png"}]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $def

# Macros, keep-outs and the placement density
#   Cells are too small to draw at this scale, so the density map stands for
#   them. Without a GUI the display controls go in as save_image options.
save_image -resolution 0.3 \
    -display_option {Layers/* false} \
    -display_option {Nets/* false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/names false} \
    -display_option {Misc/Instances/Pins false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $picture
