# -----------------------------------------------------------------------------
# report_latency.tcl    clock arrival at the registers, one corner
# -----------------------------------------------------------------------------

source scripts/check_design.tcl

# The hand-off constraints of the corner, without a driving cell, so that
# the arrivals count from the block's clock pins as the timing views do.
if {![info exists ::env(LATENCY_CORNER)] || $::env(LATENCY_CORNER) ni {SS FF}} {
    check_fail "report_latency: LATENCY_CORNER must be SS or FF"
}
set corner $::env(LATENCY_CORNER)

set ::env(CHECK_TREE) 1
open_checked_layout $corner [check_input LATENCY_SDC]
if {![string match SPEF* $::check_parasitics]} { check_fail "report_latency: no parasitics in CHECK_SPEF" }

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

puts [format "%-6s %-6s %-6s %6s %9s %9s %9s" corner clock edge sinks earliest latest mean]
foreach clock {clk pclk} {
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    if {[llength $pins] == 0} { check_fail "report_latency: no register on $clock" }
    foreach {edge kind} {late max early min} {
        set earliest 1e30
        set latest  -1e30
        set sum 0.0
        foreach pin $pins {
            set arrival [check_number [get_property $pin arrival_${kind}_rise] "arrival at [get_full_name $pin]"]
            set earliest [expr {min($earliest, $arrival)}]
            set latest   [expr {max($latest, $arrival)}]
            set sum      [expr {$sum + $arrival}]
        }
        puts [format "%-6s %-6s %-6s %6d %9.1f %9.1f %9.1f" $corner $clock $edge [llength $pins] \
            $earliest $latest [expr {$sum / [llength $pins]}]]
    }
}
