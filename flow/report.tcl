# -----------------------------------------------------------------------------
# report.tcl    slow-corner timing and area of a saved stage
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

set stage $::env(CVF_STAGE)
open_stage $stage

# The func constraints carry the 5% derates and the fakerams' 10%.
estimate_parasitics -placement

file mkdir $build_dir/reports
set out $build_dir/reports/$stage

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

report_wns -digits 1                                         > $out.timing.txt
report_tns -digits 1                                        >> $out.timing.txt
report_worst_slack -min -digits 1                           >> $out.timing.txt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $out.timing.txt
foreach group {clk pclk asynchronous} {
    report_checks -path_delay max -path_group $group -group_path_count 2 \
        -fields {slew cap fanout} -digits 1                 >> $out.timing.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out.timing.txt

# -----------------------------------------------------------------------------
# Area
# -----------------------------------------------------------------------------

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_area  [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area  0.0
set macro_area 0.0
set tap_area   0.0
set cells 0
set slvt  0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
        if {[regexp {^(SDF|DFF)} [$master getName]]} { incr flops }
    }
}

set channel [open $out.area.txt w]
puts $channel [format "stage               %s"       $stage]
puts $channel [format "cells               %d"       $cells]
puts $channel [format "flops               %d"       $flops]
puts $channel [format "slvt_cells_pct      %.1f"     [expr {100.0 * $slvt / max($cells, 1)}]]
puts $channel [format "cell_area_um2       %.1f"     $cell_area]
puts $channel [format "macro_area_um2      %.1f"     $macro_area]
puts $channel [format "tap_area_um2        %.1f"     $tap_area]
puts $channel [format "core_area_um2       %.1f"     $core_area]
puts $channel [format "utilization_pct     %.1f"     [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $channel
