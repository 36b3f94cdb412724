# -----------------------------------------------------------------------------
# check_placed.tcl    macros, supplies and constraints of a placed layout
# -----------------------------------------------------------------------------

source scripts/check_design.tcl

set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "FAIL   $text"
}
proc pass {text} { puts "ok     $text" }

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# CHECK_SDC_DIR replaces constraints/ with a copy, such as a damaged one.
set sdc_dir constraints
if {[info exists ::env(CHECK_SDC_DIR)] && $::env(CHECK_SDC_DIR) ne ""} { set sdc_dir $::env(CHECK_SDC_DIR) }
set sdc_modes [list func $sdc_dir/cvf_func.sdc shift $sdc_dir/cvf_shift.sdc]
foreach {mode file} $sdc_modes {
    if {![file exists $file]} { check_fail "check_placed: missing constraints $file" }
}

# The timer only warns of a pattern that matches nothing, so its warnings are
# caught on their way out and counted.
set unmatched {}
rename ::sta::sta_warn ::sta::check_placed_warn
proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} { lappend ::unmatched "STA-$id $message" }
    ::sta::check_placed_warn $id $message
}

set sdc_func [dict get $sdc_modes func]
open_checked_layout
set block [ord::get_db_block]

# The resets have no input delay on purpose (set_max_delay from the ports), so
# inputs without one are left to the sign-off's own check. The spare flops'
# clock pins are tied low, so their pins are taken out of each warning, and a
# warning of spares alone goes.
proc setup_problems {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
        -generated_clocks -no_output_delay
    set report [string trim [sta::redirect_string_end]]
    set warnings {}
    foreach line [split $report "\n"] {
        if {[string match {  *} $line] && [llength $warnings]} {
            lset warnings end end+1 $line
        } else {
            lappend warnings [list $line]
        }
    }
    set kept {}
    foreach warning $warnings {
        set pins [lrange $warning 1 end]
        set others [lmap pin $pins {expr {[is_spare [string trim $pin]] ? [continue] : $pin}}]
        if {[llength $pins] && ![llength $others]} continue
        set title [lindex $warning 0]
        if {[llength $others] < [llength $pins]} { regsub {[0-9]+} $title [llength $others] title }
        lappend kept $title {*}$others
    }
    return [join $kept "\n"]
}

set problems [setup_problems]
if {$problems ne ""} {
    set lines [split $problems "\n"]
    fail "check_setup in func mode: [join [lsearch -all -inline -not $lines {  *}] {; }]"
    foreach line [lrange [lsearch -all -inline $lines {  *}] 0 9] { puts "         [string trim $line]" }
} else {
    pass "check_setup in func mode: every endpoint constrained, every register clocked, no loop"
}

# Shift mode is read over the func mode only to match its names; the modes
# share cvf_common.sdc.
read_sdc [dict get $sdc_modes shift]
set unmatched [lsort -unique $unmatched]
if {[llength $unmatched]} {
    fail "[llength $unmatched] constraint patterns match nothing in $sdc_dir: [lrange $unmatched 0 4]"
} else {
    pass "every pattern of the func and shift constraints matches"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The core is taken from the die and the flow's margin, because the rows are
# cut at the macros.
set die    [$block getDieArea]
set margin [ord::microns_to_dbu $core_margin]
set core_lx [expr {[$die xMin] + $margin}]
set core_ly [expr {[$die yMin] + $margin}]
set core_ux [expr {[$die xMax] - $margin}]
set core_uy [expr {[$die yMax] - $margin}]

set tech [ord::get_db_tech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]

# The floorplan's macro table. The derivative's lists regions and macros
# west to east, all of them fakeram_256x64.
set expected {}
if {$check_level eq "cvf_split"} {
    if {![info exists split_columns]} { check_fail "check_placed: the settings of cvf_split give no split_columns" }
    foreach item $split_columns {
        lassign $item kind name orient
        if {$kind eq "macro"} { dict set expected $name [list fakeram_256x64 $orient] }
    }
} else {
    foreach {names master orient} $macro_columns {
        foreach name $names { dict set expected $name [list $master $orient] }
    }
}
if {[dict size $expected] != $level_macro_count} {
    fail "the floorplan's macro table holds [dict size $expected] macros, $check_level has $level_macro_count"
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

set bad_macros 0
foreach inst $macros {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    set before $failures
    if {![dict exists $expected $name]} {
        fail "macro $name ($master) is not in the floorplan's macro table"
    } else {
        lassign [dict get $expected $name] want_master want_orient
        if {$master ne $want_master} { fail "macro $name is a $master, not $want_master" }
        if {[$inst getOrient] ne $want_orient} {
            fail "macro $name stands in [$inst getOrient], the floorplan gives $want_orient"
        }
    }
    if {![$inst isPlaced]} {
        fail "macro $name is not placed ([$inst getPlacementStatus])"
    } elseif {![$inst isFixed]} {
        fail "macro $name is placed but not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < $core_lx || [$box yMin] < $core_ly || [$box xMax] > $core_ux || [$box yMax] > $core_uy} {
        fail [format "macro %s at (%.3f %.3f)-(%.3f %.3f) um reaches outside the core" $name \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name at ($x $y) dbu is off the $grid dbu manufacturing grid"
    }
    if {$failures > $before} { incr bad_macros }
}

foreach name [dict keys $expected] {
    if {[$block findInst $name] eq "NULL"} { fail "macro $name of the floorplan is missing" }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
            incr bad_macros
        }
    }
}
if {!$bad_macros && [llength $macros] == [dict size $expected]} {
    pass "[llength $macros] macros fixed inside the core, on grid, apart, in the floorplan's orientations"
}

# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------

foreach {type net_name} {POWER VDD GROUND VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "no supply net $net_name"
    } elseif {![$net isSpecial] || [$net getSigType] ne $type} {
        fail "net $net_name is not a special $type net ([$net getSigType])"
    }
}

# Supply terminals of each master, looked up once
set supply_terms {}
set open_pins {}
set checked 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $supply_terms $master_name]} {
        set terms {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} { lappend terms $mterm }
        }
        dict set supply_terms $master_name $terms
        if {![llength $terms]} { fail "master $master_name has no supply pins" }
    }
    foreach mterm [dict get $supply_terms $master_name] {
        incr checked
        set want [expr {[$mterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
        set net  [[$inst getITerm $mterm] getNet]
        set have [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
        if {$have eq $want} continue
        set kind [expr {[$master isBlock] ? "macro" : "cell"}]
        dict lappend open_pins $kind "[$inst getName]/[$mterm getName] on $have"
    }
}
if {[dict exists $open_pins macro]} {
    fail "macro supply pins off VDD/VSS: [dict get $open_pins macro]"
}
if {[dict exists $open_pins cell]} {
    set pins [dict get $open_pins cell]
    fail "[llength $pins] standard-cell supply pins off VDD/VSS, e.g. [lrange $pins 0 3]"
}
if {![dict size $open_pins]} {
    pass "$checked supply pins of [llength [$block getInsts]] instances on VDD and VSS"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures} {
    puts "FAIL   check_placed: $failures failures in $::env(CHECK_DEF)"
    exit 1
}
puts "PASS   check_placed: $::env(CHECK_DEF)"
exit 0
