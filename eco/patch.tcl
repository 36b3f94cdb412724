# -----------------------------------------------------------------------------
# patch.tcl    saturation counts patched into the routed layout
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl
source flow/chains.tcl
source eco/common.tcl

set ::clock_tree_built 1
open_stage base $corners

set db    [ord::get_db]
set block [ord::get_db_block]
file mkdir $eco_dir

# -----------------------------------------------------------------------------
# Start state
# -----------------------------------------------------------------------------

# Fill and decap cells come back after routing. Every other cell is a start
# cell, which keeps its place.
remove_fillers
write_start_nets $eco_dir/start_nets.txt
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set channel [open $eco_dir/start_cells.txt w]
puts $channel [join [dict keys $start_status] "\n"]
close $channel

# Chain links of the layout, before any pin moves
set base_links [chain_links]

# Clock leaves, with their arrival and hold on the extracted start layout
extract_parasitics -ext_model_file $rcx_rules -for_timing
set leaves [clock_leaves]
set rooms [dict create]
dict for {name leaf} $leaves { dict incr rooms [dict get $leaf root] [dict get $leaf room] }
puts "patch: room for new clock sinks: $rooms"

# -----------------------------------------------------------------------------
# Cells and nets of the patch
# -----------------------------------------------------------------------------

proc patch_net {name} {
    set block [ord::get_db_block]
    set full  [odb_name eco$name]
    set net   [$block findNet $full]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $full] }
    return $net
}

# The net that a reference of the patch names. Clock pins are joined to the
# tree once the cells stand, and are returned as {clock ROOT}.
proc reference_net {reference} {
    set block [ord::get_db_block]
    set split [string first : $reference]
    set kind  [string range $reference 0 [expr {$split - 1}]]
    set value [string range $reference [expr {$split + 1}] end]
    switch $kind {
        new {
            return [patch_net $value]
        }
        register - input {
            set slash [string last / $value]
            set inst  [$block findInst [odb_name [string range $value 0 [expr {$slash - 1}]]]]
            if {$inst eq "NULL"} { error "patch: no cell [string range $value 0 [expr {$slash - 1}]] in the layout" }
            set iterm [$inst findITerm [string range $value [expr {$slash + 1}] end]]
            set net   [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]__eco"]
                $iterm connect $net
            }
            return $net
        }
        port {
            return [port_signal $value]
        }
        clock - clockgate {
            return [list clock $value]
        }
    }
    error "patch: reference $reference not understood"
}

set patch_cells {}
set clock_pins  {}
set registers   0
set channel [open $::env(CVF_PATCH)]
while {[gets $channel line] >= 0} {
    if {[string match #* $line] || $line eq ""} continue
    set fields [split $line " "]
    lassign $fields kind name master
    if {$kind eq "register"} {
        if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge size vt]} {
            error "patch: register $name has no scan twin ($master)"
        }
        set master SDF${edge}x${size}_ASAP7_75t_$vt
        set inst_name [odb_name $name]
        incr registers
    } else {
        set inst_name [odb_name eco$name]
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
    if {$inst eq "NULL"} { error "patch: cannot create $inst_name ($master)" }
    lappend patch_cells $inst
    foreach field [lrange $fields 3 end] {
        set equal [string first = $field]
        set pin   [string range $field 0 [expr {$equal - 1}]]
        set net   [reference_net [string range $field [expr {$equal + 1}] end]]
        if {[lindex $net 0] eq "clock"} {
            lappend clock_pins [list $inst $pin [lindex $net 1]]
            continue
        }
        [$inst findITerm $pin] connect $net
    }
}
close $channel
puts "patch: [llength $patch_cells] cells, $registers of them registers"

# -----------------------------------------------------------------------------
# Read data and error response of the APB slave
# -----------------------------------------------------------------------------

# SAT1 and SAT2 read on 0x040 and 0x044, which answered PSLVERR = 1 and read
# data 0 before. The read data register takes their bits ORed in, and the
# error register drops a read of either address:
#   prdata[i] d = old d | psel & !pwrite & (a040 & sat1[i] | a044 & sat2[i])
#   pslverr d   = old d & !((a040 | a044) & !pwrite)
# The counts' flops give their complement on QN, which OAI22 takes directly.
proc apb_cell {master name args} {
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_apb_$name]
    lappend ::patch_cells $inst
    foreach {pin net} $args { [$inst findITerm $pin] connect $net }
    return $inst
}

proc apb_net {name} {
    return [odb::dbNet_create [ord::get_db_block] eco_apb_${name}_net]
}

proc register_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
    }
    return $found
}

# Moves a register's D pin behind a new gate, whose output net is returned.
proc split_d {inst} {
    set pin [$inst findITerm D]
    set old [$pin getNet]
    $pin disconnect
    set new [apb_net "[regsub -all {[^A-Za-z0-9]} [string map {\\ {}} [$inst getName]] _]_d"]
    $pin connect $new
    return [list $old $new]
}

set paddr {}
for {set bit 0} {$bit < 12} {incr bit} { lappend paddr [port_signal "paddr\[$bit\]"] }
set psel   [port_signal psel]
set pwrite [port_signal pwrite]

set high_zero [apb_net high_zero]
set low_zero  [apb_net low_zero]
set no_write  [apb_net no_write]
set near      [apb_net near]
set decoded   [apb_net decoded]
set read      [apb_net read]
set bit2_low  [apb_net bit2_low]
set not_sat1  [apb_net not_sat1]
set not_sat2  [apb_net not_sat2]
apb_cell OR5x1_ASAP7_75t_R  high_or  A [lindex $paddr 11] B [lindex $paddr 10] C [lindex $paddr 9] \
    D [lindex $paddr 8] E [lindex $paddr 7] Y $high_zero
apb_cell OR5x1_ASAP7_75t_R  low_or   A [lindex $paddr 5] B [lindex $paddr 4] C [lindex $paddr 3] \
    D [lindex $paddr 1] E [lindex $paddr 0] Y $low_zero
apb_cell NOR2x1_ASAP7_75t_R near_nor A $high_zero B $low_zero Y $near
apb_cell AND2x2_ASAP7_75t_R decoded_and A $near B [lindex $paddr 6] Y $decoded
apb_cell INVx1_ASAP7_75t_R  write_inv A $pwrite Y $no_write
apb_cell AND2x2_ASAP7_75t_R read_and A $psel B $no_write Y $read
apb_cell INVx1_ASAP7_75t_R  bit2_inv A [lindex $paddr 2] Y $bit2_low
apb_cell NAND3x1_ASAP7_75t_R sat1_nand A $decoded B $read C $bit2_low Y $not_sat1
apb_cell NAND3x1_ASAP7_75t_R sat2_nand A $decoded B $read C [lindex $paddr 2] Y $not_sat2

set sat1 [lsort -dictionary [register_named {^u_regs\.sat1_q\[\d+\]}]]
set sat2 [lsort -dictionary [register_named {^u_regs\.sat2_q\[\d+\]}]]
if {[llength $sat1] != 27 || [llength $sat2] != 27} { error "patch: SAT1 and SAT2 need 27 flops each" }
proc bit_of {inst} { regexp {\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bit; return $bit }
foreach inst $sat1 { dict set sat1_qn [bit_of $inst] [[$inst findITerm QN] getNet] }
foreach inst $sat2 { dict set sat2_qn [bit_of $inst] [[$inst findITerm QN] getNet] }

set prdata 0
foreach inst [register_named {^u_regs\.prdata\[\d+\]}] {
    set bit [bit_of $inst]
    if {$bit > 26} continue
    lassign [split_d $inst] old new
    set term [apb_net term_$bit]
    apb_cell OAI22x1_ASAP7_75t_R term_$bit A1 $not_sat1 A2 [dict get $sat1_qn $bit] \
        B1 $not_sat2 B2 [dict get $sat2_qn $bit] Y $term
    apb_cell OR2x2_ASAP7_75t_R prdata_$bit A $old B $term Y $new
    incr prdata
}
if {$prdata != 27} { error "patch: $prdata of the 27 prdata flops found" }

set error_reg [register_named {^u_regs\.pslverr\$}]
if {[llength $error_reg] != 1} { error "patch: pslverr flop not found" }
lassign [split_d $error_reg] old new
set allowed [apb_net read_allowed]
apb_cell NAND2x1_ASAP7_75t_R read_nand A $decoded B $no_write Y $allowed
apb_cell AND2x2_ASAP7_75t_R pslverr_and A $old B $allowed Y $new

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Each new cell starts at the mean of the pins it connects to, the start
# cells' pins fixed, over a few sweeps. Wide nets and the clock and scan
# nets do not pull.
set movable [dict create]
foreach inst $patch_cells { dict set movable [$inst getName] 1 }

# A cell on wide nets alone is pulled by those. A register is pulled by its
# D net alone, so that it stands at the end of the logic that feeds it.
proc pull_nets {inst} {
    set narrow {}
    set wide   {}
    set register [string match SDF* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        if {$register && [[$iterm getMTerm] getName] ne "D"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$net getName] eq "scan_en"} continue
        if {[llength [$net getITerms]] > $::eco_pull_limit} {
            lappend wide $net
        } else {
            lappend narrow $net
        }
    }
    return [expr {[llength $narrow] ? $narrow : $wide}]
}

set position [dict create]
foreach inst $patch_cells { dict set position [$inst getName] {} }
for {set sweep 0} {$sweep < $eco_place_sweeps} {incr sweep} {
    set unplaced 0
    foreach inst $patch_cells {
        set name [$inst getName]
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach net [pull_nets $inst] {
            foreach iterm [$net getITerms] {
                set other [$iterm getInst]
                set other_name [$other getName]
                if {$other_name eq $name} continue
                if {[dict exists $movable $other_name]} {
                    set xy [dict get $position $other_name]
                    if {$xy eq {}} continue
                    lassign $xy x y
                } else {
                    set box [$other getBBox]
                    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set position $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        } else {
            incr unplaced
        }
    }
    if {$sweep == 0 || !$unplaced} { puts "patch: placement sweep $sweep, $unplaced cells without a position" }
}

set core [$block getCoreArea]
foreach inst $patch_cells {
    set xy [dict get $position [$inst getName]]
    if {$xy eq {}} { error "patch: [$inst getName] connects to nothing placed" }
    lassign $xy x y
    set x [expr {max([$core xMin], min([$core xMax] - 2000, int($x)))}]
    set y [expr {max([$core yMin], min([$core yMax] - 2000, int($y)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

# A new register hangs on the leaf net of its clock or clock gate with the
# nearest sink among those with room, from its first place. One that stands
# more than eco_leaf_reach from that leaf's sinks moves beside the nearest of
# them and stays there while the placer spreads the logic, so that its clock
# wire is short; the logic follows it.
set taken 0
set at_leaf {}
foreach entry $clock_pins {
    lassign $entry inst pin root
    set net [nearest_leaf $leaves $root $inst]
    [$inst findITerm $pin] connect $net
    set leaf [dict get $leaves [$net getName]]
    lassign [centre $inst] x y
    lassign [nearest_sink $leaf $x $y] sink_x sink_y distance
    if {$distance > [ord::microns_to_dbu $eco_leaf_reach]} {
        $inst setLocation [expr {int($sink_x)}] [expr {int($sink_y)}]
        lappend at_leaf $inst
    }
    dict set leaf count [expr {[dict get $leaf count] + 1}]
    dict lappend leaf points [centre $inst]
    dict set leaves [$net getName] $leaf
    incr taken
}
set over 0
dict for {name leaf} $leaves {
    incr over [expr {max(0, [dict get $leaf count] - [dict get $leaf start] - [dict get $leaf room])}]
}
puts "patch: $taken clock pins joined to leaf nets, $over beyond the leaves' room, [llength $at_leaf] registers moved to their leaf"

# -----------------------------------------------------------------------------
# Spread and legalization
# -----------------------------------------------------------------------------

# The start cells are locked while the placer spreads the new ones from
# there into the free room around their connections, and the legalizer puts
# them on the nearest free sites. Their status comes back after.
foreach name [dict keys $start_status] {
    set inst [$block findInst $name]
    if {[dict get $start_status $name] in {PLACED FIRM}} { $inst setPlacementStatus LOCKED }
}
detailed_placement -max_displacement $eco_displacement
foreach inst $at_leaf { $inst setPlacementStatus LOCKED }
global_placement -incremental -density $eco_place_density
detailed_placement -max_displacement $eco_displacement
foreach inst $at_leaf { $inst setPlacementStatus PLACED }
foreach name [dict keys $start_status] {
    [$block findInst $name] setPlacementStatus [dict get $start_status $name]
}
check_placement

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# New scan flops take the nearest scan_en net of the buffered tree.
set enable_nets [scan_enable_nets]
foreach inst $patch_cells {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [nearest_enable $enable_nets $inst]
    [$inst findITerm SE] connect $net
    dict set enable_nets [$net getName] count [expr {[dict get $enable_nets [$net getName] count] + 1}]
}

# The chains keep their order. A new flop goes into the gap of its nearest
# chain where it adds the least wire: clk flops into the chain of the
# nearest clk flop, pclk flops into chain 7. The clk chains are then evened
# out to ceil(flops / 7) each, chain 6 taking the rest, by moving flops
# between the end of one chain and the start of the next, which lie next to
# each other at the west edge. Where a flop's predecessor is unchanged its
# link stays; otherwise the first pin of its own part of the old path moves.
set orders [chain_orders_of $base_links]
set chain_of [dict create]
dict for {chain order} $orders {
    foreach name $order { dict set chain_of $name $chain }
}
set core_chains [expr {$scan_chains - 1}]
set added 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $patch_cells] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock eq $scan_apb_clock} {
        set chain $scan_apb_chain
    } else {
        lassign [centre $inst] x y
        set chain -1
        set nearest 1e30
        dict for {member member_chain} $chain_of {
            if {$member_chain == $scan_apb_chain} continue
            lassign [flop_xy $member] mx my
            set distance [expr {abs($mx - $x) + abs($my - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set chain $member_chain
            }
        }
    }
    dict set orders $chain [insert_flop [dict get $orders $chain] $name]
    incr added
}

set total 0
for {set chain 0} {$chain < $core_chains} {incr chain} { incr total [llength [dict get $orders $chain]] }
set length [expr {int(ceil($total / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains - 1} {incr chain} {
    set here [dict get $orders $chain]
    set next [dict get $orders [expr {$chain + 1}]]
    if {[llength $here] > $length} {
        set next [concat [lrange $here $length end] $next]
        set here [lrange $here 0 [expr {$length - 1}]]
    } elseif {[llength $here] < $length} {
        set take [expr {$length - [llength $here]}]
        set here [concat $here [lrange $next 0 [expr {$take - 1}]]]
        set next [lrange $next $take end]
    }
    dict set orders $chain $here
    dict set orders [expr {$chain + 1}] $next
}
puts "patch: $added new flops in the chains, clk chains of $length"

set chains [dict create]
dict for {chain order} $orders {
    dict set chains $chain [lmap name $order { $block findInst $name }]
}
set moved [relink_chains $chains $base_links]
puts "patch: $moved chain links moved or added"
write_chain_list $chains $build_dir/scan_chains.txt

global_connect
save_stage patch
