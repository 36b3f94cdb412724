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

report_area $stage $out.area.txt
