# -----------------------------------------------------------------------------
# stitch.tcl    scan chains stitched by placement location
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

open_stage place

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Clock of each scan flop
# -----------------------------------------------------------------------------

# Follows the clock pin back through buffers, inverters and clock gates to a
# port. Before the tree, nothing else lies on a clock net.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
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

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    set box   [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend flops $clock [list $inst $x $y]
}

set core_flops [expr {[dict exists $flops clk]  ? [dict get $flops clk]  : {}}]
set apb_flops  [expr {[dict exists $flops $scan_apb_clock] ? [dict get $flops $scan_apb_clock] : {}}]
foreach clock [dict keys $flops] {
    if {$clock ni [list clk $scan_apb_clock]} {
        error "[llength [dict get $flops $clock]] scan flops have no clock from clk or $scan_apb_clock (found '$clock')"
    }
}

# -----------------------------------------------------------------------------
# Order
# -----------------------------------------------------------------------------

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

# Chains 0 to 6 take horizontal bands of clk flops, bottom to top.
set core_chains [expr {$scan_chains - 1}]
set core_flops  [lsort -integer -index 2 $core_flops]
set band        [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set members [lrange $core_flops [expr {$chain * $band}] [expr {($chain + 1) * $band - 1}]]
    dict set chains $chain [serpentine $members 2]
}

# Chain 7 holds the pclk flops alone, in strips of about 4 um.
set apb_height 0
if {[llength $apb_flops]} {
    set ys [lsort -integer [lmap flop $apb_flops { lindex $flop 2 }]]
    set apb_height [ord::dbu_to_microns [expr {[lindex $ys end] - [lindex $ys 0]}]]
}
set apb_strips [expr {max(2, 2 * int(ceil($apb_height / 8.0)))}]
dict set chains $scan_apb_chain [serpentine $apb_flops $apb_strips]

# -----------------------------------------------------------------------------
# Wiring
# -----------------------------------------------------------------------------

proc port_net {name} {
    set block [ord::get_db_block]
    set port  [$block findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# scan_out is tied low in the RTL. The port leaves the tie net, and tie cells
# without a load are removed once the chains stand.
proc free_output {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {[$port getNet] ne "NULL"} { $port disconnect }
}

proc output_net {inst} {
    set block [ord::get_db_block]
    set pin   [$inst findITerm QN]
    set net   [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]__scan"]
        $pin connect $net
    }
    return $net
}

set report [open $build_dir/scan_chains.txt w]
puts $report "# chain clock length first last"
foreach chain [lsort -integer [dict keys $chains]] {
    set order [lmap flop [dict get $chains $chain] { lindex $flop 0 }]
    if {![llength $order]} { error "scan chain $chain is empty" }

    # The tail drives scan_out, so it must not already drive a port.
    set tail [lindex $order end]
    if {[llength [[output_net $tail] getBTerms]]} { error "tail of chain $chain drives a port" }

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
        set pin [$inst findITerm SI]
        if {[$pin getNet] ne "NULL"} { $pin disconnect }
        $pin connect $previous
        set previous [output_net $inst]
    }
    free_output "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $previous

    set clock [expr {$chain == $scan_apb_chain ? $scan_apb_clock : "clk"}]
    set line [format "%d %s %d %s %s" $chain $clock [llength $order] \
        [[lindex $order 0] getName] [$tail getName]]
    puts $report $line
    puts "scan chain $line"
}
close $report

# Tie cells left without a load go too.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set loaded 1 }
    }
    if {!$loaded} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} { $iterm disconnect; odb::dbNet_destroy $net }
        }
        odb::dbInst_destroy $inst
    }
}

save_stage stitch
