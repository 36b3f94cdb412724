# -----------------------------------------------------------------------------
# spares.tcl    spare cell groups for metal-only changes
# -----------------------------------------------------------------------------

# Sourced by the detailed placement stage after the scan chains stand. The
# groups are created at points computed from the core and the macros, placed
# but not fixed, so that the first legalization takes them with the rest.
# fix_spares then fixes them and writes their places, the reference of the
# spare report.

# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

proc spare_um {value} { ord::microns_to_dbu $value }

# Macro boxes grown by the keep-out, {xl yl xh yh} in DBU
proc spare_obstructions {} {
    set keepout [spare_um $::macro_keepout]
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
                            [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
    }
    return $boxes
}

proc spare_overlaps {box boxes} {
    lassign $box xl yl xh yh
    foreach other $boxes {
        lassign $other ol ob oh ot
        if {$xl < $oh && $xh > $ol && $yl < $ot && $yh > $ob} { return 1 }
    }
    return 0
}

# Logic regions: the x-ranges of the core that no macro column, one macro
# or a stack, closes over the whole core height
proc spare_covered {x boxes cyl cyh} {
    set spans {}
    foreach box $boxes {
        lassign $box xl yl xh yh
        if {$x > $xl && $x < $xh} { lappend spans [list $yl $yh] }
    }
    set y $cyl
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span yl yh
        if {$yl > $y} { return 0 }
        set y [expr {max($y, $yh)}]
    }
    expr {$y >= $cyh}
}

proc spare_regions {core boxes} {
    lassign $core cxl cyl cxh cyh
    set edges [list $cxl $cxh]
    foreach box $boxes {
        lassign $box xl yl xh yh
        foreach x [list $xl $xh] {
            if {$x > $cxl && $x < $cxh} { lappend edges $x }
        }
    }
    set edges [lsort -integer -unique $edges]
    set regions {}
    foreach xl [lrange $edges 0 end-1] xh [lrange $edges 1 end] {
        if {[spare_covered [expr {($xl + $xh) / 2}] $boxes $cyl $cyh]} continue
        if {[llength $regions] && [lindex $regions end 1] == $xl} {
            lset regions end 1 $xh
        } else {
            lappend regions [list $xl $xh]
        }
    }
    return $regions
}

# A group box of w x h centred on (x, y) that falls on a macro or its
# keep-out moves to the nearest free rows above or below, else sideways.
proc spare_free_point {x y w h core boxes} {
    lassign $core cxl cyl cxh cyh
    set hw [expr {$w / 2}]
    set hh [expr {$h / 2}]
    set x [expr {min(max($x, $cxl + $hw), $cxh - $hw)}]
    set y [expr {min(max($y, $cyl + $hh), $cyh - $hh)}]
    if {![spare_overlaps [list [expr {$x - $hw}] [expr {$y - $hh}] [expr {$x + $hw}] [expr {$y + $hh}]] $boxes]} {
        return [list $x $y]
    }
    set best {}
    foreach box $boxes {
        lassign $box xl yl xh yh
        foreach candidate [list [list $x [expr {$yl - $hh - 1}]] [list $x [expr {$yh + $hh + 1}]] \
                                [list [expr {$xl - $hw - 1}] $y] [list [expr {$xh + $hw + 1}] $y]] {
            lassign $candidate px py
            if {$px - $hw < $cxl || $px + $hw > $cxh || $py - $hh < $cyl || $py + $hh > $cyh} continue
            if {[spare_overlaps [list [expr {$px - $hw}] [expr {$py - $hh}] [expr {$px + $hw}] [expr {$py + $hh}]] $boxes]} continue
            set cost [expr {abs($px - $x) + abs($py - $y)}]
            if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $px $py] }
        }
    }
    if {![llength $best]} { error "spares: no free place near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])" }
    return [lrange $best 1 2]
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# Cells of a mix as {kind master} pairs, widest first
proc spare_cells {mix} {
    set db [ord::get_db]
    set cells {}
    foreach {kind cell count} $mix {
        set master [$db findMaster ${cell}_ASAP7_75t_$::spare_vt]
        if {$master eq "NULL"} { error "spares: no cell ${cell}_ASAP7_75t_$::spare_vt" }
        for {set k 0} {$k < $count} {incr k} { lappend cells [list $kind$k $master] }
    }
    lsort -decreasing -command {apply {{a b} {
        expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
    }}} $cells
}

# Rows of a group: the cells dealt to the shortest row, widest first.
# Returns the rows and the group's width and height in DBU.
proc spare_rows {cells rows} {
    set lines  [lrepeat $rows {}]
    set widths [lrepeat $rows 0]
    foreach cell $cells {
        set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
        lset lines $row [concat [lindex $lines $row] [list $cell]]
        lset widths $row [expr {[lindex $widths $row] + [[lindex $cell 1] getWidth]}]
    }
    set height [expr {$rows * [spare_um $::row_height]}]
    list $lines [tcl::mathfunc::max {*}$widths] $height
}

proc spare_row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} { return [$row getOrient] }
    }
    error "spares: no row at y = [ord::dbu_to_microns $y]"
}

# Creates one group centred on (x, y): its tie cell, and every cell with all
# inputs on the tie net and its outputs open.
proc spare_group {name mix rows x y} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set cells [linsert [spare_cells $mix] 0 [list tie [$db findMaster ${::spare_tie}_ASAP7_75t_$::spare_vt]]]
    lassign [spare_rows $cells $rows] lines width height
    set site [spare_um $::site_width]
    set pitch [spare_um $::row_height]
    set x0 [expr {(($x - $width / 2) / $site) * $site}]
    set y0 [expr {(($y - $height / 2) / $pitch) * $pitch}]

    set tie_net [odb::dbNet_create $block ${name}_lo]
    set insts {}
    for {set row 0} {$row < $rows} {incr row} {
        set cx $x0
        set cy [expr {$y0 + $row * $pitch}]
        foreach cell [lindex $lines $row] {
            lassign $cell kind master
            set inst [odb::dbInst_create $block $master ${name}_$kind]
            $inst setLocation $cx $cy
            $inst setOrient [spare_row_orient $cy]
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $tie_net }
            }
            if {$kind eq "tie"} { [$inst findITerm L] connect $tie_net }
            if {![string match SDF* [$master getName]]} { $inst setDoNotTouch 1 }
            lappend insts $inst
            set cx [expr {$cx + [$master getWidth]}]
        }
    }
    $tie_net setDoNotTouch 1
    return $insts
}

# -----------------------------------------------------------------------------
# Reach
# -----------------------------------------------------------------------------

# Registers with their centres. Global placement can leave a register on a
# macro or its keep-out: it is taken to the nearest logic region, or out of
# a macro that does not fill its column, to the nearest free edge, where
# legalization will put it.
proc spare_flops {regions boxes} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $::spare_prefix* [$inst getName]]} continue
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest {}
        foreach region $regions {
            lassign $region xl xh
            set px [expr {min(max($x, $xl), $xh)}]
            if {![llength $nearest] || abs($px - $x) < [lindex $nearest 0]} { set nearest [list [expr {abs($px - $x)}] $px] }
        }
        set x [lindex $nearest 1]
        set exits {}
        foreach other $boxes {
            lassign $other xl yl xh yh
            if {$x <= $xl || $x >= $xh || $y <= $yl || $y >= $yh} continue
            foreach exit [list [list $xl $y] [list $xh $y] [list $x $yl] [list $x $yh]] {
                lassign $exit ex ey
                if {[spare_overlaps [list [expr {$ex - 1}] [expr {$ey - 1}] [expr {$ex + 1}] [expr {$ey + 1}]] $boxes]} continue
                lappend exits [list [expr {abs($ex - $x) + abs($ey - $y)}] $ex $ey]
            }
        }
        if {[llength $exits]} { lassign [lindex [lsort -integer -index 0 $exits] 0] - x y }
        lappend flops [list $inst $x $y]
    }
    return $flops
}

# Largest distance (DBU) from a flop to its nearest point, with the group's
# own reach added, and that flop
proc spare_worst_reach {flops points extent} {
    set worst {0 {}}
    foreach flop $flops {
        lassign $flop inst fx fy
        set nearest ""
        foreach point $points {
            lassign $point px py
            set d [expr {abs($fx - $px) + abs($fy - $py) + $extent}]
            if {$nearest eq "" || $d < $nearest} { set nearest $d }
        }
        if {$nearest > [lindex $worst 0]} { set worst [list $nearest $flop] }
    }
    return $worst
}

# -----------------------------------------------------------------------------
# Insertion
# -----------------------------------------------------------------------------

proc insert_spares {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match $::spare_prefix* [$inst getName]]} { error "spares: [$inst getName] exists already" }
    }
    set area  [$block getCoreArea]
    set core  [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
    set boxes [spare_obstructions]
    lassign $core cxl cyl cxh cyh

    # Logic groups: spare_grid_rows rows over the core height, and in each
    # region as many columns as keep its corners within the reach of a
    # group, the group's own size taken off. Registers are then measured,
    # with a legalization margin.
    lassign [spare_rows [spare_cells $::spare_logic_mix] $::spare_logic_rows] - gw gh
    set extent [expr {($gw + $gh) / 2}]
    set pitch_y [expr {($cyh - $cyl) / double($::spare_grid_rows)}]
    set reach_x [expr {[spare_um $::spare_reach] - $pitch_y / 2 - $extent}]
    set regions [spare_regions $core $boxes]
    set columns {}
    foreach region $regions {
        lassign $region xl xh
        lappend columns [expr {max(1, int(ceil(($xh - $xl) / (2.0 * $reach_x))))}]
    }

    # Points, and a column more where a register would still lie too far
    set flops [spare_flops $regions $boxes]
    for {set round 0} {1} {incr round} {
        set points {}
        foreach region $regions count $columns {
            lassign $region xl xh
            set pitch_x [expr {($xh - $xl) / double($count)}]
            for {set col 0} {$col < $count} {incr col} {
                for {set row 0} {$row < $::spare_grid_rows} {incr row} {
                    set x [expr {int($xl + ($col + 0.5) * $pitch_x)}]
                    set y [expr {int($cyl + ($row + 0.5) * $pitch_y)}]
                    lappend points [spare_free_point $x $y $gw $gh $core $boxes]
                }
            }
        }
        lassign [spare_worst_reach $flops $points $extent] worst flop
        set limit [expr {[spare_um $::spare_reach] - [spare_um $::spare_margin]}]
        if {$worst <= $limit} break
        if {$round >= 4} { error "spares: a register lies [ord::dbu_to_microns $worst] um from the groups after $round more columns" }
        # The region nearest the register, which may still stand in a
        # keep-out before legalization
        set fx [lindex $flop 1]
        set nearest {}
        foreach region $regions index [lsearch -all $regions *] {
            lassign $region xl xh
            set gap [expr {$fx < $xl ? $xl - $fx : ($fx > $xh ? $fx - $xh : 0)}]
            if {![llength $nearest] || $gap < [lindex $nearest 0]} { set nearest [list $gap $index] }
        }
        set index [lindex $nearest 1]
        lset columns $index [expr {[lindex $columns $index] + 1}]
        puts "spares: [[lindex $flop 0] getName] [ord::dbu_to_microns $worst] um from a group, a column more in its region"
    }
    puts "spares: columns by region [join $columns {, }], [llength $points] logic groups, worst register [format %.1f [ord::dbu_to_microns $worst]] um before legalization"

    set created 0
    set index 0
    foreach point [lsort -integer -index 1 [lsort -integer -index 0 $points]] {
        lassign $point x y
        set name [format "%sg%02d" $::spare_prefix $index]
        incr created [llength [spare_group $name $::spare_logic_mix $::spare_logic_rows $x $y]]
        incr index
    }

    # Register groups at the centre of their banks' flops
    foreach {bank patterns} $::spare_register_banks {
        set sx 0
        set sy 0
        set count 0
        foreach flop $flops {
            lassign $flop inst fx fy
            set match 0
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} { set match 1 }
            }
            if {!$match} continue
            incr sx $fx
            incr sy $fy
            incr count
        }
        if {!$count} { error "spares: no register of bank $bank ($patterns)" }
        lassign [spare_rows [spare_cells $::spare_register_mix] $::spare_register_rows] - rw rh
        lassign [spare_free_point [expr {$sx / $count}] [expr {$sy / $count}] $rw $rh $core $boxes] x y
        incr created [llength [spare_group ${::spare_prefix}r$bank $::spare_register_mix $::spare_register_rows $x $y]]
        puts [format "spares: register group %s beside %d flops at (%.2f, %.2f)" $bank $count \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    puts "spares: $created cells created"
}

# Ties and gates stay as they are; the flops are left free, since the tree
# builder stops on a dont_touch flop.
proc fix_spares {path} {
    set block  [ord::get_db_block]
    set record [open $path w]
    puts $record "# Spare cells after the first legalization, written by flow/spares.tcl"
    puts $record "# instance group master x_dbu y_dbu orient"
    set count 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        set name [$inst getName]
        if {![string match $::spare_prefix* $name]} continue
        set master [[$inst getMaster] getName]
        $inst setPlacementStatus FIRM
        if {![string match SDF* $master]} { $inst setDoNotTouch 1 }
        regexp "^($::spare_prefix\[^_\]+)_" $name -> group
        lassign [$inst getLocation] x y
        puts $record "$name $group $master $x $y [$inst getOrient]"
        incr count
    }
    close $record
    puts "spares: $count cells fixed, places in $path"
}
