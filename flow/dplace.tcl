# -----------------------------------------------------------------------------
# dplace.tcl    port buffers, repairs and legal placement
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl
source flow/spares.tcl

open_stage stitch

# Spare groups join the first legalization and are fixed after it.
insert_spares
global_connect

estimate_parasitics -placement
buffer_ports
repair_design

detailed_placement
fix_spares $build_dir/spares.txt
estimate_parasitics -placement

# Setup repair under ideal clocks shows what placement leaves to the tree step.
repair_timing -setup -setup_margin $setup_margin

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------

limit_slvt_share
repair_timing -setup -setup_margin $setup_margin -skip_vt_swap

detailed_placement
check_placement

estimate_parasitics -placement
report_wns
report_tns

save_stage dplace
