# -----------------------------------------------------------------------------
# damage_layout.tcl    layout copies that the layout checks must fail
# -----------------------------------------------------------------------------

source scripts/check_design.tcl

set mode   $::env(CHECK_DAMAGE)
set output $::env(CHECK_DAMAGED_DEF)
set block  [open_checked_netlist]
set db     [ord::get_db]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { check_fail "damage_layout: no instance $name" }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

switch $mode {
    stages {
        # Bank A goes to the east end of the die, far from the pass-1 lanes,
        # its macros side by side.
        set die [$block getDieArea]
        set x   [$die xMax]
        foreach name $bank_a_macros {
            set macro [find_inst $name]
            set box   [$macro getBBox]
            set x     [expr {$x - [$box getDX]}]
            $macro setPlacementStatus PLACED
            $macro setLocation $x [$box yMin]
        }
        puts "damage: [join $bank_a_macros {, }] moved to the east edge"
    }
    fanout {
        # A hundred and fifty more data pins hang on one advance-tree flop, so it
        # heads the list.
        set flop  [find_inst {u_advance.leaf_q\[0\]$_DFF_P_}]
        set net   [[$flop findITerm QN] getNet]
        set moved 0
        foreach inst [$block getInsts] {
            if {$moved == 150} break
            if {![string match u_window.g_slot* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
            set pin [$inst findITerm D]
            if {[$pin getNet] eq "NULL"} continue
            $pin disconnect
            $pin connect $net
            incr moved
        }
        puts "damage: $moved flop inputs moved onto the output of [$flop getName]"
    }
    slvt {
        # Logic cells swap to their SLVT twins until two in five are SLVT.
        # Taps, fillers and decaps are passed over, as the check passes them
        # over: a routed layout holds more of them than logic cells.
        set logic {}
        set slvt  0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
            if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} continue
            lappend logic $inst
            if {$vt eq "SL"} { incr slvt }
        }
        foreach inst $logic {
            if {$slvt >= 0.4 * [llength $logic]} break
            if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem vt]} continue
            set twin [$db findMaster ${stem}SL]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            incr slvt
        }
        puts "damage: SLVT raised to $slvt of [llength $logic] logic cells"
    }
    rvt {
        # Every logic cell drops to its RVT twin. Footprints and pins stay, so
        # the extracted parasitics still fit the layout.
        set swapped 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $name -> stem vt] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
            set twin [$db findMaster ${stem}R]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            incr swapped
        }
        puts "damage: $swapped cells swapped to RVT"
    }
    clock_slew {
        # The clk buffer with the most loads becomes the smallest RVT buffer.
        set pending [list [[$block findBTerm clk] getNet]]
        set seen    [dict create]
        set widest  ""
        set widest_loads 0
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {[dict exists $seen [$net getId]]} continue
            dict set seen [$net getId] 1
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set through [regexp {^(BUF|INV)} $master]
                if {!$through && !([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} continue
                foreach out [$inst getITerms] {
                    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                    lappend pending [$out getNet]
                    set loads [llength [[$out getNet] getITerms]]
                    if {$through && [string match BUF* $master] && $loads > $widest_loads} {
                        set widest $inst
                        set widest_loads $loads
                    }
                }
            }
        }
        if {$widest eq ""} { check_fail "damage_layout: no buffer on the clk tree" }
        set old [[$widest getMaster] getName]
        set net [[$widest findITerm Y] getNet]
        $widest swapMaster [$db findMaster BUFx2_ASAP7_75t_R]
        puts "damage: [$widest getName] on net [$net getName] ($widest_loads pins) downsized from $old to BUFx2_ASAP7_75t_R"
    }
    clock_bare {
        # One register's clock pin moves from its leaf net onto the clk port's
        # own net, ahead of every tree buffer.
        set root [[$block findBTerm clk] getNet]
        set moved ""
        foreach inst [$block getInsts] {
            if {[is_spare [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
            set pin [$inst findITerm CLK]
            if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [$pin getNet] eq $root} continue
            $pin disconnect
            $pin connect $root
            set moved [$inst getName]
            break
        }
        if {$moved eq ""} { check_fail "damage_layout: no scan flop to move" }
        puts "damage: $moved/CLK moved onto net [$root getName]"
    }
    placed {
        # Bank A leaves the core, line 0 turns, line 1 lands on line 0 unfixed,
        # line 2 and one standard cell lose a supply pin.
        set die   [$block getDieArea]
        set bank  [find_inst [lindex $bank_a_macros 0]]
        $bank setPlacementStatus PLACED
        $bank setLocation [$die xMin] [[$bank getBBox] yMin]
        $bank setPlacementStatus FIRM
        set line0 [find_inst u_line0.u_macro]
        $line0 setPlacementStatus PLACED
        $line0 setOrient R0
        $line0 setPlacementStatus FIRM
        set line1 [find_inst u_line1.u_macro]
        $line1 setPlacementStatus PLACED
        $line1 setLocation [[$line0 getBBox] xMin] [expr {[[$line0 getBBox] yMin] - 1000}]
        [[find_inst u_line2.u_macro] findITerm VSS] disconnect
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set pin [$inst findITerm VDD]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                $pin disconnect
                puts "damage: [$inst getName]/VDD disconnected"
                break
            }
        }
        puts "damage: [$bank getName] outside the core, u_line0.u_macro in R0, u_line1.u_macro on it, u_line2.u_macro/VSS open"
    }
    spare_output {
        # The buffer of the first logic group drives the data net of the
        # register nearest to it, beside that net's own driver.
        set spare [find_inst spare_g00_buf0]
        set nearest ""
        foreach inst [$block getInsts] {
            if {[is_spare [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
            if {[[$inst findITerm D] getNet] eq "NULL"} continue
            set gap [distance $spare $inst]
            if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap $inst] }
        }
        if {$nearest eq ""} { check_fail "damage_layout: no register with a data net" }
        set net [[[lindex $nearest 1] findITerm D] getNet]
        [$spare findITerm Y] connect $net
        puts "damage: [$spare getName]/Y connected to net [$net getName]"
    }
    spare_group {
        # The logic group nearest the die's centre goes, its tie net with it.
        set die [$block getDieArea]
        set cx  [expr {([$die xMin] + [$die xMax]) / 2}]
        set cy  [expr {([$die yMin] + [$die yMax]) / 2}]
        set members [dict create]
        foreach inst [$block getInsts] {
            if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} { dict lappend members $group $inst }
        }
        if {![dict size $members]} { check_fail "damage_layout: no logic spare group" }
        set nearest ""
        dict for {group insts} $members {
            lassign [centre [lindex $insts 0]] x y
            set gap [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap $group] }
        }
        set group [lindex $nearest 1]
        foreach inst [dict get $members $group] { odb::dbInst_destroy $inst }
        set tie [$block findNet ${group}_lo]
        if {$tie ne "NULL"} { odb::dbNet_destroy $tie }
        puts "damage: group $group removed, [llength [dict get $members $group]] cells"
    }
    spare_scan {
        # The first flop of the first logic group joins the chain between the
        # two directly linked scan flops nearest it: SI from the first one's
        # QN, its own QN to the second one's SI.
        set spare [find_inst spare_g00_sdf0]
        set nearest ""
        foreach inst [$block getInsts] {
            if {[is_spare [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm SI] getNet]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set from [$iterm getInst]
                if {[is_spare [$from getName]] || ![string match SDF* [[$from getMaster] getName]]} continue
                set gap [distance $spare $inst]
                if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap $from $inst $net] }
            }
        }
        if {$nearest eq ""} { check_fail "damage_layout: no two scan flops linked directly" }
        lassign $nearest gap from to link
        set si [$spare findITerm SI]
        $si disconnect
        $si connect $link
        set next [odb::dbNet_create $block damage_scan_link]
        [$to findITerm SI] disconnect
        [$to findITerm SI] connect $next
        [$spare findITerm QN] connect $next
        puts "damage: [$spare getName] stitched between [$from getName] and [$to getName]"
    }
    default {
        check_fail "damage_layout: unknown damage $mode"
    }
}

write_def $output
