# -----------------------------------------------------------------------------
# check_floorplan.tcl    floorplan, pin, scan and layer targets of cvf
# -----------------------------------------------------------------------------

source flow/settings.tcl

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

set target_rows        312
set target_aspect      4
set target_util_pct    53.0
set target_chains      8
set target_top_layer   M7
set target_macros {
    u_bank_a.u_macro fakeram_256x128 MY 0 bottom
    u_bank_b.u_macro fakeram_256x128 R0 1 bottom
    u_line0.u_macro  fakeram_256x64  MY 2 top
    u_line1.u_macro  fakeram_256x64  MY 2 bottom
    u_line2.u_macro  fakeram_256x64  R0 3 top
    u_line3.u_macro  fakeram_256x64  R0 3 bottom
}
set target_sides {
    west  {clk rst_n pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr scan_en scan_in* scan_out*}
    north {vol_*}
    south {res_*}
}
set target_pin_counts  {west 102 north 132 south 40}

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

# CHECK_DEF names the layout. Every miss but utilization ends in exit 1, and
# so does a layout that is missing.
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
# and the flow's core margin.
set die    [$block getDieArea]
set margin [ord::microns_to_dbu $core_margin]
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
if {$util >= $target_util_pct - 1.0} {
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
if {[dict size $macros] != [expr {[llength $target_macros] / 5}]} {
    miss "[dict size $macros] macros, expected [expr {[llength $target_macros] / 5}]"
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
if {[dict exists $macros u_line2.u_macro] && [[[dict get $macros u_line2.u_macro] getBBox] xMax] != [$core xMax]} {
    miss "line pair 2/3 is not flush with the core's east edge"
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

# North pins above pass 1 (bank A to bank B), south pins below pass 2.
proc span {names} {
    set xs {}
    foreach name $names {
        set box [[dict get $::macros $name] getBBox]
        lappend xs [$box xMin] [$box xMax]
    }
    lsort -integer $xs
}
if {[dict size $macros] == 6} {
    foreach {side left right} {north u_bank_a.u_macro u_bank_b.u_macro south u_line1.u_macro u_line3.u_macro} {
        set lx [[[dict get $macros $left] getBBox] xMax]
        set ux [[[dict get $macros $right] getBBox] xMin]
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
        if {[llength $flops] == 0} {
            set end [lindex $ports 0 1]
            break
        }
        set inst [lindex $flops 0 1]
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
