# -----------------------------------------------------------------------------
# check_clock_slew.tcl    clock-tree slews against the clock-path limits
# -----------------------------------------------------------------------------

source scripts/check_design.tcl

set shown 5

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------

# One mode at one corner: with two corners in a session the clock latencies
# and slews of both are mixed.
set sdc    [check_input CHECK_SDC]
set mode   [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : ""}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
if {$mode eq ""} { check_fail "check_clock_slew: no mode given in CHECK_MODE" }
if {$corner ni $corners} { check_fail "check_clock_slew: corner '$corner' is none of $corners" }
set session "$mode $corner"

set ::env(CHECK_TREE) 1
open_checked_layout $corner $sdc
puts "session: mode $mode ($sdc), corner $corner, parasitics $::check_parasitics"

if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
    check_fail "check_clock_slew: the session's time unit is not 1 ps"
}

# -----------------------------------------------------------------------------
# Limits as the timer holds them
# -----------------------------------------------------------------------------

# The constraints are written back out of the timer, so that every form of
# set_max_transition in the SDC (all_clocks, lists, later lines that override
# earlier ones) arrives here as one line per clock.
set channel [file tempfile written /tmp/check_clock_slew.sdc]
close $channel
write_sdc -no_timestamp $written
set channel [open $written]
set lines [split [read $channel] "\n"]
close $channel
file delete $written

set limits [dict create]
foreach line $lines {
    if {![string match set_max_transition* $line]} continue
    if {![regexp {^set_max_transition((?:\s+-(?:clock_path|data_path|rise|fall))*)\s+([0-9.eE+-]+)\s+\[(\S+)(.*)\]$} \
              $line -> flags value command objects]} {
        check_fail "check_clock_slew: unparsed limit '$line'"
    }
    if {$command in {current_design get_ports get_cells}} continue
    if {$command ne "get_clocks" || ![regexp {^\s+\{([^{}]+)\}$} $objects -> names]} {
        check_fail "check_clock_slew: unparsed limit '$line'"
    }
    check_number $value "limit in '$line'"
    if {[string first -data_path $flags] >= 0 && [string first -clock_path $flags] < 0} continue
    set edges {}
    if {[string first -rise $flags] >= 0} { lappend edges rise }
    if {[string first -fall $flags] >= 0} { lappend edges fall }
    if {![llength $edges]} { set edges {rise fall} }
    foreach name $names {
        foreach edge $edges {
            if {![dict exists $limits $name $edge] || $value < [dict get $limits $name $edge]} {
                dict set limits $name $edge $value
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# Net of a clock source, a port or a pin
proc source_net {source} {
    if {[$source is_top_level_port]} {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return "" }
        return [get_nets -quiet [[$bterm getNet] getName]]
    }
    return [get_nets -quiet -of_objects $source]
}

# Max slew of both edges; a pin that the timer gives no slew fails the check.
proc pin_slews {object} {
    set slews {}
    foreach edge {rise fall} {
        set slew [get_property $object slew_max_$edge]
        if {![string is double -strict $slew] || $slew <= 0 || $slew > 1e6} {
            check_fail "check_clock_slew: no $edge slew at [get_full_name $object] ('$slew')"
        }
        lappend slews $slew
    }
    return $slews
}

# Output pins that an input pin reaches by a combinational arc: through
# buffers, inverters, muxes and the CLK to GCLK arc of a clock gate. Register
# and macro clock pins have none and end the walk. Returns {outputs is_sink}.
proc pin_fanout {pin} {
    set outputs {}
    set sink 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            switch -- [$edge role] {
                combinational  { lappend outputs [$edge to_pin] }
                "Reg Clk to Q" -
                "Latch En to Q" { set sink 1 }
            }
        }
        $edges finish
    }
    return [list [lsort -unique $outputs] $sink]
}

set rows   {}
set misses {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $limits $name]} {
        lappend misses "$name has no clock-path limit (set_max_transition -clock_path) in $sdc"
    }

    # Walk from the sources, measuring every pin on the clock nets.
    set pending {}
    set measured {}
    foreach source [get_property $clock sources] {
        set net [source_net $source]
        if {$net eq ""} { check_fail "check_clock_slew: no net on source [get_full_name $source] of $name" }
        lappend pending $net
        if {[$source is_top_level_port]} {
            lappend measured [list $source [get_full_name $source] [pin_slews $source] ""]
        }
    }
    if {![llength $pending]} { check_fail "check_clock_slew: clock $name has no source, so no tree" }

    set seen    [dict create]
    set reached [dict create]
    set through 0
    set sinks   0
    set others  0
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set net_name [get_full_name $net]
        if {[dict exists $seen $net_name]} continue
        dict set seen $net_name 1
        foreach pin [get_pins -quiet -of_objects $net] {
            set pin_name [get_full_name $pin]
            if {[dict exists $reached $pin_name]} continue
            dict set reached $pin_name 1
            lappend measured [list $pin $pin_name [pin_slews $pin] $net_name]
            if {[get_property $pin direction] ne "input"} continue
            lassign [pin_fanout $pin] outputs sink
            if {[llength $outputs]} {
                incr through
                foreach output $outputs {
                    set next [get_nets -quiet -of_objects $output]
                    if {$next ne ""} { lappend pending $next }
                }
            } elseif {$sink} {
                incr sinks
            } else {
                incr others
            }
        }
    }

    # Every register and macro clock pin that the timer clocks by this clock
    # must be on the walk.
    set missed {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![dict exists $reached [get_full_name $pin]]} { lappend missed [get_full_name $pin] }
    }
    if {[llength $missed]} {
        lappend misses "[llength $missed] clock pins of $name are off the walk: [lrange $missed 0 4]"
    }
    if {!$through || !$sinks} {
        lappend misses "$name has no clock tree ($through buffer or gate inputs, $sinks clock pins)"
    }

    # Worst pin, and the pins over the limit of their edge
    set worst {0 "" "" ""}
    set over {}
    foreach entry $measured {
        lassign $entry object pin_name slews net_name
        foreach edge {rise fall} slew $slews {
            if {$slew > [lindex $worst 0]} { set worst [list $slew $pin_name $edge $net_name] }
            if {[dict exists $limits $name $edge] && $slew > [dict get $limits $name $edge]} {
                lappend over [list $slew $pin_name $edge $net_name [dict get $limits $name $edge]]
            }
        }
    }
    set limit [expr {[dict exists $limits $name] ? [tcl::mathfunc::min {*}[dict values [dict get $limits $name]]] : ""}]
    lappend rows [list $name $limit [llength $measured] $through $sinks $others $worst [lsort -real -decreasing -index 0 $over]]
}
if {![llength $rows]} { check_fail "check_clock_slew: the constraints in $sdc define no clock" }

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts ""
foreach row $rows {
    lassign $row name limit pins through sinks others worst over
    lassign $worst slew pin edge net
    set shown_limit [expr {$limit eq "" ? "none" : [format "%.1f ps" $limit]}]
    puts [format "clock  %-5s %-6s %-3s limit %8s  worst %6.1f ps (%s) at %s, %d pins" \
        $name $mode $corner $shown_limit $slew $edge $pin $pins]
    puts [format "       %d buffer, gate or mux inputs, %d register or macro clock pins, %d other loads" \
        $through $sinks $others]
}
puts ""
foreach row $rows {
    lassign $row name limit pins through sinks others worst over
    foreach entry [lrange $over 0 [expr {$shown - 1}]] {
        lassign $entry slew pin edge net edge_limit
        puts [format "over   %-5s %6.1f ps (%s) at %s, net %s" $name $slew $edge $pin $net]
    }
    if {[llength $over]} {
        lassign [lindex $over 0] slew pin edge net edge_limit
        lappend misses [format "%s %.1f ps at %s over the %s ps limit (%d pin edges over)" \
            $name $slew $pin [format %g $edge_limit] [llength $over]]
    }
}

if {[llength $misses]} {
    puts "FAIL   check_clock_slew: $session, [join $misses {; }]"
    exit 1
}
set figures [lmap row $rows { format "%s %.1f of %g ps" [lindex $row 0] [lindex $row 6 0] [lindex $row 1] }]
puts "PASS   check_clock_slew: $session, [join $figures {, }]"
