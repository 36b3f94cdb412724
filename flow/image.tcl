# -----------------------------------------------------------------------------
# image.tcl    picture of a saved stage from its DEF
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

set stage $::env(CVF_STAGE)
read_layouts
read_def $build_dir/$stage.def

# The supply straps hide the cells, so they are left out but for the grid.
set options {}
if {$stage ne "pdn"} {
    set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
}
save_image -width 3000 {*}$options $build_dir/images/$stage.png
