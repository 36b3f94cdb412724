# -----------------------------------------------------------------------------
# check_fanout.tcl    sinks of every pipeline flop, buffers transparent
# -----------------------------------------------------------------------------

source scripts/check_design.tcl

set sink_limit 24
set units      {u_window u_disp u_xbar u_spatial u_seq u_pack u_advance}
set shown      20

set block [open_checked_netlist]

# -----------------------------------------------------------------------------
# Sink count
# -----------------------------------------------------------------------------

# Buffers and inverters, including the hold buffers, pass their loads on.
proc is_repeater {master} {
    regexp {^(BUF|INV|HB[0-9]|CKINV|CKBUF)} $master
}

# Counts input pins of cells and output ports reached from net through
# repeaters only. Returns {sinks scan_pins repeaters}.
proc count_sinks {net} {
    set sinks 0
    set scan  0
    set repeaters 0
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        incr sinks [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[is_repeater [[$inst getMaster] getName]]} {
                incr repeaters
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
                }
            } else {
                incr sinks
                if {[[$iterm getMTerm] getName] eq "SI"} { incr scan }
            }
        }
    }
    return [list $sinks $scan $repeaters]
}

# -----------------------------------------------------------------------------
# Flops of both passes
# -----------------------------------------------------------------------------

set counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF)} $master]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[lsearch -exact $units [lindex [split $name .] 0]] < 0} continue
    set sinks 0
    set scan  0
    set repeaters 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [count_sinks [$iterm getNet]] pin_sinks pin_scan pin_repeaters
        incr sinks $pin_sinks
        incr scan $pin_scan
        incr repeaters $pin_repeaters
    }
    lappend counts [list $name $sinks $scan $repeaters $master]
}
if {![llength $counts]} { check_fail "no flop found under $units" }

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set counts [lsort -integer -decreasing -index 1 $counts]
# The next flop's scan input is a sink like any other; the count of flops
# that are over only because of it is given apart.
set over 0
set over_by_scan 0
set by_unit [dict create]
foreach unit $units { dict set by_unit $unit {0 0} }
foreach entry $counts {
    set unit [lindex [split [lindex $entry 0] .] 0]
    lassign [dict get $by_unit $unit] flops unit_over
    incr flops
    if {[lindex $entry 1] > $sink_limit} {
        incr over
        incr unit_over
        if {[lindex $entry 1] - [lindex $entry 2] <= $sink_limit} { incr over_by_scan }
    }
    dict set by_unit $unit [list $flops $unit_over]
}

puts [format "%-10s %6s %6s" unit flops over]
dict for {unit tally} $by_unit { puts [format "%-10s %6d %6d" $unit {*}$tally] }
puts ""
puts [format "%6s %5s %9s  %-24s %s" sinks scan repeaters cell flop]
foreach entry [lrange $counts 0 [expr {$shown - 1}]] {
    lassign $entry name sinks scan repeaters master
    puts [format "%6d %5d %9d  %-24s %s" $sinks $scan $repeaters $master $name]
}
puts ""

if {$over} {
    puts "FAIL   check_fanout: $over flops drive more than $sink_limit sinks ($over_by_scan of them by a scan input)"
    exit 1
}
puts "PASS   check_fanout: no flop drives more than $sink_limit sinks (worst [lindex $counts 0 1])"
