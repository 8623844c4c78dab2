# Picture of a stage, drawn from its DEF

source flow/common/views.tcl

set stage 5_place
if {[info exists ::env(IMAGE_STAGE)]} {
    set stage $::env(IMAGE_STAGE)
}

read_layout_views
read_def $build_dir/$stage.def

# Supply straps hide the cells, so they are left out. At 0.1 um a pixel the
# cells of the spine are still drawn; coarser pictures leave them out.
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE)
