# -----------------------------------------------------------------------------
# check_clock.tcl    skew and insertion delay of the clk tree at SS
# -----------------------------------------------------------------------------

source scripts/check_design.tcl

set skew_limit      30.0
set insertion_limit 300.0

set ::env(CHECK_TREE) 1
open_checked_layout
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Clock network
# -----------------------------------------------------------------------------

# Walks from the clk port through repeaters and clock gates, counting the
# tree levels passed. A repeater is a tree level when its input net feeds
# another repeater too, so that a lone port buffer or an unbranched chain
# counts for nothing. Every other cell input on the way is a sink, and a sink
# reached with no tree level behind it has no tree.
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { check_fail "no clk port or net" }
set repeater_masters {^(BUF|INV|HB[0-9]|CKINV|CKBUF)}

set pending   [list [list [$port getNet] 0]]
set seen      [dict create]
set repeaters 0
set gates     0
set widest    0
set widest_net ""
set sink_count 0
set bare_sinks 0
set bare_example ""
while {[llength $pending]} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    set loads 0
    set branches 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [regexp $repeater_masters [[[$iterm getInst] getMaster] getName]]} {
            incr branches
        }
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        incr loads
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set through [regexp $repeater_masters $master]
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set through 1
            incr gates
            set below $depth
        } elseif {$through} {
            incr repeaters
            set below [expr {$depth + ($branches > 1)}]
        } else {
            incr sink_count
            if {!$depth} {
                incr bare_sinks
                if {$bare_example eq ""} { set bare_example "[$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
        if {!$through} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [list [$out getNet] $below] }
        }
    }
    if {$loads > $widest} {
        set widest $loads
        set widest_net [$net getName]
    }
}
puts "clock network: $repeaters repeaters, $gates clock gates, $sink_count sinks, widest net $widest_net ($widest loads)"
puts "sinks with no tree level between them and the clk port: $bare_sinks"

if {!$repeaters || $bare_sinks} {
    check_fail "check_clock: clk has no clock tree ($bare_sinks of $sink_count sinks behind no tree level, such as $bare_example; $repeaters repeaters)"
}

# -----------------------------------------------------------------------------
# Latency at the sinks
# -----------------------------------------------------------------------------

# Register clock pins, the fakerams' clk pins among them, at the late corner
# with the late derate.
set sinks [all_registers -clock clk -edge_triggered -clock_pins]
set macros 0
foreach pin $sinks {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} { incr macros }
}
if {[llength $sinks] < 100 || $macros != $level_macro_count} {
    check_fail "check_clock: [llength $sinks] clk sinks with $macros fakeram clock pins, expected all $level_macro_count of $check_level"
}

set earliest ""
set latest   ""
foreach pin $sinks {
    set arrival [check_number [get_property $pin arrival_max_rise] "clock arrival at [get_full_name $pin]"]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival [get_full_name $pin]] }
    if {$latest eq ""   || $arrival > [lindex $latest 0]}   { set latest   [list $arrival [get_full_name $pin]] }
}
set insertion [lindex $latest 0]
set skew      [expr {[lindex $latest 0] - [lindex $earliest 0]}]

puts [format "%-10s %9s  %s" figure ps pin]
puts [format "%-10s %9.1f  %s" earliest  [lindex $earliest 0] [lindex $earliest 1]]
puts [format "%-10s %9.1f  %s" latest    [lindex $latest 0]   [lindex $latest 1]]
puts [format "%-10s %9.1f  (limit %.0f)" skew      $skew      $skew_limit]
puts [format "%-10s %9.1f  (limit %.0f)" insertion $insertion $insertion_limit]
puts "[llength $sinks] sinks, parasitics $check_parasitics"

set misses {}
if {$skew > $skew_limit}           { lappend misses [format "skew %.1f ps over %.0f" $skew $skew_limit] }
if {$insertion > $insertion_limit} { lappend misses [format "insertion %.1f ps over %.0f" $insertion $insertion_limit] }
if {[llength $misses]} {
    puts "FAIL   check_clock: [join $misses {, }]"
    exit 1
}
puts [format "PASS   check_clock: skew %.1f ps, insertion %.1f ps" $skew $insertion]
