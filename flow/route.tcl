# -----------------------------------------------------------------------------
# route.tcl    global route, repair, antennas, detailed route, fill
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

set ::clock_tree_built 1
open_stage cts $corners
set_clock_wires
file mkdir $build_dir/reports

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Without -allow_congestion the router stops on any gcell edge short of real
# tracks, so no design with overflow reaches detailed routing. Edges over the
# capacity that the layer adjustment leaves are reported, not refused.
global_route -congestion_report_file $build_dir/reports/route.congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners $corners
report_tns -digits 1

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
if {[limit_slvt_share]} {
    repair_timing -setup -setup_margin $setup_margin -skip_vt_swap
}
repair_timing -hold -hold_margin $hold_margin
buffer_bare_ports
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/route.congestion.rpt

estimate_parasitics -global_routing
report_corners $corners
report_tns -digits 1

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# The ASAP7 technology LEF states no antenna rules, and the platform has no
# diode cell, so any repair is by metal bridges.
set antennas [check_antennas -report_file $build_dir/reports/route.antenna.rpt]
puts "antenna violations on global routes: $antennas"
if {$antennas > 0} {
    repair_antennas -jumper_only
    check_antennas -report_file $build_dir/reports/route.antenna.rpt
}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# The rows are filled ahead of detailed routing, so the router keeps clear of
# the decaps; wide gaps take decaps and the rest plain fillers.
filler_placement -prefix FILL_ [concat $decap_cells $fill_cells]
global_connect
check_placement

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

set_thread_count $route_threads
detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
    -output_drc $build_dir/reports/route.drc.rpt -verbose 1
set_thread_count $thread_count

save_stage route
