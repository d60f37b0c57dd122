source flow/settings.tcl
source flow/common.tcl

set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "4_place"}]
read_checkpoint $stage

# cells, macros and signal wires, with the supply nets hidden
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $results/$stage.png
