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

# -----------------------------------------------------------------------------
# Clock balance on extracted wires
# -----------------------------------------------------------------------------

# The tree was balanced on estimated wires. On extracted ones, a group of
# register clock pins that arrives more than clock_window ahead of the latest
# is made later by a slower threshold flavour of its driving buffer, or of
# the single-load buffers above it. Flavours of one cell share footprint and
# pins, so the routed wires stay as they are. The memories run ahead on
# purpose and are left to the next section.
proc slower_flavour {master} {
    foreach {from to} {_SL _L _L _R} {
        if {[string match *$from $master]} { return [string range $master 0 end-[string length $from]]$to }
    }
    return ""
}

proc faster_flavour {master} {
    foreach {from to} {_R _L _L _SL} {
        if {[string match *$from $master]} { return [string range $master 0 end-[string length $from]]$to }
    }
    return ""
}

proc arrival_range {pins} {
    set first 1e30
    set last -1e30
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set first [expr {min($first, $arrival)}]
        set last  [expr {max($last, $arrival)}]
    }
    list $first $last
}

# Register clock pins of clk by the cell that drives them
proc sink_groups {} {
    set groups [dict create]
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {![llength $driver]} continue
        dict lappend groups [get_full_name [get_cells -of_objects $driver]] $pin
    }
    return $groups
}

# A driving buffer and the buffers above it whose output drives it alone,
# with the clock gate that heads the chain where gates is set
proc buffer_chain {name {gates 0}} {
    set chain {}
    while {[regexp {^(BUF|ICG)} [get_property [get_cells $name] ref_name]]} {
        if {[string match ICG* [get_property [get_cells $name] ref_name]]} {
            if {$gates} { lappend chain $name }
            break
        }
        lappend chain $name
        set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
        set net   [get_nets -of_objects $input]
        if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} break
        set name [get_full_name [get_cells -of_objects $driver]]
    }
    return $chain
}

# The clock gate that heads a driver's branch, through buffers of any fanout
proc branch_gate {name} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set ref [get_property [get_cells $name] ref_name]
        if {[string match ICG* $ref]} { return $name }
        if {![regexp {^(BUF|INV|CKINV)} $ref]} { return "" }
        set input  [get_pins -of_objects [get_cells $name] -filter "direction == input"]
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        if {![llength $driver]} { return "" }
        set name [get_full_name [get_cells -of_objects $driver]]
    }
    return ""
}

set groups [sink_groups]
set swaps 0

# Groups whose last sink arrives after clock_latest are made earlier first,
# by a faster flavour of their driving buffer, the single-load buffers above
# it or the clock gate that heads their branch, where no clk sink then
# arrives earlier than before. A gated branch behind the crossbar's collect gate once
# reached 301 ps, over the 300 ps insertion of the plan.
set all_pins [concat {*}[dict values $groups]]
lassign [arrival_range $all_pins] earliest latest
dict for {name pins} $groups {
    lassign [arrival_range $pins] first last
    if {$last <= $clock_latest} continue
    set members [buffer_chain $name 1]
    set gate    [branch_gate $name]
    if {$gate ne "" && $gate ni $members} { lappend members $gate }
    foreach member $members {
        set cell   [get_cells $member]
        set master [get_property $cell ref_name]
        set faster [faster_flavour $master]
        if {$faster eq ""} continue
        replace_cell $cell [lindex [get_lib_cells */$faster] 0]
        lassign [arrival_range $pins] new_first new_last
        lassign [arrival_range $all_pins] all_first all_last
        if {$new_last < $last && $all_first >= $earliest} {
            puts [format "eco: %s to %s, its sinks %.1f to %.1f ps" $member $faster $new_first $new_last]
            set last $new_last
            incr swaps
            if {$last <= $clock_latest} break
            continue
        }
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
    }
}

for {set round 0} {$round < $clock_rounds} {incr round} {
    lassign [arrival_range [concat {*}[dict values $groups]]] earliest latest
    set floor [expr {$latest - $clock_window}]
    puts [format "eco: clk sinks %.1f to %.1f ps in round %d" $earliest $latest $round]
    set changed 0
    dict for {name pins} $groups {
        lassign [arrival_range $pins] first last
        if {$first >= $floor} continue
        foreach member [buffer_chain $name] {
            set cell   [get_cells $member]
            set master [get_property $cell ref_name]
            set slower [slower_flavour $master]
            if {$slower eq ""} continue
            replace_cell $cell [lindex [get_lib_cells */$slower] 0]
            lassign [arrival_range $pins] new_first new_last
            if {$new_last <= $latest && $new_first > $first} {
                puts [format "eco: %s to %s, its sinks %.1f to %.1f ps" $member $slower $new_first $new_last]
                incr swaps
                set changed 1
                break
            }
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
        }
    }
    if {!$changed} break
}
lassign [arrival_range [concat {*}[dict values $groups]]] earliest latest
puts [format "eco: %d buffers swapped, clk sinks %.1f to %.1f ps, skew %.1f ps" \
    $swaps $earliest $latest [expr {$latest - $earliest}]]

# -----------------------------------------------------------------------------
# Memory clock lead on extracted wires
# -----------------------------------------------------------------------------

# Each memory's clock pin is brought back within memory_tolerance of the
# registers' mean arrival less memory_clock_lead, by a faster or slower
# flavour of its gate or chain buffers, one cell at a time and only where
# that brings it nearer. A pin left 12 ps early took the skew at the macro
# pins to 36 ps, over the 30 ps of the plan.
set sum 0.0
set count 0
foreach pins [dict values $groups] {
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
}
set memory_target [expr {$sum / $count - $memory_clock_lead}]

foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set chain  [buffer_chain [get_full_name [get_cells -of_objects $driver]] 1]
    set miss   [expr {[get_property $pin arrival_max_rise] - $memory_target}]
    set start  $miss
    for {set round 0} {$round < 2} {incr round} {
        foreach member [lreverse $chain] {
            if {abs($miss) <= $memory_tolerance} break
            set cell   [get_cells $member]
            set master [get_property $cell ref_name]
            set other  [expr {$miss > 0 ? [faster_flavour $master] : [slower_flavour $master]}]
            if {$other eq ""} continue
            replace_cell $cell [lindex [get_lib_cells */$other] 0]
            set trial [expr {[get_property $pin arrival_max_rise] - $memory_target}]
            if {abs($trial) < abs($miss)} {
                set miss $trial
                incr swaps
                continue
            }
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
        }
    }
    puts [format "eco: %s clock %+.1f ps off %.1f ps, now %+.1f ps" \
        [get_full_name $pin] $start $memory_target $miss]
}
report_corners $corners

# -----------------------------------------------------------------------------
# Setup and hold
# -----------------------------------------------------------------------------

set setup_miss [expr {[sta::worst_slack -max] < $eco_setup_floor}]
set hold_miss  [expr {[sta::worst_slack -min] < 0}]
if {!$setup_miss && !$hold_miss} {
    puts "eco: setup and hold are met, the routed wires are kept"
    save_stage eco
    exit
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Every cell's footprint and place before the repair, so that the nets of
# new, resized or moved cells can be routed again. A change of threshold
# flavour keeps footprint and pins, and its wires.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set footprint [regsub {_(R|L|SL)$} [$master getName] {}]
        dict set states [$inst getName] [list $footprint {*}[$inst getLocation] [$inst getOrient]]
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
