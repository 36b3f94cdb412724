# -----------------------------------------------------------------------------
# metal_eco.tcl    metal-only change by rewiring spare cells
# -----------------------------------------------------------------------------

# The change is read from the file named in CVF_CHANGE, one command a line.
# Words are separated by blanks, and a # starts a comment to the end of the
# line. Cells, pins and nets are named as in the database with plain
# brackets (u_loader.beat_q[3]), pins as CELL/PIN. A register may be named
# without the suffix from the $ on that synthesis gives its instance. A net
# may also be named by a pin on it, as CELL/PIN, since most nets of the
# netlist bear numbers only.
#
#   level      LEVEL               the level the change is written for
#   net        NET                 a new signal net
#   connect    CELL/PIN NET        an open pin, or a spare input on its tie net
#   disconnect CELL/PIN            a pin of a signal net, left open
#   clock      FLOP NET REGISTER   a spare flop's CLK from its tie net onto NET,
#                                  a leaf of REGISTER's gated branch
#
# The level line comes first and must name CVF_LEVEL. A spare input leaves
# its tie net only by connect, and clock pins move only by clock. The leaf
# must drive register clock pins alone, and its nearest clock gate through
# buffers and inverters, or the clk port where it has none, must be that of
# REGISTER's clock net.
#
# The routed start is read from start/eco.odb of the build folder, and the
# result is saved as its eco.odb, which final.tcl and the stream read.
# Nothing is placed, moved, resized or removed, fill included, and no diode
# is added: the stage compares every instance with the start before saving.

source flow/settings.tcl
source flow/load.tcl

if {![info exists ::env(CVF_CHANGE)] || ![file exists $::env(CVF_CHANGE)]} {
    error "metal eco: no change description in CVF_CHANGE"
}
set change_path $::env(CVF_CHANGE)

set ::clock_tree_built 1
open_stage start/eco $corners
set_clock_wires

set block [ord::get_db_block]
file mkdir $build_dir/reports

# -----------------------------------------------------------------------------
# Instances of the start
# -----------------------------------------------------------------------------

proc instance_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $states
}

set start_states [instance_states]
puts "metal eco: [dict size $start_states] instances in the start"

# -----------------------------------------------------------------------------
# Names
# -----------------------------------------------------------------------------

proc fail {line text} {
    error "metal eco: line $line: $text"
}

proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc plain {object} {
    string map {\\ {}} [$object getName]
}

proc find_inst {line name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [db_name $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    set matches {}
    foreach inst [$block getInsts] {
        if {[string first "[db_name $name]\$" [$inst getName]] == 0 && [is_register $inst]} { lappend matches $inst }
    }
    if {[llength $matches] != 1} { fail $line "no single cell or register $name ([llength $matches] found)" }
    return [lindex $matches 0]
}

proc find_net {line name} {
    set block [ord::get_db_block]
    if {[string first / $name] > 0} {
        set net [[find_pin $line $name] getNet]
        if {$net eq "NULL"} { fail $line "$name is on no net" }
        return $net
    }
    foreach candidate [list $name [db_name $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} { return $net }
    }
    fail $line "no net $name"
}

proc find_pin {line name} {
    set slash [string last / $name]
    if {$slash < 1} { fail $line "$name is not CELL/PIN" }
    set inst [find_inst $line [string range $name 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { fail $line "no pin $name" }
    return $iterm
}

proc pin_name {iterm} {
    return "[plain [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc is_spare {inst} {
    string match $::spare_prefix* [$inst getName]
}

proc tie_net_name {inst} {
    if {![regexp "^($::spare_prefix\[^_\]+)_" [$inst getName]  -> group]} { return "" }
    return ${group}_lo
}

proc on_tie {iterm} {
    set net [$iterm getNet]
    expr {$net ne "NULL" && [is_spare [$iterm getInst]] && [$net getName] eq [tie_net_name [$iterm getInst]]}
}

proc is_tie_net {net} {
    regexp "^$::spare_prefix\[^_\]+_lo\$" [$net getName]
}

proc is_register {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc clock_pin {iterm} {
    set inst [$iterm getInst]
    expr {[[$iterm getMTerm] getName] eq "CLK" && [is_register $inst]}
}

# -----------------------------------------------------------------------------
# Clock branches
# -----------------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The clock gate or port that heads a clock net, through buffers and inverters
proc branch_head {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return "port [$bterm getName]" }
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return "gate [plain $inst]" }
        if {![regexp {^(BUF|INV|CKINV|CKBUF|HB[0-9])} $master]} { return "" }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# A leaf drives register clock pins and nothing else.
proc is_leaf {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![clock_pin $iterm]} { return 0 }
        incr sinks
    }
    expr {$sinks > 0}
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

# Nets whose pins change, and the cells and nets whose do-not-touch flag is
# lifted for the edit and set again after it. The database refuses to rewire
# a do-not-touch cell or net, and the spare gates and tie nets are such.
set touched_nets [dict create]
set touched_insts [dict create]
set lifted {}

proc touch {iterm} {
    set inst [$iterm getInst]
    dict set ::touched_insts [$inst getName] $inst
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend ::lifted $inst
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} { touch_net $net }
}

proc touch_net {net} {
    dict set ::touched_nets [$net getName] $net
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend ::lifted $net
    }
}

proc check_target {line net} {
    if {[$net isSpecial]} { fail $line "[plain $net] is a supply net" }
    if {[is_tie_net $net]} { fail $line "[plain $net] is a spare tie net" }
}

proc do_connect {line pin_text net_text} {
    set iterm [find_pin $line $pin_text]
    set net   [find_net $line $net_text]
    check_target $line $net
    if {[clock_pin $iterm] || [$net getSigType] eq "CLOCK"} { fail $line "clock pins and nets change only by clock" }
    if {[$iterm getNet] ne "NULL" && ![on_tie $iterm]} {
        fail $line "$pin_text is on [plain [$iterm getNet]]: disconnect it first"
    }
    if {[$iterm isOutputSignal] && ([net_driver $net] ne "" || [llength [$net getBTerms]])} {
        fail $line "[plain $net] has a driver already"
    }
    touch $iterm
    touch_net $net
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    puts "metal eco: $pin_text onto [plain $net]"
}

proc do_disconnect {line pin_text} {
    set iterm [find_pin $line $pin_text]
    set net [$iterm getNet]
    if {$net eq "NULL"} { fail $line "$pin_text is open" }
    check_target $line $net
    if {[clock_pin $iterm] || [$net getSigType] eq "CLOCK"} { fail $line "clock pins and nets change only by clock" }
    touch $iterm
    $iterm disconnect
    puts "metal eco: $pin_text off [plain $net]"
}

proc do_clock {line flop_text net_text register_text} {
    set flop     [find_inst $line $flop_text]
    set net      [find_net $line $net_text]
    set register [find_inst $line $register_text]
    if {![is_spare $flop] || ![is_register $flop]} { fail $line "$flop_text is no spare flop" }
    if {![is_register $register]} { fail $line "$register_text is no register" }
    set iterm [$flop findITerm CLK]
    if {![on_tie $iterm]} { fail $line "$flop_text/CLK is not on its tie net" }
    set reference [[$register findITerm CLK] getNet]
    if {$reference eq "NULL"} { fail $line "$register_text has no clock net" }
    if {![is_leaf $net]} { fail $line "$net_text is no leaf: it drives more than register clock pins" }
    set head [branch_head $net]
    set reference_head [branch_head $reference]
    if {$head eq "" || $head ne $reference_head} {
        fail $line "$net_text is headed by '$head', $register_text's clock [plain $reference] by '$reference_head'"
    }
    touch $iterm
    touch_net $net
    $iterm disconnect
    $iterm connect $net
    puts "metal eco: $flop_text/CLK onto [plain $net] under $head, beside $register_text"
}

# -----------------------------------------------------------------------------
# Change
# -----------------------------------------------------------------------------

global_route -start_incremental

set channel [open $change_path]
set text [read $channel]
close $channel

set level_seen 0
set number 0
set commands 0
foreach line [split $text "\n"] {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
    if {![llength $words]} continue
    set arguments [lrange $words 1 end]
    set command   [lindex $words 0]
    if {!$level_seen && $command ne "level"} { fail $number "the level line must come first" }
    switch -- $command {
        level {
            if {$level_seen || [llength $arguments] != 1} { fail $number "one level line, with one name" }
            if {[lindex $arguments 0] ne $level} { fail $number "written for [lindex $arguments 0], run for $level" }
            set level_seen 1
        }
        net {
            if {[llength $arguments] != 1} { fail $number "net NET" }
            set name [lindex $arguments 0]
            if {[string first / $name] >= 0} { fail $number "net names hold no slash" }
            if {[$block findNet $name] ne "NULL" || [$block findNet [db_name $name]] ne "NULL"} {
                fail $number "net $name exists already"
            }
            touch_net [odb::dbNet_create $block [db_name $name]]
            puts "metal eco: net $name created"
        }
        connect {
            if {[llength $arguments] != 2} { fail $number "connect CELL/PIN NET" }
            do_connect $number {*}$arguments
        }
        disconnect {
            if {[llength $arguments] != 1} { fail $number "disconnect CELL/PIN" }
            do_disconnect $number {*}$arguments
        }
        clock {
            if {[llength $arguments] != 3} { fail $number "clock FLOP NET REGISTER" }
            do_clock $number {*}$arguments
        }
        default { fail $number "unknown command $command" }
    }
    incr commands
}
if {!$level_seen} { error "metal eco: $change_path holds no level line" }
puts "metal eco: $commands commands from $change_path"

foreach object $lifted { $object setDoNotTouch 1 }

# -----------------------------------------------------------------------------
# Connectivity of the change
# -----------------------------------------------------------------------------

# Every touched net has one driver and at least one load, tie nets aside,
# and every input of a touched cell is on a net.
set problems {}
dict for {name net} $touched_nets {
    set drivers [llength [$net getBTerms]]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
    }
    if {$drivers != 1} { lappend problems "net [plain $net] has $drivers drivers" }
    if {!$loads && ![is_tie_net $net]} { lappend problems "net [plain $net] has no load" }
}
dict for {name inst} $touched_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { lappend problems "input [pin_name $iterm] is open" }
    }
}
if {[llength $problems]} {
    error "metal eco: [join $problems {; }]"
}

# -----------------------------------------------------------------------------
# Routes of the touched nets
# -----------------------------------------------------------------------------

puts "metal eco: [dict size $touched_nets] nets touched: [lsort [lmap net [dict values $touched_nets] { plain $net }]]"
dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# The router takes no more threads than the run was given.
set_thread_count [expr {min($route_threads, $thread_count)}]
detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
    -output_drc $build_dir/reports/metal_eco.drc.rpt -verbose 1
set_thread_count $thread_count

set channel [open $build_dir/reports/metal_eco.drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
if {$violations} {
    error "metal eco: $violations router violations left, see $build_dir/reports/metal_eco.drc.rpt"
}

# -----------------------------------------------------------------------------
# Cells unchanged
# -----------------------------------------------------------------------------

set end_states [instance_states]
set differences {}
dict for {name state} $start_states {
    if {![dict exists $end_states $name]} {
        lappend differences "$name removed"
    } elseif {[dict get $end_states $name] ne $state} {
        lappend differences "$name from {$state} to {[dict get $end_states $name]}"
    }
}
dict for {name state} $end_states {
    if {![dict exists $start_states $name]} { lappend differences "$name added ([lindex $state 0])" }
}
if {[llength $differences]} {
    error "metal eco: [llength $differences] cells differ from the start: [join [lrange $differences 0 9] {; }]"
}
puts "metal eco: all [dict size $end_states] cells as in the start, with masters, places and orientations"

save_stage eco

# -----------------------------------------------------------------------------
# Timing of the touched nets
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules -for_timing
report_corners $corners

set channel [open $build_dir/reports/metal_eco.timing.txt w]
foreach name [lsort [dict keys $touched_nets]] {
    set net [dict get $touched_nets $name]
    if {[is_tie_net $net] || [$net getSigType] eq "CLOCK"} continue
    set slacks {}
    foreach corner $corners {
        foreach delay {max min} {
            set paths [find_timing_paths -through [sta::db_to_sta_net $net] -path_delay $delay -corner $corner -sort_by_slack]
            lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
        }
    }
    set row [format "%-32s %s setup %7s hold %7s   %s setup %7s hold %7s" [plain $net] \
        [lindex $corners 0] {*}[lrange $slacks 0 1] [lindex $corners 1] {*}[lrange $slacks 2 3]]
    puts "metal eco: $row"
    puts $channel $row
}
close $channel
