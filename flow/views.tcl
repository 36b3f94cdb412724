# -----------------------------------------------------------------------------
# views.tcl    hand-off abstract and one corner's timing view
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

set view        $::env(CVF_VIEW)
set final_dir   $build_dir/final
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
set_thread_count $thread_count

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

if {$view eq "lef"} {
    read_layouts
    read_db $final_dir/cvf.odb
    write_abstract_lef -bloat_occupied_layers $handoff_dir/cvf.lef
    exit
}

# -----------------------------------------------------------------------------
# Timing view of one corner
# -----------------------------------------------------------------------------

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output. The SDC loses its set_driving_cell lines, which would add
# the driver's delay on the clock port into every arc of the view.
read_views [list $view]
read_db $final_dir/cvf.odb

set source [open $final_dir/cvf.sdc]
set target [open $handoff_dir/cvf.views.sdc w]
foreach line [split [read $source] "\n"] {
    if {[string match set_driving_cell* $line]} continue
    puts $target $line
}
close $source
close $target

read_sdc $handoff_dir/cvf.views.sdc
read_spef $final_dir/cvf.$view.spef
write_timing_model -library_name cvf_$view -cell_name cvf $handoff_dir/cvf_$view.lib
