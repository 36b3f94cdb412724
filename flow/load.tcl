# -----------------------------------------------------------------------------
# load.tcl    libraries and design loading shared by the stages
# -----------------------------------------------------------------------------

proc read_views {{corners {}}} {
    global platform_dir vt_flavours
    set lib_dir $platform_dir/lib/NLDM

    # Without corners the session times at SS alone, as placement does, and
    # with one it times at that corner alone.
    if {![llength $corners]} { set corners {SS} }
    set options {}
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        if {[llength $corners] > 1} { set options [list -corner $corner] }
        foreach vt $vt_flavours {
            read_liberty {*}$options $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
            read_liberty {*}$options $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
            read_liberty {*}$options $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
            read_liberty {*}$options $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
            read_liberty {*}$options $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
        }
        # The fakerams have one typical view, read for every corner.
        read_liberty {*}$options $lib_dir/fakeram_256x128.lib
        read_liberty {*}$options $lib_dir/fakeram_256x64.lib
    }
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

# Reads a saved stage with its timing views and constraints. From the clock
# tree on, stages time both corners and propagate the built tree.
proc open_stage {stage {corners {}}} {
    global build_dir sdc_func thread_count
    set_thread_count $thread_count
    read_views $corners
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

# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's default clock values, which are nearly three times as resistive.
proc set_clock_wires {} {
    set_wire_rc -clock -layer $::clock_estimate_layer
}

# A cell that drives a net of a clock tree
proc clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Repair leans on SLVT, and at most 35% of the cells may be. The SLVT cells
# with the most slack go back to LVT down to slvt_share of the cells; the
# caller then repairs setup again without threshold swaps. Clock tree cells
# count but are never swapped: they carry no data slack, so they would go
# first, and a tree of mixed flavours loses the balance it was built with.
proc limit_slvt_share {} {
    set total 0
    set slvt  {}
    foreach cell [get_cells *] {
        set ref [get_property $cell ref_name]
        if {[string match TAPCELL* $ref] || [string match fakeram* $ref] || [string match FILLER* $ref]} continue
        incr total
        if {![string match *_SL $ref]} continue
        if {[clock_cell [sta::sta_to_db_inst $cell]]} continue
        set worst 1e30
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < $worst} { set worst $slack }
        }
        lappend slvt [list $cell $worst [string range $ref 0 end-2]L]
    }
    set excess [expr {[llength $slvt] - int($::slvt_share * $total)}]
    puts "slvt: [llength $slvt] of $total cells before the cap"
    foreach entry [lrange [lsort -real -decreasing -index 1 $slvt] 0 [expr {$excess - 1}]] {
        lassign $entry cell slack twin
        replace_cell $cell [lindex [get_lib_cells */$twin] 0]
    }
    return [expr {max($excess, 0)}]
}

# Ports that switch must meet a buffer of their own. Repair can take an
# input's buffer out again, so the stages that repair put one back.
proc buffer_bare_ports {} {
    set added 0
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        if {[get_property $port is_clock] || $name in {clk pclk}} continue
        set net [get_nets -quiet -of_objects $port]
        if {$net eq ""} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] == 1} {
            set ref [get_property [get_cells -of_objects $loads] ref_name]
            if {[regexp {^BUF} $ref]} continue
        }
        if {![llength $loads]} continue
        set tag [regsub -all {[\[\]]} $name _]
        insert_buffer -buffer_cell $::port_buffer -net $net -buffer_name port_$tag -net_name port_$tag
        incr added
    }
    puts "port buffers: $added added"
    return $added
}

# Worst setup and hold slack of each corner, one line each, printed and
# returned.
proc report_corners {corners} {
    set lines {}
    foreach corner $corners {
        foreach delay {max min} {
            set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
            set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
            lappend lines [format "corner %s %s slack %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
        }
    }
    puts [join $lines "\n"]
    return [join $lines "\n"]
}

# Cell, macro and tap areas, cell counts and the SLVT share. Fill and decap
# cells count as neither cells nor area.
proc report_area {stage path} {
    set block      [ord::get_db_block]
    set core       [$block getCoreArea]
    set core_area  [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set cell_area  0.0
    set macro_area 0.0
    set tap_area   0.0
    set cells 0
    set slvt  0
    set flops 0
    set spares 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[string match TAPCELL* $name]} {
            set tap_area [expr {$tap_area + $area}]
        } elseif {![regexp {^(FILLER|DECAP)} $name]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
            if {[string match *_SL $name]} { incr slvt }
            if {[string match $::spare_prefix* [$inst getName]]} {
                incr spares
            } elseif {[regexp {^(SDF|DFF)} $name]} {
                incr flops
            }
        }
    }

    set channel [open $path w]
    puts $channel [format "stage               %s"       $stage]
    puts $channel [format "cells               %d"       $cells]
    puts $channel [format "flops               %d"       $flops]
    puts $channel [format "spare_cells         %d"       $spares]
    puts $channel [format "slvt_cells_pct      %.1f"     [expr {100.0 * $slvt / max($cells, 1)}]]
    puts $channel [format "cell_area_um2       %.1f"     $cell_area]
    puts $channel [format "macro_area_um2      %.1f"     $macro_area]
    puts $channel [format "tap_area_um2        %.1f"     $tap_area]
    puts $channel [format "core_area_um2       %.1f"     $core_area]
    puts $channel [format "utilization_pct     %.1f"     [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    close $channel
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
