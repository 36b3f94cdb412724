# -----------------------------------------------------------------------------
# stitch.tcl    scan chains stitched by placement location
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

open_stage place

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Order
# -----------------------------------------------------------------------------

source flow/chains.tcl

set flops     [scan_flops]
set apb_flops [expr {[dict exists $flops $scan_apb_clock] ? [dict get $flops $scan_apb_clock] : {}}]
set chains    [chain_orders $flops [apb_strips $apb_flops]]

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

foreach chain [lsort -integer [dict keys $chains]] {
    set order [dict get $chains $chain]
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
}
write_chain_list $chains $build_dir/scan_chains.txt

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
