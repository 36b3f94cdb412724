# -----------------------------------------------------------------------------
# repair.tcl    timing repair of the patch, start cells kept
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl
source eco/common.tcl

set ::clock_tree_built 1
open_stage patch $corners
set_clock_wires

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# What repair may change
# -----------------------------------------------------------------------------

# Start cells keep their size and place, and the nets that the patch left
# alone keep their wires. Repair works on the new cells and on the nets that
# the patch touched.
set start_cells [read_lines $eco_dir/start_cells.txt]
set touched [dict create]
foreach net [touched_nets $eco_dir/start_nets.txt] { dict set touched [$net getName] 1 }
keep_start $start_cells $touched
puts "repair: [llength $start_cells] start cells and [expr {[llength [$block getNets]] - [dict size $touched]}] nets kept, [dict size $touched] nets touched"

# -----------------------------------------------------------------------------
# Timing on placed wires
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_corners $corners
report_tns -digits 1

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $eco_margin -max_passes $eco_repair_passes
repair_timing -hold -hold_margin $eco_hold_margin
buffer_bare_ports

# New buffers are legalized beside the new cells.
legalize_new

estimate_parasitics -placement
report_corners $corners
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# -----------------------------------------------------------------------------
# Kept cells and nets
# -----------------------------------------------------------------------------

release_start

save_stage repair
