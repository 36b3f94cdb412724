# -----------------------------------------------------------------------------
# common.tcl    procedures of the functional ECO stages
# -----------------------------------------------------------------------------

set eco_dir $build_dir/eco

# Instance and net names of the database escape their brackets.
proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc repeater {master} {
    regexp {^(BUF|HB[0-9])} $master
}

# The signal of an input port: the output of its port buffer where it has one
proc port_signal {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set net   [$port getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[repeater [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { return [$iterm getNet] }
            }
        }
    }
    return $net
}

# -----------------------------------------------------------------------------
# Net connections
# -----------------------------------------------------------------------------

proc net_terms {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend terms "port:[$bterm getName]" }
    return [lsort $terms]
}

proc write_start_nets {path} {
    set channel [open $path w]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        puts $channel [list [$net getName] [net_terms $net]]
    }
    close $channel
}

# Signal nets whose connections differ from the start, new ones included
proc touched_nets {path} {
    set start [dict create]
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        dict set start [lindex $line 0] [lindex $line 1]
    }
    close $channel
    set touched {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $start $name] && [dict get $start $name] eq [net_terms $net]} continue
        lappend touched $net
    }
    return $touched
}

# -----------------------------------------------------------------------------
# Clock leaves
# -----------------------------------------------------------------------------

proc clock_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [$master getName]]}
}

# Nets that drive register clock pins alone, with root, clock port, sink
# count, the sinks' places, their latest clock arrival and slew and the least
# hold slack into them, from the timing of the start layout. A net that also
# drives a buffer or a clock gate lies higher in the tree.
proc clock_leaves {} {
    set leaves [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set sinks {}
        set others 0
        foreach iterm [$net getITerms] {
            if {[clock_sink $iterm]} {
                lappend sinks [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr others
            }
        }
        if {![llength $sinks] || $others} continue
        set hold    1e30
        set arrival -1e30
        set slew    0
        foreach inst $sinks {
            set clock_pin [get_pins -quiet "[$inst getName]/CLK"]
            if {$clock_pin ne ""} {
                set arrival [expr {max($arrival, [get_property $clock_pin arrival_max_rise])}]
                set slew    [expr {max($slew, [get_property $clock_pin slew_max])}]
            }
            foreach pin {D SI} {
                set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
                if {$sta_pin eq ""} continue
                set slack [get_property $sta_pin slack_min]
                if {$slack ne "" && $slack < $hold} { set hold $slack }
            }
        }
        set count [llength $sinks]
        dict set leaves [$net getName] [dict create net $net root [clock_port $net 1] port [clock_port $net] \
            count $count start $count points [lmap inst $sinks { centre $inst }] arrival $arrival \
            slew $slew hold $hold]
        dict set leaves [$net getName] start_points [dict get $leaves [$net getName] points]
    }

    # Room for new sinks: a sink delays its leaf by about eco_leaf_ps, and a
    # leaf of a clock with a skew budget may grow until it reaches that
    # clock's latest arrival, and
    # until its sinks' slew, taken as growing with their number, reaches
    # eco_leaf_slew, by at most eco_leaf_extra sinks, or eco_leaf_extra_tight
    # where hold into its registers had less than eco_leaf_hold of slack.
    set latest [dict create]
    dict for {name leaf} $leaves {
        set port [dict get $leaf port]
        if {![dict exists $latest $port] || [dict get $leaf arrival] > [dict get $latest $port]} {
            dict set latest $port [dict get $leaf arrival]
        }
    }
    dict for {name leaf} $leaves {
        set room $::eco_leaf_extra
        if {[dict get $leaf port] in $::eco_balanced_clocks} {
            set room [expr {int(([dict get $latest [dict get $leaf port]] - [dict get $leaf arrival]) / $::eco_leaf_ps)}]
        }
        set count [dict get $leaf count]
        set slew_room [expr {int($count * ($::eco_leaf_slew / max([dict get $leaf slew], 1.0) - 1.0))}]
        set room [expr {min($room, $slew_room, $::eco_leaf_extra)}]
        if {[dict get $leaf hold] < $::eco_leaf_hold} { set room [expr {min($room, $::eco_leaf_extra_tight)}] }
        dict set leaves $name room [expr {max($room, 0)}]
    }
    return $leaves
}

# The leaf of root with the sink nearest the new register among those with
# room left, or else the leaf of root that has taken the fewest beyond its
# room.
proc nearest_leaf {leaves root inst} {
    lassign [centre $inst] x y
    set best ""
    set best_key {}
    dict for {name leaf} $leaves {
        if {[dict get $leaf root] ne $root} continue
        set over [expr {[dict get $leaf count] - [dict get $leaf start] - [dict get $leaf room]}]
        set distance 1e30
        foreach point [dict get $leaf points] {
            lassign $point px py
            set distance [expr {min($distance, abs($px - $x) + abs($py - $y))}]
        }
        set key [list [expr {$over >= 0}] [expr {max($over, 0)}] $distance]
        if {$best eq "" || [key_less $key $best_key]} {
            set best [dict get $leaf net]
            set best_key $key
        }
    }
    if {$best eq ""} { error "no clock leaf under $root for [$inst getName]" }
    return $best
}

proc key_less {first second} {
    foreach a $first b $second {
        if {$a < $b} { return 1 }
        if {$a > $b} { return 0 }
    }
    return 0
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

proc scan_enable_nets {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                lappend pins [$iterm getInst]
            }
        }
        if {![llength $pins]} continue
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $pins {
            lassign [centre $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $pins]
        dict set nets [$net getName] [dict create net $net count $count \
            x [expr {$sum_x / $count}] y [expr {$sum_y / $count}]]
    }
    return $nets
}

proc nearest_enable {nets inst} {
    lassign [centre $inst] x y
    set best ""
    set best_key {}
    dict for {name entry} $nets {
        set full [expr {[dict get $entry count] >= $::scan_en_fanout}]
        set distance [expr {abs([dict get $entry x] - $x) + abs([dict get $entry y] - $y)}]
        set key [list $full $distance]
        if {$best eq "" || [key_less $key $best_key]} {
            set best [dict get $entry net]
            set best_key $key
        }
    }
    return $best
}

# Each chain element (a scan flop, or a scan_out port as port:NAME) with its
# predecessor and the pin where its own part of the path starts: its SI pin
# or port, or the input of the first buffer or inverter behind the
# predecessor that serves this path alone. Repair may have put buffers and
# inverter pairs on a chain, and the path keeps them.
proc chain_links {} {
    set block [ord::get_db_block]
    set links [dict create]
    set starts {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend starts [list [$inst getName] [$inst findITerm SI] iterm]
        }
    }
    foreach bterm [$block getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend starts [list port:[$bterm getName] $bterm bterm]
        }
    }
    foreach start $starts {
        lassign $start key pin kind
        set link    [list $kind $pin]
        set private 1
        set net     [$pin getNet]
        set predecessor ""
        for {set depth 0} {$depth < 64} {incr depth} {
            if {$net eq "NULL"} { error "chain link of $key is open" }
            foreach bterm [$net getBTerms] {
                if {[string match scan_in* [$bterm getName]]} { set predecessor port:[$bterm getName] }
            }
            if {$predecessor ne ""} break
            set driver ""
            set loads  0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
            }
            incr loads [llength [$net getBTerms]]
            if {$driver eq ""} { error "chain link of $key has no driver" }
            set inst   [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$driver getMTerm] getName] eq "QN"} {
                set predecessor [$inst getName]
                break
            }
            if {![regexp {^(BUF|INV|HB[0-9])} $master]} { error "chain link of $key passes $master" }
            set input [$inst findITerm A]
            if {$private && $loads == 1} {
                set link [list iterm $input]
            } else {
                set private 0
            }
            set net [$input getNet]
        }
        if {$predecessor eq ""} { error "chain link of $key not traced" }
        dict set links $key [list $predecessor $link]
    }
    return $links
}

proc chain_source {key} {
    set block [ord::get_db_block]
    if {[string match port:* $key]} {
        return [[$block findBTerm [string range $key 5 end]] getNet]
    }
    set pin [[$block findInst $key] findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${key}__scan"]
        $pin connect $net
    }
    return $net
}

proc relink_chains {chains links} {
    set moved 0
    foreach chain [lsort -integer [dict keys $chains]] {
        set previous "port:scan_in\[$chain\]"
        set elements [lmap inst [dict get $chains $chain] { $inst getName }]
        lappend elements "port:scan_out\[$chain\]"
        foreach key $elements {
            if {[dict exists $links $key] && [lindex [dict get $links $key] 0] eq $previous} {
                set previous $key
                continue
            }
            set source [chain_source $previous]
            if {[dict exists $links $key]} {
                lassign [lindex [dict get $links $key] 1] kind pin
            } else {
                set kind iterm
                set pin  [[[ord::get_db_block] findInst $key] findITerm SI]
            }
            if {[$pin getNet] ne "NULL"} { $pin disconnect }
            $pin connect $source
            incr moved
            set previous $key
        }
    }
    return $moved
}

proc read_lines {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    return $lines
}

# Each chain's elements in order, from scan_in to scan_out, read from links
proc chain_orders_of {links} {
    set next [dict create]
    dict for {key entry} $links { dict set next [lindex $entry 0] $key }
    set orders [dict create]
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set order {}
        set key "port:scan_in\[$chain\]"
        while {[dict exists $next $key]} {
            set key [dict get $next $key]
            if {[string match port:* $key]} break
            lappend order $key
            if {[llength $order] > 100000} { error "scan chain $chain does not end" }
        }
        if {$key ne "port:scan_out\[$chain\]"} { error "scan chain $chain ends at $key" }
        dict set orders $chain $order
    }
    return $orders
}

proc flop_xy {name} {
    centre [[ord::get_db_block] findInst $name]
}

# Puts a flop into the gap of the chain where it adds the least wire
proc insert_flop {order name} {
    lassign [flop_xy $name] x y
    set best 0
    set best_cost 1e30
    set previous ""
    set index 0
    foreach member $order {
        lassign [flop_xy $member] mx my
        if {$previous eq ""} {
            set cost [expr {abs($mx - $x) + abs($my - $y)}]
        } else {
            lassign $previous px py
            set cost [expr {abs($px - $x) + abs($py - $y) + abs($mx - $x) + abs($my - $y)
                            - abs($mx - $px) - abs($my - $py)}]
        }
        if {$cost < $best_cost} {
            set best $index
            set best_cost $cost
        }
        set previous [list $mx $my]
        incr index
    }
    lassign $previous px py
    if {abs($px - $x) + abs($py - $y) < $best_cost} { set best $index }
    return [linsert $order $best $name]
}

# Marks the cells of the start layout do-not-touch and locks their places,
# and marks every net that the patch left alone, for repair on the patch
# alone. Repair legalizes the buffers it adds, and would otherwise move
# neighbours by a site.
proc keep_start {start_cells touched} {
    set block [ord::get_db_block]
    set ::kept_placed {}
    foreach name $start_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::kept_placed $inst
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
        $net setDoNotTouch 1
    }
}

proc release_start {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
    foreach net [$block getNets] { $net setDoNotTouch 0 }
    foreach inst $::kept_placed { $inst setPlacementStatus PLACED }
    set ::kept_placed {}
}

# New cells go to the free sites nearest them, between keep_start and
# release_start, which lock the start cells.
proc legalize_new {} {
    detailed_placement -max_displacement $::eco_displacement
    check_placement
}

# Routes again the nets whose connections differ from those in path, new
# nets included, and fills the rows once more.
proc route_changes {path report} {
    set touched [touched_nets $path]
    global_route -start_incremental
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -congestion_report_file $::build_dir/reports/$report.congestion.rpt
    filler_placement -prefix FILL_ [concat $::decap_cells $::fill_cells]
    global_connect
    check_placement

    set_thread_count $::route_threads
    detailed_route -bottom_routing_layer $::route_bottom -top_routing_layer $::route_top \
        -output_drc $::build_dir/reports/$report.drc.rpt -verbose 1
    set_thread_count $::thread_count

    set channel [open $::build_dir/reports/$report.drc.rpt]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
    if {$violations} {
        error "$report: $violations router violations left, see $::build_dir/reports/$report.drc.rpt"
    }
    return [llength $touched]
}

# The sink of a leaf of the start layout nearest a point, and its distance
proc nearest_sink {leaf x y} {
    set best {}
    set best_distance 1e30
    foreach point [dict get $leaf start_points] {
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    list {*}$best $best_distance
}
