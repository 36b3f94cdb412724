# -----------------------------------------------------------------------------
# place.tcl    timing-driven global placement
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

open_stage scan

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_wns
report_tns

save_stage place
