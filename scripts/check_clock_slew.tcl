# -----------------------------------------------------------------------------
# check_clock_slew.tcl    clock-path transition limit of the constraints
# -----------------------------------------------------------------------------

source scripts/check_design.tcl

# -----------------------------------------------------------------------------
# Limit in the constraints
# -----------------------------------------------------------------------------

set sdc_dir [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "constraints"}]
set sdc_files [lsort [glob -nocomplain -directory $sdc_dir *.sdc]]
if {![llength $sdc_files]} { check_fail "check_clock_slew: no constraints in $sdc_dir" }

set limit ""
foreach file $sdc_files {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {[string match #* $line] || ![regexp {^set_max_transition\s} $line]} continue
        if {[lsearch -exact $line -clock_path] < 0} continue
        if {![regexp {^set_max_transition\s+(?:-\S+\s+)*([0-9.]+)\s} $line -> value]} {
            check_fail "check_clock_slew: unparsed limit in $file: $line"
        }
        if {$limit eq "" || $value < $limit} { set limit $value }
    }
    close $channel
}

if {$limit eq ""} {
    puts "PASS   check_clock_slew: no set_max_transition -clock_path in $sdc_dir/*.sdc, nothing to measure"
    exit 0
}
puts "clock-path transition limit $limit ps in $sdc_dir"

# -----------------------------------------------------------------------------
# Slew on the clock network
# -----------------------------------------------------------------------------

set ::env(CHECK_TREE) 1
open_checked_layout

# Every pin from the clock ports through repeaters and clock gates to the sinks
set pending {}
foreach clock_port {clk pclk} {
    set net [get_nets -quiet $clock_port]
    if {$net eq "" || $net eq "NULL"} { check_fail "check_clock_slew: no net on port $clock_port" }
    lappend pending $net
}
set seen  [dict create]
set worst ""
set pins  0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net] {
        incr pins
        foreach edge {rise fall} {
            set slew [check_number [get_property $pin slew_max_$edge] "slew at [get_full_name $pin]"]
            if {$worst eq "" || $slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
        }
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || $cell eq "NULL"} continue
        set master [get_property $cell ref_name]
        if {[regexp {^(BUF|INV|HB[0-9]|CKINV|CKBUF)} $master] || ([string match ICG* $master] && [get_property $pin name] eq "CLK")} {
            foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $out]
                if {$next ne "" && $next ne "NULL"} { lappend pending $next }
            }
        }
    }
}
if {$worst eq ""} { check_fail "check_clock_slew: no clock network found" }

puts [format "worst clock slew %.1f ps at %s, over %d pins" [lindex $worst 0] [lindex $worst 1] $pins]
if {[lindex $worst 0] > $limit} {
    puts [format "FAIL   check_clock_slew: %.1f ps over the %s ps limit" [lindex $worst 0] $limit]
    exit 1
}
puts [format "PASS   check_clock_slew: worst %.1f ps within %s ps" [lindex $worst 0] $limit]
