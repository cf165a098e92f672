source flow/common.tcl

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_physical
read_def $results/$stage.def

# cells and macros without the rails and straps
save_image -resolution 0.1 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
    $results/$stage.png
