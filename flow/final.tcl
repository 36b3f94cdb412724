# -----------------------------------------------------------------------------
# final.tcl    sign-off database, netlist, SPEF, SDC and reports
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

set ::clock_tree_built 1
open_stage eco $corners

set final_dir $build_dir/final
file mkdir $final_dir $build_dir/reports

# -----------------------------------------------------------------------------
# Database and DEF
# -----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
write_db  $final_dir/cvf.odb
write_def $final_dir/cvf.def

# -----------------------------------------------------------------------------
# Netlist and constraints
# -----------------------------------------------------------------------------

# Fill, decap and tap cells have no logic and stay out of the netlist.
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} { dict set physical_only $master 1 }
}
write_verilog -remove_cells [dict keys $physical_only] $final_dir/cvf.v

# The hand-off SDC is the func mode as sign-off reads it, with scan_en held
# at 0; the flow's stages left it free.
set ::cvf_scan_en_free 0
read_sdc $sdc_func
write_sdc -map_hpins $final_dir/cvf.sdc

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# ASAP7 has one RC set, so both corners' SPEF hold the same extraction; each
# corner reads its own file, as a top with real max and min rules would.
extract_parasitics -ext_model_file $rcx_rules
foreach corner $corners {
    write_spef $final_dir/cvf.$corner.spef
}
foreach corner $corners {
    read_spef -corner $corner $final_dir/cvf.$corner.spef
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set out $build_dir/reports/final
set channel [open $out.timing.txt w]
puts $channel [report_corners $corners]
close $channel
foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format end -digits 1 >> $out.timing.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format end -digits 1 >> $out.timing.txt
}
report_checks -corner SS -path_delay max -fields {slew cap fanout} -digits 1 >> $out.timing.txt
report_checks -corner FF -path_delay min -fields {slew cap fanout} -digits 1 >> $out.timing.txt
report_tns -digits 1                                               >> $out.timing.txt
report_tns -min -digits 1                                          >> $out.timing.txt
report_clock_skew                                                  >> $out.timing.txt
report_clock_latency                                               >> $out.timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out.timing.txt
report_area final $out.area.txt
