# -----------------------------------------------------------------------------
# dplace.tcl    port buffers, repairs and legal placement
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

open_stage stitch

estimate_parasitics -placement
buffer_ports
repair_design

detailed_placement
estimate_parasitics -placement

# Setup repair under ideal clocks shows what placement leaves to the tree step.
repair_timing -setup -setup_margin $setup_margin

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------

# Repair leans on SLVT (41% of the cells after it), and at most 35% may be.
# The SLVT cells with the most slack go back to LVT down to slvt_share, and a
# second repair that swaps no threshold mends what that cost.
set total 0
set slvt  {}
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {[string match TAPCELL* $ref] || [string match fakeram* $ref]} continue
    incr total
    if {![string match *_SL $ref]} continue
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    lappend slvt [list $cell $worst [string range $ref 0 end-2]L]
}
set excess [expr {[llength $slvt] - int($slvt_share * $total)}]
puts "slvt: [llength $slvt] of $total cells before the cap"
foreach entry [lrange [lsort -real -decreasing -index 1 $slvt] 0 [expr {$excess - 1}]] {
    lassign $entry cell slack twin
    replace_cell $cell [lindex [get_lib_cells */$twin] 0]
}
repair_timing -setup -setup_margin $setup_margin -skip_vt_swap

detailed_placement
check_placement

estimate_parasitics -placement
report_wns
report_tns

save_stage dplace
