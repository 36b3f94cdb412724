# -----------------------------------------------------------------------------
# route.tcl    routes of the touched nets
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl
source eco/common.tcl

set ::clock_tree_built 1
open_stage repair $corners
set_clock_wires

set block [ord::get_db_block]
file mkdir $build_dir/reports

# -----------------------------------------------------------------------------
# Routes
# -----------------------------------------------------------------------------

# Nets whose connections differ from the start lose their wires and are
# routed again; every other net keeps its wires.
set touched [touched_nets $eco_dir/start_nets.txt]
set channel [open $eco_dir/touched_nets.txt w]
foreach net $touched { puts $channel [$net getName] }
close $channel
puts "route: [llength $touched] nets touched"

route_changes $eco_dir/start_nets.txt eco

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules -for_timing
report_corners $corners
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

save_stage routed
