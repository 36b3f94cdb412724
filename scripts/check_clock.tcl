# -----------------------------------------------------------------------------
# check_clock.tcl    skew and insertion delay of the clk tree at SS
# -----------------------------------------------------------------------------

source scripts/check_design.tcl

set skew_limit      30.0
set insertion_limit 300.0

# A net of the clock network that drives more loads than this has no tree
# below it. The tree builder's leaf clusters stay well under it, and the
# unbuffered clock of a placed design is far over it.
set leaf_limit      64

set ::env(CHECK_TREE) 1
open_checked_layout
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Clock network
# -----------------------------------------------------------------------------

# Walks from the clk port through repeaters and clock gates. Every other cell
# input on the way is a sink.
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { check_fail "no clk port or net" }

set pending   [list [$port getNet]]
set seen      [dict create]
set repeaters 0
set gates     0
set widest    0
set widest_net ""
set sink_count 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    set loads 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        incr loads
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set through [regexp {^(BUF|INV|HB[0-9]|CKINV|CKBUF)} $master]
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set through 1
            incr gates
        } elseif {$through} {
            incr repeaters
        } else {
            incr sink_count
        }
        if {!$through} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
    }
    if {$loads > $widest} {
        set widest $loads
        set widest_net [$net getName]
    }
}
puts "clock network: $repeaters repeaters, $gates clock gates, $sink_count sinks, widest net $widest_net ($widest loads)"

if {!$repeaters || $widest > $leaf_limit} {
    check_fail "check_clock: clk has no clock tree (widest net $widest loads, $repeaters repeaters)"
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
if {[llength $sinks] < 100 || $macros != 6} {
    check_fail "check_clock: [llength $sinks] clk sinks with $macros fakeram clock pins, expected all six"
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
