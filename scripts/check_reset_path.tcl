# -----------------------------------------------------------------------------
# check_reset_path.tcl    delay from each reset pin to the port flops it clears
# -----------------------------------------------------------------------------

# A reset that falls clears the port flops of vol_ready, res_valid and
# pready through the clear arcs of its synchronizer and of the port flop
# (interface specification, sections 6.1 and 6.2). The timer follows a path
# through a clear arc only with sta_preset_clear_arcs_enabled set, which no
# other session sets. Each path of CHECK_RESET_PATHS is given as a triple:
# reset pin, output port, promise in ps. The promise counts from the fall at
# the reset pin to the first edge of the port's clock at which the neighbour
# can no longer take a transfer, so the path is timed as a maximum delay of
# the promise ending at the port, where the port's output budget (the
# neighbour's share) is taken off it: the limit of the path is the promise
# less that budget. The layout is read at SS, the corner of the longest
# delay, with the SS parasitics of CHECK_SPEF and the constraints' derates.

source scripts/check_design.tcl

set corner SS
if {![info exists ::env(CHECK_RESET_PATHS)] || [llength $::env(CHECK_RESET_PATHS)] == 0} {
    check_fail "check_reset_path: no paths given in CHECK_RESET_PATHS"
}
set paths $::env(CHECK_RESET_PATHS)
if {[llength $paths] % 3} { check_fail "check_reset_path: CHECK_RESET_PATHS is not a list of triples: '$paths'" }

set ::env(CHECK_TREE) 1
set sta_preset_clear_arcs_enabled 1
open_checked_layout $corner
puts "session: mode func, corner $corner, parasitics $::check_parasitics, clocks $::check_clocks, clear arcs on"

if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
    check_fail "check_reset_path: the session's time unit is not 1 ps"
}

# Each bound is set before any path is searched, so that every path is timed
# against its own.
set checked {}
foreach {reset port promise} $paths {
    check_number $promise "promise of $reset to $port"
    foreach name [list $reset $port] {
        if {[llength [get_ports -quiet $name]] != 1} { check_fail "check_reset_path: no port $name" }
    }
    if {[get_property [get_ports $reset] direction] ne "input"} { check_fail "check_reset_path: $reset is no input" }
    if {[get_property [get_ports $port] direction] ne "output"} { check_fail "check_reset_path: $port is no output" }
    set_max_delay -ignore_clock_latency -from [get_ports $reset] -to [get_ports $port] $promise
    lappend checked [list $reset $port $promise]
}

set missed 0
foreach entry $checked {
    lassign $entry reset port promise
    set ends [find_timing_paths -from [get_ports $reset] -to [get_ports $port] -path_delay max -group_path_count 1]
    if {![llength $ends]} { check_fail "check_reset_path: no path from $reset to $port" }
    set path [lindex $ends 0]
    if {[$path is_unconstrained]} { check_fail "check_reset_path: the path from $reset to $port is unconstrained" }
    set arrival  [ps [$path data_arrival_time]]
    set required [ps [$path data_required_time]]
    set slack    [ps [$path slack]]
    check_number $arrival "arrival at $port"
    check_number $required "required time at $port"
    set budget [expr {$promise - $required}]

    # The path must run through the clear pin of a register, or the figure
    # is of another path.
    set through {}
    foreach pin [lreverse [[$path path] pins]] {
        if {[$pin is_top_level_port]} continue
        set cell [get_cells -of_objects $pin]
        if {[string match *DFF* [get_property $cell ref_name]]} {
            lappend through "[get_full_name $cell]/[get_property $pin lib_pin_name]"
        }
    }
    if {![llength [lsearch -all -regexp $through {/(RESETN|SETN)$}]]} {
        check_fail "check_reset_path: the path from $reset to $port passes no clear pin of a register ([join $through {, }])"
    }

    puts ""
    report_checks -from [get_ports $reset] -to [get_ports $port] -path_delay max -fields {slew cap fanout input_pins} -digits 1
    set verdict [expr {$slack < 0 ? "over" : "within"}]
    if {$slack < 0} { incr missed }
    puts [format "path   %-7s to %-9s %7.1f ps, limit %7.1f ps (promise %.1f ps less the %.1f ps output budget), %s by %.1f ps, through %s" \
              $reset $port $arrival $required $promise $budget $verdict [expr {abs($slack)}] [join $through {, }]]
}

puts ""
if {$missed} {
    check_fail "check_reset_path: $missed of [llength $checked] reset paths over their limits at $corner"
}
puts "PASS   check_reset_path: [llength $checked] reset paths within their limits at $corner"
