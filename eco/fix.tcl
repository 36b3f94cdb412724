# -----------------------------------------------------------------------------
# fix.tcl    threshold swaps for the last misses on the routed patch
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl
source eco/common.tcl

set ::clock_tree_built 1
open_stage routed $corners

extract_parasitics -ext_model_file $rcx_rules -for_timing
report_corners $corners
report_tns -digits 1

# -----------------------------------------------------------------------------
# Setup
# -----------------------------------------------------------------------------

# The taps of the patch load flops of paths that had a few ps to spare. Each
# path at SS with less than eco_fix_margin of slack is mended by threshold
# swaps on its worst path, largest stage delay first, one flavour at a time. A swap keeps footprint and pins, so the
# routes stay. Clock-tree cells are left alone, and SLVT stays within
# eco_slvt_share of the cells.
proc faster_flavour {master} {
    foreach {from to} {_R _L _L _SL} {
        if {[string match *$from $master]} { return [string range $master 0 end-[string length $from]]$to }
    }
    return ""
}

proc cell_counts {} {
    set total 0
    set slvt  0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP|fakeram)} $name]} continue
        incr total
        if {[string match *_SL $name]} { incr slvt }
    }
    list $total $slvt
}

proc path_stages {path} {
    set stages {}
    set previous 0.0
    foreach point [get_property $path points] {
        set pin     [get_property $point pin]
        set arrival [get_property $point arrival]
        set delay   [expr {$arrival - $previous}]
        set previous $arrival
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        if {[clock_cell [sta::sta_to_db_inst $cell]]} continue
        lappend stages [list $cell $delay]
    }
    return [lsort -real -decreasing -index 1 $stages]
}

lassign [cell_counts] total slvt
set swaps 0
set unmended {}
for {set round 0} {$round < $eco_fix_rounds} {incr round} {
    set misses [find_timing_paths -path_delay max -corner SS -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $eco_fix_margin -sort_by_slack]
    if {![llength $misses]} break
    set changed 0
    foreach miss $misses {
        set endpoint [get_property $miss endpoint]
        set path [lindex [find_timing_paths -path_delay max -corner SS -to $endpoint] 0]
        if {[get_property $path slack] >= $eco_fix_margin} continue
        foreach stage [path_stages $path] {
            lassign $stage cell delay
            set master [get_property $cell ref_name]
            set twin   [faster_flavour $master]
            if {$twin eq ""} continue
            if {[string match *_SL $twin] && $slvt + 1 > $eco_slvt_share * $total} continue
            replace_cell $cell [lindex [get_lib_cells */$twin] 0]
            if {[string match *_SL $twin]} { incr slvt }
            incr swaps
            set changed 1
            break
        }
    }
    if {!$changed} break
}
puts [format "fix: %d threshold swaps, SLVT %.1f%% of %d cells" $swaps [expr {100.0 * $slvt / $total}] $total]
report_corners $corners
report_tns -digits 1

# -----------------------------------------------------------------------------
# Hold
# -----------------------------------------------------------------------------

# New clock sinks move the arrival of their leaves by a few ps, and scan
# links were moved. Hold misses get delay buffers on the nets that the patch
# touched, the start cells and the other nets kept, and those nets are routed
# again.
if {[sta::worst_slack -min] < 0} {
    set start_cells [read_lines $eco_dir/start_cells.txt]
    set touched [dict create]
    foreach net [touched_nets $eco_dir/start_nets.txt] { dict set touched [$net getName] 1 }
    write_start_nets $eco_dir/routed_nets.txt
    remove_fillers
    keep_start $start_cells $touched
    repair_timing -hold -hold_margin $eco_hold_margin
    legalize_new
    release_start
    puts "fix: [route_changes $eco_dir/routed_nets.txt fix] nets routed again"
    extract_parasitics -ext_model_file $rcx_rules -for_timing
    report_corners $corners
    report_tns -digits 1
}

report_checks -path_delay max -corner SS -group_path_count 5 -format end -digits 1
report_checks -path_delay min -corner FF -group_path_count 5 -format end -digits 1

save_stage eco
