# -----------------------------------------------------------------------------
# cts.tcl    clock trees, then setup and hold repair at SS and FF
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

open_stage dplace $corners
set_clock_wires

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Memory clock gates off the tree
# -----------------------------------------------------------------------------

# Each fakeram is clocked through its own clock gate, which drives the
# macro's clk net. The tree builder would treat the gate as a sink and clock
# the macro well after the registers, so the gate's clock pin is taken off
# clk here and hung on the register tree once it stands.
set memory_clocks {}
set memory_gates  {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm clk] getNet]
    set gate  ""
    if {$gated ne "NULL"} {
        foreach iterm [$gated getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
    }
    if {$gate eq ""} { error "[$inst getName] has no clock gate of its own" }
    set pin [$gate findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL"} { error "[$gate getName] has no clock" }
    lappend memory_clocks [list $inst $gate [$net getName]]
    lappend memory_gates [$gate getName]
    $pin disconnect
}
puts "cts: [llength $memory_clocks] memory clock gates taken off the clock nets"

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

# clk and pclk each get a tree of their own from their port.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew

# -----------------------------------------------------------------------------
# Memory clock pins onto the register tree
# -----------------------------------------------------------------------------

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Nets of the tree below a root, through buffers and an even count of
# inverters. Clock gates end the walk, so no gated branch is taken.
proc tree_nets {net {inverted 0} {depth 0}} {
    set nets [expr {$inverted ? {} : [list $net]}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$depth > 40 || ![regexp {^(BUF|INV|CKINV)} $master]} continue
        set flip  [expr {[string match *INV* $master] ? !$inverted : $inverted}]
        set below [output_net $inst]
        if {$below ne "NULL"} { lappend nets {*}[tree_nets $below $flip [expr {$depth + 1}]] }
    }
    return $nets
}

# Nets of the trunk: the clock port's net and those below it down to the
# first net that feeds more than one repeater. A memory chain fed from the
# trunk would have no tree level between its macro pin and the port, as
# check_clock requires; one was so fed on cvf_split.
proc trunk_nets {net} {
    set nets {}
    for {set depth 0} {$depth < 40} {incr depth} {
        lappend nets $net
        set repeaters {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} { lappend repeaters [$iterm getInst] }
        }
        if {[llength $repeaters] != 1} break
        set net [output_net [lindex $repeaters 0]]
        if {$net eq "NULL"} break
    }
    return $nets
}

proc distance_to_net {net x y} {
    set best 1e30
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found px py
        if {$found} { set best [expr {min($best, abs($px - $x) + abs($py - $y))}] }
    }
    return $best
}

proc net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_property [get_pins [$iterm getName]] arrival_max_rise]
        }
    }
    foreach bterm [$net getBTerms] {
        return [get_property [get_ports [$bterm getName]] arrival_max_rise]
    }
    return ""
}

# Mean clock arrival at the registers of each memory's clock
proc register_latency {root} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $root] -filter "is_register_clock == 1"] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    expr {$count ? $sum / $count : 0.0}
}

# A buffer of a memory's chain beside its clock pin, driven from input; the
# pin moves onto the buffer's output net, which is returned.
proc add_chain_buffer {inst name stage input x y} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::cts_buffer] ${name}_buffer$stage]
    set output [odb::dbNet_create $block ${name}_net$stage]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $output
    return $output
}

# Takes the buffer that drives net out of a chain, with the net.
proc remove_chain_buffer {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

# Arrivals on the built tree
set_clock_wires
estimate_parasitics -placement

# Each memory's gate is placed beside its clock pin and fed from a net of
# the register tree near it, and drives a short chain of buffers into the
# pin, so that the macro is clocked at the registers' mean arrival less
# memory_clock_lead. The gate never drives the 25 fF pin itself. Near the
# east edge only the inputs of clock gates come close, and those run well
# ahead of the registers, so the chain makes up the difference. Nets farther
# than memory_reach beyond the nearest one are not taken, to keep the wire
# to the gate short.
set memory_chains {}
foreach entry $memory_clocks {
    lassign $entry inst gate root_name
    set pin    [$inst findITerm clk]
    set root   [$block findNet $root_name]
    set target [expr {[register_latency $root_name] - $memory_clock_lead}]

    set box [$inst getBBox]
    lassign [$pin getAvgXY] found x y
    if {!$found} {
        set x [$box xMin]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }

    set candidates {}
    set nearest 1e30
    set trunk [trunk_nets [[$block findBTerm clk] getNet]]
    foreach net [tree_nets $root] {
        if {$net in $trunk} continue
        set arrival [net_arrival $net]
        if {$arrival eq ""} continue
        set distance [ord::dbu_to_microns [distance_to_net $net $x $y]]
        set nearest [expr {min($nearest, $distance)}]
        lappend candidates [list $net $arrival $distance]
    }

    set best ""
    set best_cost 1e30
    foreach candidate $candidates {
        lassign $candidate net arrival distance
        if {$distance > $nearest + $memory_reach} continue
        set wire  [expr {$memory_wire_delay * $distance + $memory_gate_delay}]
        set count [expr {round(($target - $arrival - $wire) / $memory_buffer_delay)}]
        set count [expr {min(max($count, 1), $memory_chain_max)}]
        set estimate [expr {$arrival + $wire + $count * $memory_buffer_delay}]
        set cost [expr {abs($estimate - $target) + $memory_wire_delay * $distance}]
        if {$cost < $best_cost} {
            lassign [list $net $cost $estimate $distance $count] best best_cost best_estimate best_distance best_count
        }
    }
    if {$best eq ""} { error "no net of the register tree for [$inst getName]" }

    [$gate findITerm CLK] connect $best
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    set name  [string map {. _} [$inst getName]]_clock
    set input [[$gate findITerm GCLK] getNet]
    set chain {}
    for {set stage 0} {$stage < $best_count} {incr stage} {
        set input [add_chain_buffer $inst $name $stage $input $x $y]
        lappend chain $input
    }
    lappend memory_chains [list $inst $name $target $x $y $best $chain $gate]
    puts [format "cts: %s clock from %s through %s, %.1f um away, %d buffers, %.1f ps by estimate, registers at %.1f ps" \
        [$inst getName] [$best getName] [$gate getName] $best_distance $best_count $best_estimate [expr {$target + $memory_clock_lead}]]
}
global_connect
detailed_placement

# The estimate can miss by a buffer or more, so each chain is measured and
# made one buffer longer or shorter while that brings it nearer its target.
# The targets follow the registers when lead is given.
proc measure_memory_chains {{lead ""}} {
    global memory_chains memory_buffer_delay memory_chain_max
    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics -placement
        set changed 0
        set chains {}
        foreach entry $memory_chains {
            lassign $entry inst name target x y feed chain gate
            set pin [$inst findITerm clk]
            if {$lead ne ""} { set target [expr {[register_latency clk] - $lead}] }
            set arrival [get_property [get_pins [$pin getName]] arrival_max_rise]
            set half    [expr {$memory_buffer_delay / 2.0}]
            if {$arrival < $target - $half && [llength $chain] < $memory_chain_max} {
                lappend chain [add_chain_buffer $inst $name [llength $chain] [lindex $chain end] $x $y]
                set changed 1
            } elseif {$arrival > $target + $half && [llength $chain] > 1} {
                set last [lindex $chain end]
                set chain [lrange $chain 0 end-1]
                $pin disconnect
                $pin connect [lindex $chain end]
                remove_chain_buffer $last
                set changed 1
            }
            puts [format "cts: %s clock at %.1f ps, target %.1f ps, %d buffers" [$inst getName] $arrival $target [llength $chain]]
            lappend chains [list $inst $name $target $x $y $feed $chain $gate]
        }
        set memory_chains $chains
        if {!$changed} break
        global_connect
        detailed_placement
    }
}

# A chain moves the arrival in steps of a buffer, so a memory that stays more
# than memory_tolerance off its target has its gate fed from another net of
# the ungated tree within gate_reach. Each move is timed and kept only if it
# brings the pin nearer its target.
proc refeed_memory_gates {{lead ""}} {
    global memory_chains memory_tolerance memory_wire_delay gate_reach gate_tries
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set feeds {}
    set root  [[$block findBTerm clk] getNet]
    set trunk [trunk_nets $root]
    foreach net [tree_nets $root] {
        if {$net in $trunk} continue
        set arrival [net_arrival $net]
        if {$arrival ne ""} { lappend feeds [list $net $arrival] }
    }
    set chains {}
    foreach entry $memory_chains {
        lassign $entry inst name target x y feed chain gate
        if {$lead ne ""} { set target [expr {[register_latency clk] - $lead}] }
        set pin   [get_pins [[$inst findITerm clk] getName]]
        set clock [$gate findITerm CLK]
        set miss  [expr {[get_property $pin arrival_max_rise] - $target}]
        if {abs($miss) > $memory_tolerance} {
            set wanted [expr {[get_property [get_pins [$clock getName]] arrival_max_rise] - $miss}]
            lassign [$clock getAvgXY] found gate_x gate_y
            set candidates {}
            foreach candidate $feeds {
                lassign $candidate net arrival
                if {$net eq [$clock getNet]} continue
                set distance [ord::dbu_to_microns [distance_to_net $net $gate_x $gate_y]]
                if {$distance > $gate_reach} continue
                lappend candidates [list $net [expr {abs($arrival + $memory_wire_delay * $distance - $wanted)}]]
            }
            set home $feed
            set best_miss $miss
            foreach candidate [lrange [lsort -real -index 1 $candidates] 0 [expr {$gate_tries - 1}]] {
                $clock disconnect
                $clock connect [lindex $candidate 0]
                estimate_parasitics -placement
                set trial [expr {[get_property $pin arrival_max_rise] - $target}]
                if {abs($trial) < abs($best_miss) - 1} {
                    set feed [lindex $candidate 0]
                    set best_miss $trial
                }
            }
            $clock disconnect
            $clock connect $feed
            estimate_parasitics -placement
            puts [format "cts: %s clock %+.1f ps off its target, %+.1f ps from %s" \
                [$inst getName] $miss $best_miss [$feed getName]]
        }
        lappend chains [list $inst $name $target $x $y $feed $chain $gate]
    }
    set memory_chains $chains
}

measure_memory_chains
refeed_memory_gates

# -----------------------------------------------------------------------------
# Constraints with the tree
# -----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which is known
# only now, so the SDC is read again with the tree in place.
set ::clock_tree_built 1
read_sdc $sdc_func
set_clock_wires
estimate_parasitics -placement

report_clock_skew
report_corners $corners
report_checks -path_delay max -format full_clock_expanded -digits 1

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

buffer_bare_ports
repair_design
repair_timing -setup -setup_margin $setup_margin

limit_slvt_share
repair_timing -setup -setup_margin $setup_margin -skip_vt_swap

repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Gated branches
# -----------------------------------------------------------------------------

# Register clock pins below a net, through the buffers of the tree
proc branch_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            lappend sinks $iterm
            continue
        }
        set below [output_net $inst]
        if {$below ne "NULL"} { lappend sinks {*}[branch_sinks $below] }
    }
    return $sinks
}

proc mean_arrival {iterms} {
    set sum 0.0
    set count 0
    foreach iterm $iterms {
        set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    expr {$count ? $sum / $count : ""}
}

# The tree builder balances the branches behind the RTL's clock gates only
# coarsely, and once repaired their registers spread over 45 ps by the timer.
# A branch whose registers miss the mean of all registers by more than
# gate_tolerance has its gate's clock input moved to a net of the ungated
# tree within gate_reach. The wire and the gate's new input slew are hard to
# foretell, so each move is timed and taken back unless it brings the branch
# nearer the mean, leaves the earliest and latest flop where they were and
# keeps the estimated transition at every load of the new net within
# gate_slew_limit; the nets are tried in the order of their estimate. Two
# gates moved onto one leaf net of cvf once took its transition to 93 ps on
# extracted wires, over the 84 ps of the plan.
proc branch_miss {inst target} {
    set mean [mean_arrival [branch_sinks [output_net $inst]]]
    expr {$mean eq "" ? 0.0 : $mean - $target}
}

# Worst estimated transition at the input pins on a net (ps)
proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set slew [get_property [get_pins [$iterm getName]] slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    return $worst
}

# Earliest and latest arrival at the flops of clk
proc flop_extremes {pins} {
    set earliest 1e30
    set latest  -1e30
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        set earliest [expr {min($earliest, $arrival)}]
        set latest   [expr {max($latest, $arrival)}]
    }
    list $earliest $latest
}

set clk_root [[$block findBTerm clk] getNet]
set flop_pins {}
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_register_clock == 1"] {
    if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend flop_pins $pin }
}
for {set round 0} {$round < $gate_rounds} {incr round} {
    estimate_parasitics -placement
    set target [register_latency clk]
    lassign [flop_extremes $flop_pins] earliest latest
    set feeds {}
    foreach net [tree_nets $clk_root] {
        set arrival [net_arrival $net]
        if {$arrival ne ""} { lappend feeds [list $net $arrival] }
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {[$inst getName] in $memory_gates} continue
        set clock [$inst findITerm CLK]
        if {[$clock getNet] eq "NULL" || [output_net $inst] eq "NULL"} continue
        set miss [branch_miss $inst $target]
        if {abs($miss) <= $gate_tolerance} continue

        set arrival [get_property [get_pins [$clock getName]] arrival_max_rise]
        set wanted  [expr {$arrival - $miss}]
        lassign [$clock getAvgXY] found x y
        set candidates {}
        foreach feed $feeds {
            lassign $feed net net_arrival
            if {$net eq [$clock getNet]} continue
            set distance [ord::dbu_to_microns [distance_to_net $net $x $y]]
            if {$distance > $gate_reach} continue
            lappend candidates [list $net [expr {abs($net_arrival + $memory_wire_delay * $distance - $wanted)}]]
        }

        set home [$clock getNet]
        set best $home
        set best_miss $miss
        foreach candidate [lrange [lsort -real -index 1 $candidates] 0 [expr {$gate_tries - 1}]] {
            set net [lindex $candidate 0]
            $clock disconnect
            $clock connect $net
            estimate_parasitics -placement
            set trial [branch_miss $inst $target]
            lassign [flop_extremes $flop_pins] first last
            set slew [net_slew $net]
            if {abs($trial) < abs($best_miss) - 2 && $first >= $earliest - 1 && $last <= $latest + 1
                && $slew <= $gate_slew_limit} {
                lassign [list $net $trial $first $last] best best_miss best_first best_last
            }
        }
        $clock disconnect
        $clock connect $best
        estimate_parasitics -placement
        if {$best eq $home} {
            puts [format "cts: %s registers %+.1f ps off %.1f ps, kept" [$inst getName] $miss $target]
            continue
        }
        puts [format "cts: %s registers %+.1f ps off %.1f ps, %+.1f ps on %s" \
            [$inst getName] $miss $target $best_miss [$best getName]]
        lassign [list $best_first $best_last] earliest latest
        incr moved
    }
    puts [format "cts: %d clock gates moved in round %d, flops %.1f to %.1f ps" $moved $round $earliest $latest]
    if {!$moved} break
}

# The memories follow the registers' new mean.
measure_memory_chains $memory_clock_lead
refeed_memory_gates $memory_clock_lead

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------

# scan_en fans out to every scan flop and clock gate through the buffer tree
# that repair built at placement. The walk counts its buffers, levels and the
# widest net, and stops the stage if the port drives its loads bare.
proc buffer_tree {net {depth 0}} {
    set loads   0
    set buffers 0
    set widest  0
    set deepest $depth
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { incr loads; continue }
        incr buffers
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            lassign [buffer_tree [$output getNet] [expr {$depth + 1}]] l b w d
            incr loads $l
            incr buffers $b
            set widest  [expr {max($widest, $w)}]
            set deepest [expr {max($deepest, $d)}]
        }
    }
    set widest [expr {max($widest, [llength [$net getITerms]])}]
    list $loads $buffers $widest $deepest
}
lassign [buffer_tree [[$block findBTerm scan_en] getNet]] loads buffers widest deepest
puts "scan_en tree: $loads loads, $buffers buffers, $deepest levels, at most $widest pins a net"
if {$buffers < $loads / $scan_en_fanout} {
    error "scan_en has $buffers buffers for $loads loads"
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_corners $corners
report_tns -digits 1
report_clock_skew

save_stage cts
