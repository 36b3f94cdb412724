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

switch $mode {
    stages {
        # Bank A goes to the east end of the die, far from the pass-1 lanes.
        set macro [find_inst u_bank_a.u_macro]
        set die   [$block getDieArea]
        set box   [$macro getBBox]
        $macro setPlacementStatus PLACED
        $macro setLocation [expr {[$die xMax] - [$box getDX]}] [$box yMin]
        puts "damage: u_bank_a.u_macro moved to the east edge"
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
        # Cells swap to their SLVT twins until two in five are SLVT.
        set cells 0
        set slvt  0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
                incr cells
                if {$vt eq "SL"} { incr slvt }
            }
        }
        foreach inst [$block getInsts] {
            if {$slvt >= 0.4 * $cells} break
            set name [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem vt] || [string match TAPCELL* $name]} continue
            set twin [$db findMaster ${stem}SL]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            incr slvt
        }
        puts "damage: SLVT raised to $slvt of $cells cells"
    }
    placed {
        # Bank A leaves the core, line 0 turns, line 1 lands on line 0 unfixed,
        # line 2 and one standard cell lose a supply pin.
        set die   [$block getDieArea]
        set bank  [find_inst u_bank_a.u_macro]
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
        puts "damage: u_bank_a.u_macro outside the core, u_line0.u_macro in R0, u_line1.u_macro on it, u_line2.u_macro/VSS open"
    }
    default {
        check_fail "damage_layout: unknown damage $mode"
    }
}

write_def $output
