# -----------------------------------------------------------------------------
# eco.tcl    timing repair on the routed database
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

set ::clock_tree_built 1
open_stage route $corners
set_clock_wires

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules -for_timing
report_corners $corners
report_tns -digits 1

set setup_miss [expr {[sta::worst_slack -max] < 0}]
set hold_miss  [expr {[sta::worst_slack -min] < 0}]
if {!$setup_miss && !$hold_miss} {
    puts "eco: setup and hold are met, the routed database is kept"
    save_stage eco
    exit
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Every cell and its master before the repair, so that the nets of new,
# resized or moved cells can be routed again.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

remove_fillers
set before [cell_states]

global_route -start_incremental
if {$setup_miss} {
    repair_timing -setup -setup_margin $eco_margin -max_passes $eco_passes
    if {[limit_slvt_share]} {
        repair_timing -setup -setup_margin $eco_margin -max_passes $eco_passes -skip_vt_swap
    }
}
if {$hold_miss} {
    repair_timing -hold -hold_margin $hold_margin
}
buffer_bare_ports
detailed_placement

# -----------------------------------------------------------------------------
# Routes of the touched nets
# -----------------------------------------------------------------------------

set touched {}
set after [cell_states]
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name state} $before {
    if {![dict exists $after $name]} { puts "eco: $name removed" }
}
puts "eco: [dict size $touched] nets touched"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/eco.congestion.rpt

filler_placement -prefix FILL_ [concat $decap_cells $fill_cells]
global_connect
check_placement

set_thread_count $route_threads
detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
    -output_drc $build_dir/reports/eco.drc.rpt -verbose 1
set_thread_count $thread_count

# A patch that leaves router violations stops here rather than pass on.
set channel [open $build_dir/reports/eco.drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
if {$violations} {
    error "eco: $violations router violations left, see $build_dir/reports/eco.drc.rpt"
}

extract_parasitics -ext_model_file $rcx_rules -for_timing
report_corners $corners
report_tns -digits 1

save_stage eco
