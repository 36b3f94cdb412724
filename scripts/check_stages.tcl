# -----------------------------------------------------------------------------
# check_stages.tcl    worst path of every pipeline rank against the period
# -----------------------------------------------------------------------------

source scripts/check_design.tcl

set floor_pct   75.0
set ceiling_pct 100.0

# -----------------------------------------------------------------------------
# Ranks
# -----------------------------------------------------------------------------

# name, start instances, end instances, end pins (patterns on instance names).
# The memories are those of the level.
set ranks [list \
    {pass1 A} \
        [concat $bank_a_macros $bank_b_macros] \
        {u_disp.g_lane*.u_dot9.held_q* u_window.g_slot*.high_q* u_window.g_slot*.low_q*} \
        {} \
    {pass1 B} \
        {u_disp.g_lane*.u_dot9.held_q*} \
        {u_xbar.collect_q*} \
        {u_line*.u_macro/wd_in*} \
    {pass2 A} \
        $line_macros \
        {u_spatial.g_lane*.u_dot9.held_q* u_spatial.g_word*.word_q*} \
        {} \
    {pass2 B} \
        {u_spatial.g_lane*.u_dot9.held_q*} \
        {u_spatial.g_lane*.u_requant.save_q* u_spatial.g_lane*.u_requant.carry_q*} \
        {} \
    {pass2 C} \
        {u_spatial.g_lane*.u_requant.save_q* u_spatial.g_lane*.u_requant.carry_q*} \
        {u_pack.collect_data_q* u_pack.g_fifo*.entry_q* u_pack.res_data* u_pack.res_keep*
         u_pack.res_start* u_pack.res_last*} \
        {} \
]

# Registers and macros only: tie cells that repair placed beside a flop
# carry the flop's name too.
proc cells_of {patterns what} {
    set cells {}
    foreach pattern $patterns {
        set found {}
        foreach cell [get_cells -quiet $pattern] {
            if {[regexp {^(SDF|DFF|fakeram)} [get_property $cell ref_name]]} { lappend found $cell }
        }
        if {![llength $found]} { check_fail "$what: no register matches $pattern" }
        lappend cells {*}$found
    }
    return $cells
}

proc pins_of {patterns what} {
    set pins {}
    foreach pattern $patterns {
        set found [get_pins -quiet $pattern]
        if {![llength $found]} { check_fail "$what: no pin matches $pattern" }
        lappend pins {*}$found
    }
    return $pins
}

# Clock pin of the register or macro that launches a path
proc clock_pin_of {pin} {
    set cell [get_cells -of_objects $pin]
    foreach name {CLK clk} {
        set clock_pin [get_pins -quiet -of_objects $cell -filter "name == $name"]
        if {[llength $clock_pin] == 1} { return $clock_pin }
    }
    check_fail "no clock pin on [get_full_name $cell]"
}

# -----------------------------------------------------------------------------
# Layout and timing
# -----------------------------------------------------------------------------

open_checked_layout
set period [format %.2f [check_number [get_property [get_clocks clk] period] "clk period"]]
puts "clk period $period ps, SS, clocks $check_clocks, parasitics $check_parasitics"

# -----------------------------------------------------------------------------
# Worst path per rank
# -----------------------------------------------------------------------------

# The stage delay runs from the launching clock edge at the start register to
# the data pin, plus the setup time there. Capture latency and uncertainty do
# not enter, so skew does not move the figure. With propagated clocks the
# worst slack need not be the longest delay, so the endpoints of least slack
# are all measured. Ideal clocks launch at the edge, since the constraints set
# no ideal latency.
set candidates 200
set misses 0
set rows {}
foreach {rank start_patterns end_patterns end_pin_patterns} $ranks {
    set starts [cells_of $start_patterns "$rank start"]
    set ends   [concat [cells_of $end_patterns "$rank end"] [pins_of $end_pin_patterns "$rank end"]]

    set path_ends [find_timing_paths -from $starts -to $ends -path_delay max \
        -group_path_count $candidates -endpoint_path_count 1 -sort_by_slack]
    if {![llength $path_ends] || [[lindex $path_ends 0] is_unconstrained]} {
        check_fail "$rank: no timed path from its start to its end points"
    }

    # Path ends are read out before any other query, which may free them.
    set paths {}
    foreach path_end $path_ends {
        set start_pin [get_property $path_end startpoint]
        lappend paths [list $start_pin [get_full_name $start_pin] [get_full_name [$path_end pin]] \
            [check_number [ps [$path_end data_arrival_time]] "$rank arrival"] \
            [check_number [ps [$path_end margin]] "$rank setup"]]
    }

    set delay ""
    foreach path $paths {
        lassign $path start_pin start_name end_name arrival setup
        set launch 0.0
        if {$::clock_tree_built} {
            set clock_pin [clock_pin_of $start_pin]
            set launch [check_number [get_property $clock_pin arrival_max_rise] "$rank launch clock"]
        }
        set path_delay [expr {$arrival - $launch + $setup}]
        if {$delay eq "" || $path_delay > $delay} {
            set delay    $path_delay
            set from_pin $start_name
            set to_pin   $end_name
        }
    }
    set share [expr {100.0 * $delay / $period}]

    if {$share < $floor_pct} {
        set verdict "under"
        incr misses
    } elseif {$share > $ceiling_pct} {
        set verdict "over"
        incr misses
    } else {
        set verdict "ok"
    }
    lappend rows [list $rank [llength $starts] [llength $ends] $delay $share $verdict $from_pin $to_pin]
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

puts ""
puts [format "%-8s %7s %7s %9s %8s  %-6s %s" rank starts ends delay_ps period% result "worst path"]
foreach row $rows {
    lassign $row rank starts ends delay share verdict from_pin to_pin
    puts [format "%-8s %7d %7d %9.1f %8.1f  %-6s %s -> %s" \
        $rank $starts $ends $delay $share $verdict $from_pin $to_pin]
}
puts ""

if {$misses} {
    puts "FAIL   check_stages: $misses of [llength $rows] ranks outside $floor_pct% to $ceiling_pct% of $period ps"
    exit 1
}
puts "PASS   check_stages: [llength $rows] ranks within $floor_pct% to $ceiling_pct% of $period ps"
