# -----------------------------------------------------------------------------
# load.tcl    libraries and design loading shared by the stages
# -----------------------------------------------------------------------------

proc read_views {} {
    global platform_dir vt_flavours
    set lib_dir $platform_dir/lib/NLDM
    foreach vt $vt_flavours {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/fakeram_256x128.lib
    read_liberty $lib_dir/fakeram_256x64.lib
}

proc read_layouts {} {
    global platform_dir vt_flavours
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/fakeram_256x128.lef
    read_lef $platform_dir/lef/fakeram_256x64.lef
}

# Reads a saved stage with its timing views and constraints.
proc open_stage {stage} {
    global build_dir sdc_func thread_count
    set_thread_count $thread_count
    read_views
    read_db $build_dir/$stage.odb

    # The flow leaves scan_en free, so that shift paths are timed and repaired
    # too; sign-off holds it by case analysis in each mode.
    set ::cvf_scan_en_free 1
    read_sdc $sdc_func
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_global_routing_layer_adjustment $::signal_layers $::layer_adjust
}

proc save_stage {stage} {
    global build_dir
    write_db  $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}

# Optional tool hook, named by the make include.
if {[info exists ::env(CVF_PNR_HOOK)] && $::env(CVF_PNR_HOOK) ne ""} {
    source $::env(CVF_PNR_HOOK)
}
