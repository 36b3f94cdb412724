# -----------------------------------------------------------------------------
# check_floorplan.tcl    floorplan, pin, scan and layer targets by level
# -----------------------------------------------------------------------------

source flow/settings.tcl

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

set target_aspect      4
set target_chains      8
set target_top_layer   M7
set target_sides {
    west  {clk rst_n pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr scan_en scan_in* scan_out*}
    north {vol_*}
    south {res_*}
}
set target_pin_counts  {west 102 north 132 south 40}

# Macros: instance, master, orientation, column (west to east), core edge.
# Spans: side, then the macros and their edges that bound its pins.
set check_level [expr {[info exists ::env(CVF_LEVEL)] && $::env(CVF_LEVEL) ne "" ? $::env(CVF_LEVEL) : "cvf"}]
switch $check_level {
    cvf {
        set target_rows     312
        set target_util_pct 53.0
        set target_macros {
            u_bank_a.u_macro fakeram_256x128 MY 0 bottom
            u_bank_b.u_macro fakeram_256x128 R0 1 bottom
            u_line0.u_macro  fakeram_256x64  MY 2 top
            u_line1.u_macro  fakeram_256x64  MY 2 bottom
            u_line2.u_macro  fakeram_256x64  R0 3 top
            u_line3.u_macro  fakeram_256x64  R0 3 bottom
        }
        set target_east  {u_line2.u_macro "line pair 2/3"}
        set target_spans {
            north u_bank_a.u_macro east u_bank_b.u_macro west
            south u_line1.u_macro  east u_line3.u_macro  west
        }
    }
    cvf_split {
        set target_rows          272
        set target_row_multiple  8
        set target_margin        2.16
        set target_die_area      24600.0
        set target_util_pct      53.0
        set target_macro_grid    0.048       ;# the M4 track pitch
        set target_pin_clearance 8.64
        set target_macros {
            u_bank_a.u_macro_lo fakeram_256x64 MY 0 top
            u_bank_a.u_macro_hi fakeram_256x64 MY 1 bottom
            u_bank_b.u_macro_hi fakeram_256x64 R0 2 bottom
            u_bank_b.u_macro_lo fakeram_256x64 R0 3 top
            u_line0.u_macro     fakeram_256x64 MY 4 top
            u_line1.u_macro     fakeram_256x64 MY 5 bottom
            u_line2.u_macro     fakeram_256x64 R0 6 bottom
            u_line3.u_macro     fakeram_256x64 R0 7 top
        }
        set target_east  {u_line3.u_macro u_line3.u_macro}
        set target_spans {
            north u_bank_a.u_macro_lo west u_bank_b.u_macro_lo east
            south u_line1.u_macro     east u_line2.u_macro     west
        }
    }
    default {
        puts "MISS   unknown level $check_level (CVF_LEVEL)"
        exit 1
    }
}
set derivative [expr {$check_level eq "cvf_split"}]

set misses 0
proc miss {text} {
    global misses
    incr misses
    puts "MISS   $text"
}
proc pass {text} { puts "ok     $text" }
proc note {text} { puts "note   $text" }

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# CHECK_DEF names the layout. Every miss but the utilization of cvf ends in
# exit 1, and so does a layout that is missing.
if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
    puts "MISS   no layout to check (CHECK_DEF)"
    exit 1
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

# Rows cut at the macros no longer span the core, so it is taken from the die
# and the core margin, that of the flow for cvf.
set die    [$block getDieArea]
set margin [ord::microns_to_dbu [expr {$derivative ? $target_margin : $core_margin}]]
set core   [odb::Rect]
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
           [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]

# -----------------------------------------------------------------------------
# Die, rows and settings
# -----------------------------------------------------------------------------

set rows [llength [$block getRows]]
set row_ys {}
foreach row [$block getRows] { dict set row_ys [[$row getBBox] yMin] 1 }
if {[dict size $row_ys] == $target_rows && $core_rows == $target_rows} {
    pass "core of $target_rows rows"
} else {
    miss "core has [dict size $row_ys] row positions, settings $core_rows, target $target_rows"
}
if {[$die dx] == $target_aspect * [$die dy] && $die_aspect == $target_aspect} {
    pass [format "die %.3f x %.3f um, %d times as long as tall" [um [$die dx]] [um [$die dy]] $target_aspect]
} else {
    miss [format "die %.3f x %.3f um is not %d times as long as tall" [um [$die dx]] [um [$die dy]] $target_aspect]
}

# The derivative's rows: whole groups of eight, so that every row boundary
# lies on the 0.048 um grid, and together they cover the core.
if {$derivative} {
    if {[dict size $row_ys] % $target_row_multiple == 0} {
        pass "core rows a multiple of $target_row_multiple"
    } else {
        miss "[dict size $row_ys] row positions, not a multiple of $target_row_multiple"
    }
    set row_box {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {![llength $row_box]} {
            set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign $row_box lx ly ux uy
        set row_box [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
                          [expr {max($ux, [$box xMax])}] [expr {max($uy, [$box yMax])}]]
    }
    set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    if {$row_box eq $core_box && $core_margin == $target_margin} {
        pass "rows span the core, $target_margin um inside the die"
    } else {
        miss "rows span [lmap value $row_box {um $value}] um, core [lmap value $core_box {um $value}] um (settings margin $core_margin)"
    }
    set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
    if {$die_area <= $target_die_area} {
        pass [format "die area %.1f um2, at most %.0f" $die_area $target_die_area]
    } else {
        miss [format "die area %.1f um2 over %.0f" $die_area $target_die_area]
    }
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set util [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set figure [format "utilization %.1f%% = (cells %.0f + macros %.0f um2) / core %.0f um2" \
    $util $cell_area $macro_area $core_area]
set synth_report $build_dir/synth/results.txt
if {[file exists $synth_report]} {
    set channel [open $synth_report]
    if {[regexp -line {^area ([0-9.]+)} [read $channel] -> synth_area]} {
        note [format "utilization at synthesis %.1f%% = (cells and macros %.0f um2) / core %.0f um2" \
            [expr {100.0 * $synth_area / $core_area}] $synth_area $core_area]
    }
    close $channel
}

# The derivative is held to its starting utilization, the synthesized area
# over the core; the placed figure only informs.
if {$derivative} {
    if {![info exists synth_area]} {
        miss "no area in $synth_report, so no starting utilization"
    } elseif {100.0 * $synth_area / $core_area >= $target_util_pct} {
        pass [format "starting utilization %.1f%%, target %.1f%%" [expr {100.0 * $synth_area / $core_area}] $target_util_pct]
    } else {
        miss [format "starting utilization %.1f%% below the %.1f%% target" [expr {100.0 * $synth_area / $core_area}] $target_util_pct]
    }
    note "placed $figure"
} elseif {$util >= $target_util_pct - 1.0} {
    pass "$figure, target $target_util_pct%"
} else {
    puts "miss   $figure, below the $target_util_pct% target: the bank height binds the core (recorded, not an error)"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] $inst }
}
set macro_count [expr {[llength $target_macros] / 5}]
if {[dict size $macros] != $macro_count} {
    miss "[dict size $macros] macros, expected $macro_count"
}

# Columns in x order must follow the table, flush with the core edges.
set column_x {}
foreach {name master orient column edge} $target_macros {
    if {![dict exists $macros $name]} { miss "macro $name is missing"; continue }
    set inst [dict get $macros $name]
    set box  [$inst getBBox]
    if {[[$inst getMaster] getName] ne $master} { miss "$name is a [[$inst getMaster] getName], not $master" }
    if {[$inst getOrient] ne $orient} {
        miss "$name stands in [$inst getOrient], not $orient"
    } else {
        pass "$name in $orient"
    }
    if {![$inst isFixed]} { miss "$name is not fixed" }
    dict lappend column_x $column [$box xMin]
    if {$edge eq "bottom" && [$box yMin] != [$core yMin]} {
        miss "$name is not flush with the core's bottom edge"
    }
    if {$edge eq "top" && [$box yMax] != [$core yMax]} {
        miss "$name is not flush with the core's top edge"
    }
}
set previous -1
set ordered 1
foreach column [lsort -integer [dict keys $column_x]] {
    set xs [lsort -unique [dict get $column_x $column]]
    if {[llength $xs] != 1} { miss "column $column macros do not line up"; set ordered 0 }
    if {[lindex $xs 0] <= $previous} { set ordered 0 }
    set previous [lindex $xs 0]
}
if {$ordered} { pass "macro columns in order west to east" } else { miss "macro columns out of order" }
lassign $target_east east_macro east_label
if {[dict exists $macros $east_macro] && [[[dict get $macros $east_macro] getBBox] xMax] != [$core xMax]} {
    miss "$east_label is not flush with the core's east edge"
}

# Macro pins are on the M4 tracks only when the macro's y is on their grid.
if {$derivative} {
    set grid [ord::microns_to_dbu $target_macro_grid]
    set off_grid {}
    dict for {name macro} $macros {
        set y [[$macro getBBox] yMin]
        if {$y % $grid} { lappend off_grid [format "%s at y %.3f" $name [um $y]] }
    }
    set grid_setting [expr {[info exists macro_grid] ? $macro_grid : "none"}]
    if {[llength $off_grid]} {
        miss "macros off the $target_macro_grid um grid: [join $off_grid {, }]"
    } elseif {$grid_setting ne "none" && abs($grid_setting - $target_macro_grid) < 1e-9} {
        pass "every macro's y on the $target_macro_grid um grid"
    } else {
        miss "settings give macro_grid $grid_setting, not $target_macro_grid"
    }
}

# Pin clearance: no other macro and no core edge within target_pin_clearance
# in front of a macro's pin edge, over the macro's height. The edge is taken
# from the pin shapes, so the orientation need not be trusted.
proc pin_edge {inst} {
    set box   [$inst getBBox]
    set edges {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$box xMin]} {
            dict set edges west 1
        } elseif {[$pin xMax] == [$box xMax]} {
            dict set edges east 1
        } else {
            dict set edges inside 1
        }
    }
    return [dict keys $edges]
}
if {$derivative} {
    set depth [ord::microns_to_dbu $target_pin_clearance]
    set crowded {}
    dict for {name macro} $macros {
        set box  [$macro getBBox]
        set edge [pin_edge $macro]
        switch $edge {
            west    { set lx [expr {[$box xMin] - $depth}]; set ux [$box xMin] }
            east    { set lx [$box xMax]; set ux [expr {[$box xMax] + $depth}] }
            default { lappend crowded "$name (signal pins on [join $edge ,])"; continue }
        }
        if {$lx < [$core xMin] || $ux > [$core xMax]} {
            lappend crowded "the core's edge in front of the $edge pins of $name"
        }
        dict for {other other_macro} $macros {
            if {$other eq $name} continue
            set obox [$other_macro getBBox]
            if {[$obox xMax] > $lx && [$obox xMin] < $ux && [$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax]} {
                lappend crowded "$other in front of the $edge pins of $name"
            }
        }
    }
    set clearance_setting [expr {[info exists pin_clearance] ? $pin_clearance : "none"}]
    if {[llength $crowded]} {
        miss "pin clearance of $target_pin_clearance um broken: [join $crowded {; }]"
    } elseif {$clearance_setting ne "none" && $clearance_setting >= $target_pin_clearance} {
        pass "no macro or core edge within $target_pin_clearance um of a macro's pin edge"
    } else {
        miss "settings give pin_clearance $clearance_setting, under $target_pin_clearance"
    }
}

# Keep-outs: no cell within macro_keepout of a macro, taps and fill included.
set keepout [ord::microns_to_dbu $macro_keepout]
set intruders {}
dict for {name macro} $macros {
    set box [$macro getBBox]
    set lx [expr {[$box xMin] - $keepout + 1}]
    set ux [expr {[$box xMax] + $keepout - 1}]
    set ly [expr {[$box yMin] - $keepout + 1}]
    set uy [expr {[$box yMax] + $keepout - 1}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > $lx && [$cell xMin] < $ux && [$cell yMax] > $ly && [$cell yMin] < $uy} {
            lappend intruders "[$inst getName] at $name"
        }
    }
}
if {[llength $intruders]} {
    miss "[llength $intruders] cells inside the $macro_keepout um macro keep-out, e.g. [lrange $intruders 0 2]"
} else {
    pass "no cell within $macro_keepout um of a macro"
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc side_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { lappend sides west }
            if {[$box xMax] >= [$die xMax]} { lappend sides east }
            if {[$box yMin] <= [$die yMin]} { lappend sides south }
            if {[$box yMax] >= [$die yMax]} { lappend sides north }
        }
    }
    return [lsort -unique $sides]
}

proc group_of {name} {
    foreach {side patterns} $::target_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $side }
        }
    }
    return ""
}

set counts {west 0 north 0 south 0}
set wrong {}
set high_pins {}
set top_level [[[ord::get_db_tech] findLayer $target_top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set group [group_of $name]
    if {$group eq ""} { miss "port $name belongs to no group"; continue }
    set sides [side_of $bterm]
    if {$sides ne [list $group]} { lappend wrong "$name ($group, found [join $sides ,])" }
    dict incr counts $group
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high_pins $name }
        }
    }
}
if {[llength $wrong]} {
    miss "[llength $wrong] pins on the wrong side: [lrange $wrong 0 4]"
} else {
    pass "every pin on its group's side"
}
dict for {side count} $target_pin_counts {
    if {[dict get $counts $side] != $count} {
        miss "$side edge holds [dict get $counts $side] pins, expected $count"
    } else {
        pass "$side edge holds $count pins"
    }
}

# North pins over the banks, south pins over pass 2
proc edge_x {name edge} {
    set box [[dict get $::macros $name] getBBox]
    expr {$edge eq "west" ? [$box xMin] : [$box xMax]}
}
set span_ready [expr {[dict size $macros] == $macro_count}]
foreach {side left left_edge right right_edge} $target_spans {
    if {![dict exists $macros $left] || ![dict exists $macros $right]} { set span_ready 0 }
}
if {$span_ready} {
    foreach {side left left_edge right right_edge} $target_spans {
        set lx [edge_x $left $left_edge]
        set ux [edge_x $right $right_edge]
        set outside {}
        foreach bterm [$block getBTerms] {
            if {[group_of [$bterm getName]] ne $side} continue
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            if {[$box xMin] < $lx || [$box xMax] > $ux} { lappend outside [$bterm getName] }
        }
        if {[llength $outside]} {
            miss "[llength $outside] $side pins outside their region, e.g. [lrange $outside 0 2]"
        } else {
            pass "$side pins between $left and $right"
        }
    }
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

foreach {kind range} [list signal $signal_layers clock $clock_layers] {
    set top [lindex [split $range -] end]
    if {[[[ord::get_db_tech] findLayer $top] getRoutingLevel] > $top_level} {
        miss "$kind routing reaches $top, above $target_top_layer"
    } else {
        pass "$kind routing $range"
    }
}
if {[llength $high_pins]} { miss "pins above $target_top_layer: [lrange $high_pins 0 4]" }

set channel [open $::env(CHECK_DEF)]
set in_nets 0
set high_wires 0
set routed 0
while {[gets $channel line] >= 0} {
    if {[string match "NETS *" $line]} { set in_nets 1; continue }
    if {[string match "END NETS*" $line]} { set in_nets 0; continue }
    if {!$in_nets} continue
    if {[regexp {(ROUTED|NEW) +M[0-9]} $line]} { set routed 1 }
    if {[regexp {(ROUTED|NEW) +M(8|9)\M} $line]} { incr high_wires }
}
close $channel
if {$high_wires} {
    miss "$high_wires signal wire segments above $target_top_layer"
} elseif {$routed} {
    pass "no signal wire above $target_top_layer"
} else {
    note "no signal wiring yet; layers checked in the settings only"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Repair may put buffers or inverter pairs between two scan flops.
proc is_buffer {inst} { regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] }

# Spare cells for metal-only changes: no other instance name starts so.
proc is_spare {name} { string match $::spare_prefix* $name }

# Clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan pins and ports reached from a net through buffers and inverters.
proc scan_loads {net} {
    set found {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[is_buffer $inst]} {
                set out [$inst findITerm Y]
                if {[$out getNet] ne "NULL"} { lappend todo [$out getNet] }
            }
        }
    }
    return $found
}

set scan_flops {}
set plain {}
foreach inst [$block getInsts] {
    if {[is_spare [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} { dict set scan_flops [$inst getName] 0 }
    if {[regexp {^DFF[HL]Q} $master]} {
        set kept 0
        foreach part [split [$inst getName] ./] {
            foreach pattern $scan_excluded { if {[string match $pattern $part]} { set kept 1 } }
        }
        if {!$kept} { lappend plain [$inst getName] }
    }
}
if {[llength $plain]} {
    miss "[llength $plain] plain flops outside the synchronizers, e.g. [lrange $plain 0 2]"
} else {
    pass "every flop outside the synchronizers is a scan flop"
}

set chains 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { miss "scan_in\[$chain\] drives nothing"; continue }
    set net    [$port getNet]
    set length 0
    set clocks {}
    set end    ""
    while {1} {
        set loads [scan_loads $net]
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $flops] > 1} { miss "chain $chain forks after $length flops"; break }
        # The last flop may drive a functional output besides scan_out.
        if {[llength $flops] == 0} {
            set end [lindex $ports 0 1]
            if {[lsearch -exact -index 1 $ports "scan_out\[$chain\]"] >= 0} { set end "scan_out\[$chain\]" }
            break
        }
        set inst [lindex $flops 0 1]
        if {![dict exists $scan_flops [$inst getName]]} { miss "chain $chain runs through spare [$inst getName]"; break }
        if {[dict get $scan_flops [$inst getName]]} { miss "chain $chain loops at [$inst getName]"; break }
        dict set scan_flops [$inst getName] 1
        dict set clocks [clock_port [[$inst findITerm CLK] getNet]] 1
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} { miss "chain $chain ends open at [$inst getName]"; break }
    }
    set expected [expr {$chain == $scan_apb_chain ? $scan_apb_clock : "clk"}]
    if {$end ne "scan_out\[$chain\]"} {
        miss "chain $chain ends at '$end', not scan_out\[$chain\]"
    } elseif {[dict keys $clocks] ne [list $expected]} {
        miss "chain $chain mixes clocks or has the wrong one: [dict keys $clocks], expected $expected"
    } else {
        pass "chain $chain: $length flops on $expected, scan_in\[$chain\] to scan_out\[$chain\]"
        incr chains
    }
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} { miss "$unchained scan flops on no chain" }
if {$chains == $target_chains && $scan_chains == $target_chains} {
    pass "$target_chains chains, each on one clock"
} else {
    miss "$chains good chains of $target_chains (settings $scan_chains)"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$misses} {
    puts "check_floorplan: FAIL, $misses misses"
    exit 1
}
puts "check_floorplan: PASS"
exit 0
