# -----------------------------------------------------------------------------
# damage_views.tcl    damaged copies of the hand-off views
# -----------------------------------------------------------------------------

lassign $argv damage source target

set channel [open $source]
set lines [split [read $channel] "\n"]
close $channel

set out     {}
set changed 0

# Every number of a table line through an expression of $value
proc map_numbers {line expression} {
    set fixed ""
    while {[regexp -indices {\-?[0-9]+(\.[0-9]+)?} $line span]} {
        lassign $span first last
        set value [string range $line $first $last]
        append fixed [string range $line 0 [expr {$first - 1}]]
        append fixed [format %.2f [expr $expression]]
        set line [string range $line [expr {$last + 1}] end]
    }
    return "$fixed$line"
}

switch $damage {

    side {
        # vol_data[0] moved from the north edge to the middle of the west edge
        set in_pin 0
        foreach line $lines {
            if {[regexp {^\s*PIN vol_data\[0\]\s*$} $line]} { set in_pin 1 }
            if {$in_pin && [regexp {^(\s*RECT\s+)} $line -> indent]} {
                set line "${indent}0 44.28 0.084 44.304 ;"
                set in_pin 0
                incr changed
            }
            lappend out $line
        }
    }

    m8 {
        # A blockage over the whole die on M8, the top's layer
        foreach line $lines {
            if {[regexp {^\s*OBS\s*$} $line]} {
                lappend out $line "    LAYER M8 ;" "     RECT  0 0 354.24 88.56 ;"
                incr changed
                continue
            }
            lappend out $line
        }
    }

    arc {
        # res_valid's clock-to-output tables 30 ps shorter
        set in_pin   0
        set in_table 0
        foreach line $lines {
            if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} { set in_pin [expr {$pin eq "res_valid"}] }
            if {$in_pin && [regexp {^\s*cell_(rise|fall)\s*\(} $line]} { set in_table 1 }
            if {$in_table && [regexp {^\s*(values\s*\()?"} $line]} {
                set line [map_numbers $line {$value - 30}]
                incr changed
            }
            if {$in_table && [regexp {^\s*\}} $line]} { set in_table 0 }
            lappend out $line
        }
    }

    underate {
        # Clock-to-output arcs without the block's derate, as the writer gives
        # them: late groups divided by 1.05, early ones (with an sdf_cond) by 0.95
        set type  ""
        set early 0
        set in_table 0
        foreach line $lines {
            if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
                set type  ""
                set early 0
            }
            regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
            if {[regexp {^\s*sdf_cond\s*:} $line]} { set early 1 }
            if {$type eq "rising_edge" && [regexp {^\s*cell_(rise|fall)\s*\(} $line]} { set in_table 1 }
            if {$in_table && [regexp {^\s*(values\s*\()?"} $line]} {
                set line [map_numbers $line "\$value / [expr {$early ? 0.95 : 1.05}]"]
                incr changed
            }
            if {$in_table && [regexp {^\s*\}} $line]} { set in_table 0 }
            lappend out $line
        }
    }

    sdc {
        # A name that the layout lacks, and sign-off's SDC procedures sourced again
        set out $lines
        lappend out {set_false_path -from [get_pins {u_gone.q_reg/CLK}]} {source /opt/signoff/sdc.tcl}
        incr changed
    }

    default {
        puts "damage_views: no damage '$damage'"
        exit 1
    }
}

if {!$changed} {
    puts "damage_views: nothing to damage for '$damage' in $source"
    exit 1
}
set channel [open $target w]
puts -nonewline $channel [join $out "\n"]
close $channel
puts "damage_views: $damage, $changed lines changed in $target"
