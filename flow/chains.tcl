# -----------------------------------------------------------------------------
# chains.tcl    scan chain order by placement location
# -----------------------------------------------------------------------------

# Follows a clock net back through buffers, inverters and clock gates to a
# port. With stop_at_gate it returns the first clock gate on the way instead.
proc clock_port {net {stop_at_gate 0}} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] && $stop_at_gate} {
            return [string map {\\ {}} [$inst getName]]
        } elseif {[string match ICG* $master]} {
            set input [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set input [$inst findITerm A]
        } else {
            return ""
        }
        set net [$input getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Scan flops by the clock port that reaches them, each as {inst x y}; spare
# flops are on no chain
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {[string match $::spare_prefix* [$inst getName]]} continue
        set clock [clock_port [[$inst findITerm CLK] getNet]]
        set box   [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend flops $clock [list $inst $x $y]
    }
    foreach clock [dict keys $flops] {
        if {$clock ni [list clk $::scan_apb_clock]} {
            error "[llength [dict get $flops $clock]] scan flops have no clock from clk or $::scan_apb_clock (found '$clock')"
        }
    }
    return $flops
}

# Cuts the flops into horizontal strips of equal count and runs through them
# alternately east and west. An even strip count brings the chain back to
# the west edge, where its scan ports are.
proc serpentine {flops strips} {
    set flops [lsort -integer -index 2 $flops]
    set size  [expr {int(ceil([llength $flops] / double($strips)))}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set part [lrange $flops [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
        if {$strip % 2} {
            lappend order {*}[lsort -integer -decreasing -index 1 $part]
        } else {
            lappend order {*}[lsort -integer -index 1 $part]
        }
    }
    return $order
}

# Strips of chain 7, about 4 um each, from the height of its flops
proc apb_strips {apb_flops} {
    set height 0
    if {[llength $apb_flops]} {
        set ys [lsort -integer [lmap flop $apb_flops { lindex $flop 2 }]]
        set height [ord::dbu_to_microns [expr {[lindex $ys end] - [lindex $ys 0]}]]
    }
    return [expr {max(2, 2 * int(ceil($height / 8.0)))}]
}

# Chains 0 to 6 take horizontal bands of clk flops, bottom to top, and chain 7
# holds the pclk flops alone. Returns each chain's instances in order.
proc chain_orders {flops strips_apb} {
    set core_flops [expr {[dict exists $flops clk] ? [dict get $flops clk] : {}}]
    set apb_flops  [expr {[dict exists $flops $::scan_apb_clock] ? [dict get $flops $::scan_apb_clock] : {}}]

    set core_chains [expr {$::scan_chains - 1}]
    set core_flops  [lsort -integer -index 2 $core_flops]
    set band        [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
    set chains {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set members [lrange $core_flops [expr {$chain * $band}] [expr {($chain + 1) * $band - 1}]]
        dict set chains $chain [lmap flop [serpentine $members 2] { lindex $flop 0 }]
    }
    dict set chains $::scan_apb_chain [lmap flop [serpentine $apb_flops $strips_apb] { lindex $flop 0 }]
    return $chains
}

# One line a chain: number, clock, length, first and last flop
proc write_chain_list {chains path} {
    set report [open $path w]
    puts $report "# chain clock length first last"
    foreach chain [lsort -integer [dict keys $chains]] {
        set order [dict get $chains $chain]
        set clock [expr {$chain == $::scan_apb_chain ? $::scan_apb_clock : "clk"}]
        set line [format "%d %s %d %s %s" $chain $clock [llength $order] \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
        puts $report $line
        puts "scan chain $line"
    }
    close $report
}
