# -----------------------------------------------------------------------------
# image.tcl    picture of a saved stage from its DEF
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

set stage $::env(CVF_STAGE)
set def   $build_dir/$stage.def
if {[info exists ::env(CVF_IMAGE_DEF)]} { set def $::env(CVF_IMAGE_DEF) }
read_layouts
read_def $def

# The supply straps hide the cells, so they are left out but for the grid.
set options {}
if {$stage ne "pdn"} {
    set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
}
set width 3000
if {[info exists ::env(CVF_IMAGE_WIDTH)]} { set width $::env(CVF_IMAGE_WIDTH) }
set picture $build_dir/images/$stage.png
if {[info exists ::env(CVF_IMAGE_OUT)]} { set picture $::env(CVF_IMAGE_OUT) }
set picture [file normalize $picture]
file delete $picture
save_image -width $width {*}$options $picture
if {![file exists $picture]} { error "image: $picture was not written" }
