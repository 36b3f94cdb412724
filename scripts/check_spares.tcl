# -----------------------------------------------------------------------------
# check_spares.tcl    spare groups, their ties, places, reach and use
# -----------------------------------------------------------------------------

source scripts/check_design.tcl

set shown 5

# Reach, tie, threshold flavour, mixes ({kind cell count}) and register
# banks are those that flow/settings.tcl gives the insertion.
set reach_limit    $spare_reach
set spare_suffix   _ASAP7_75t_$spare_vt
set tie_cell       $spare_tie
set logic_mix      $spare_logic_mix
set register_mix   $spare_register_mix
set register_banks [dict keys $spare_register_banks]

# Insertion experiment: drivers of the tapped net, the spare gate pair, the
# register that the path ends at, and the distances timed (um)
set cost_drivers       {INVx1 NAND2x1 NOR2x1 AO32x1 AO332x1}
set cost_driver_suffix _ASAP7_75t_R
set cost_gates         {NAND2x1 XOR2x1}
set cost_load          SDFHx1_ASAP7_75t_R
set cost_steps         {0 5 10 15 20 25 30}

# -----------------------------------------------------------------------------
# Problems
# -----------------------------------------------------------------------------

# Kind, then the phrase for one and for several
set problem_kinds {
    name       {"unparsed name"                "unparsed names"}
    missing    {"missing group"                "missing groups"}
    incomplete {"incomplete group"             "incomplete groups"}
    master     {"wrong master"                 "wrong masters"}
    tie        {"tie fault"                    "tie faults"}
    input      {"input off its tie"            "inputs off their tie"}
    output     {"connected output"             "connected outputs"}
    clock      {"flop on a clock net"          "flops on a clock net"}
    scan       {"flop on a scan chain"         "flops on a scan chain"}
    moved      {"moved cell"                   "moved cells"}
    unrecorded {"unrecorded cell"              "unrecorded cells"}
    change     {"pin off its change"           "pins off their change"}
    unnamed    {"spare connected by no change" "spares connected by no change"}
    mark       {"used mark off the change"     "used marks off the change"}
}
set problems     [dict create]
set group_faults [dict create]

# A problem of a group's own cells takes the group out of the reach figure.
proc problem {kind group text} {
    dict lappend ::problems $kind $text
    if {$group ne "" && $kind ni {moved unrecorded mark}} { dict set ::group_faults $group 1 }
}

# -----------------------------------------------------------------------------
# Record of the places
# -----------------------------------------------------------------------------

# The record of a changed layout (scripts/spares_used.py) marks the spares
# that its change uses in a seventh column.
set record_path $build_dir/spares.txt
if {![file exists $record_path]} { check_fail "check_spares: no spare record $record_path" }
set record [dict create]
set marked [dict create]
set channel [open $record_path]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    if {[string trim $line] eq "" || [string match #* [string trim $line]]} continue
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields name group master x y orient mark
    if {[llength $fields] ni {6 7} || ![is_spare $name] || ![string is integer -strict $x] || ![string is integer -strict $y]
        || $orient ni {R0 R90 R180 R270 MX MY MXR90 MYR90} || ![string match ${group}_* $name]
        || ([llength $fields] == 7 && $mark ne "used")} {
        check_fail "check_spares: unparsed line $number of $record_path: $line"
    }
    if {[dict exists $record $name]} { check_fail "check_spares: $name twice in $record_path" }
    dict set record $name [list $group $master $x $y $orient]
    if {$mark eq "used"} { dict set marked $name 1 }
}
close $channel
if {![dict size $record]} { check_fail "check_spares: no spare in $record_path" }

# -----------------------------------------------------------------------------
# Change descriptions
# -----------------------------------------------------------------------------

# SPARES_CHANGE names the descriptions of a metal-only change in the order
# they were made, in the format that flow/metal_eco.tcl reads, or is none
# for a layout judged as changed by nothing. Left empty, the layout is
# judged as the spares were inserted, and the report is that of release 1.6.
set change_paths [expr {[info exists ::env(SPARES_CHANGE)] ? [regexp -all -inline {\S+} $::env(SPARES_CHANGE)] : {}}]
set changed [expr {[llength $change_paths] > 0}]
if {"none" in $change_paths} {
    if {[llength $change_paths] > 1} { check_fail "check_spares: SPARES_CHANGE holds none beside descriptions" }
    set change_paths {}
}

# Commands as {where verb arguments}, the level lines taken out
set change_words {level 1 net 1 connect 2 disconnect 1 clock 3}
set commands {}
foreach path $change_paths {
    if {![file exists $path]} { check_fail "check_spares: no change description $path" }
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set level_seen 0
    set number 0
    foreach line $lines {
        incr number
        set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
        if {![llength $words]} continue
        set arguments [lassign $words verb]
        if {![dict exists $change_words $verb] || [llength $arguments] != [dict get $change_words $verb]} {
            check_fail "check_spares: unparsed line $number of $path: [string trim $line]"
        }
        if {$verb eq "level"} {
            if {$level_seen} { check_fail "check_spares: a second level line, line $number of $path" }
            if {[lindex $arguments 0] ne $check_level} {
                check_fail "check_spares: $path is written for [lindex $arguments 0], the layout is $check_level"
            }
            set level_seen 1
            continue
        }
        if {!$level_seen} { check_fail "check_spares: $path does not begin with its level line" }
        if {$verb eq "net" && [string first / [lindex $arguments 0]] >= 0} {
            check_fail "check_spares: a net name with a slash, line $number of $path"
        }
        lappend commands [list "$path line $number" $verb $arguments]
    }
    if {!$level_seen} { check_fail "check_spares: $path holds no level line" }
}

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

open_checked_layout
set block [ord::get_db_block]
puts "layout $::env(CHECK_DEF), SS, clocks $check_clocks, parasitics $check_parasitics"
puts "record $record_path, [dict size $record] cells"
if {$changed} {
    puts "change [expr {[llength $change_paths] ? [join $change_paths {, }] : {none}}]"
}

proc is_flop {master} { regexp {^(SDF|DFF)} $master }
proc is_repeater {master} { regexp {^(BUF|INV|HB[0-9]|CKINV|CKBUF)} $master }
proc is_supply {iterm} { expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}} }
proc is_input {iterm} { expr {[[$iterm getMTerm] getIoType] eq "INPUT" && ![is_supply $iterm]} }
proc is_output {iterm} { expr {[[$iterm getMTerm] getIoType] eq "OUTPUT" && ![is_supply $iterm]} }
proc first_input {inst} {
    foreach iterm [$inst getITerms] { if {[is_input $iterm]} { return $iterm } }
}
proc output_of {inst} {
    foreach iterm [$inst getITerms] { if {[is_output $iterm]} { return $iterm } }
}
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

set dbu_per_um [$block getDbUnitsPerMicron]
proc um {dbu} { expr {$dbu / double($::dbu_per_um)} }

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[is_output $iterm]} { return $iterm } }
    return ""
}

proc net_driver {net} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" } }
    set driver [driver_of $net]
    expr {$driver eq "" ? "nothing" : [pin_name $driver]}
}

# Flop output or input port behind a net, through repeaters
proc scan_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" } }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_flop $master]} { return [pin_name $driver] }
        if {![is_repeater $master]} { return "" }
        set net [[first_input $inst] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Scan inputs and output ports ahead of a net, through repeaters
proc scan_sinks {net} {
    set found {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found "port [$bterm getName]" }
        }
        foreach iterm [$net getITerms] {
            if {![is_input $iterm]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [is_flop $master]} {
                lappend found [pin_name $iterm]
            } elseif {[is_repeater $master]} {
                set out [output_of $inst]
                if {$out ne "" && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
            }
        }
    }
    return $found
}

# Group, kind and index of a spare's name: spare_g00_nand21 is the second
# NAND2 of logic group 00, spare_rregs_tie the tie of register group regs.
set kinds_pattern [join [lsort -unique [lmap {kind cell count} [concat $logic_mix $register_mix] {set kind}]] |]
set name_pattern  "^(spare_(g\[0-9\]{2,}|r([join $register_banks |])))_(tie|($kinds_pattern)(\[0-9\]+))\$"

# Spares by group: {name {kind index inst}}
set groups [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_spare $name]} continue
    if {![regexp $name_pattern $name -> group tag bank cell kind index]} {
        problem name "" "$name fits no group or kind"
        continue
    }
    if {$cell eq "tie"} {
        set kind tie
        set index 0
    }
    dict set groups $group $name [list $kind $index $inst]
}
if {![dict size $groups]} { check_fail "check_spares: no spare cell in $::env(CHECK_DEF)" }

proc group_mix {group} {
    expr {[string match spare_g* $group] ? $::logic_mix : $::register_mix}
}

# -----------------------------------------------------------------------------
# Change against the layout
# -----------------------------------------------------------------------------

# The commands are replayed on names. A net named by a pin is the net that
# the pin is on at that line, so where a later line moves the pin, the net
# is read from the start layout in SPARES_START.
proc plain {name} { string map {\\ {}} $name }
proc db_name {name} { string map {[ \\[ ] \\]} $name }

proc change_inst {name} {
    foreach candidate [list $name [db_name $name]] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }

    # Registers by their names without the suffix that synthesis adds
    if {![info exists ::register_stems]} {
        set ::register_stems [dict create]
        foreach inst [$::block getInsts] {
            set at [string first \$ [$inst getName]]
            if {$at > 0 && [is_flop [[$inst getMaster] getName]]} {
                dict lappend ::register_stems [string range [$inst getName] 0 [expr {$at - 1}]] $inst
            }
        }
    }
    set stem [db_name $name]
    if {[dict exists $::register_stems $stem] && [llength [dict get $::register_stems $stem]] == 1} {
        return [lindex [dict get $::register_stems $stem] 0]
    }
    return ""
}

# Pins of the change by key, the cell's database name and the pin
set change_pins [dict create]
proc change_pin {where text} {
    set slash [string last / $text]
    set inst  [expr {$slash > 0 ? [change_inst [string range $text 0 [expr {$slash - 1}]]] : ""}]
    if {$inst eq ""} {
        problem change "" "$where: no cell of $text in the layout"
        return ""
    }
    set pin   [string range $text [expr {$slash + 1}] end]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        problem change "" "$where: no pin $text"
        return ""
    }
    dict set ::change_pins [$inst getName]/$pin $iterm
    return [$inst getName]/$pin
}

# Nets as tokens: {net NAME}, {pin KEY} for the net that KEY had at the
# start, or open
set described [dict create]
proc change_token {where text} {
    if {[string first / $text] < 0} { return [list net $text] }
    set key [change_pin $where $text]
    if {$key eq ""} { return "" }
    if {[dict exists $::described $key]} { return [lindex [dict get $::described $key] 0] }
    return [list pin $key]
}

# Spares named by the change: the cell of a CELL/PIN, and the flop and the
# register of a clock line
set used   [dict create]
set leaves {}
foreach command $commands {
    lassign $command where verb arguments
    foreach word $arguments position {0 1 2} {
        set slash [string last / $word]
        if {$slash > 0} {
            set cell [string range $word 0 [expr {$slash - 1}]]
        } elseif {$verb eq "clock" && $position != 1} {
            set cell $word
        } else {
            continue
        }
        if {[is_spare $cell] && ![dict exists $used $cell]} { dict set used $cell $where }
    }

    switch -- $verb {
        connect {
            lassign $arguments pin net
            set key   [change_pin $where $pin]
            set token [change_token $where $net]
            if {$key ne "" && $token ne ""} { dict set described $key [list $token $where] }
        }
        disconnect {
            set key [change_pin $where [lindex $arguments 0]]
            if {$key ne ""} { dict set described $key [list open $where] }
        }
        clock {
            lassign $arguments flop net register
            set key   [change_pin $where $flop/CLK]
            set token [change_token $where $net]
            if {[change_inst $register] eq ""} { problem change "" "$where: no register $register in the layout" }
            if {$key ne "" && $token ne ""} {
                dict set described $key [list $token $where]
                lappend leaves [list $token $where]
            }
        }
    }
}

# Start nets of the pins that name a net and move later
set start_keys {}
foreach entry [concat [dict values $described] $leaves] {
    lassign [lindex $entry 0] type key
    if {$type eq "pin" && [dict exists $described $key]} { lappend start_keys $key }
}
set start_keys [lsort -unique $start_keys]
set start_path [expr {[info exists ::env(SPARES_START)] ? $::env(SPARES_START) : ""}]
set start_nets [dict create]
if {[llength $start_keys] && $start_path ne "" && [file exists $start_path]} {
    set needles [dict create]
    foreach key $start_keys {
        set slash [string last / $key]
        dict set needles "( [string range $key 0 [expr {$slash - 1}]] [string range $key [expr {$slash + 1}] end] )" $key
    }
    set channel [open $start_path]
    set in_nets 0
    set net ""
    while {[gets $channel line] >= 0} {
        if {!$in_nets} {
            set in_nets [string match "NETS *" $line]
            continue
        }
        if {[string match "END NETS*" $line]} break
        regexp {^\s*-\s+(\S+)} $line -> net
        dict for {needle key} $needles {
            if {[string first $needle $line] >= 0} { dict set start_nets $key $net }
        }
    }
    close $channel
}

# {1 NET} for a token, NULL when open, or {0 reason}
proc token_net {token} {
    lassign $token type name
    switch -- $type {
        open { return {1 NULL} }
        net {
            foreach candidate [list $name [db_name $name]] {
                set net [$::block findNet $candidate]
                if {$net ne "NULL"} { return [list 1 $net] }
            }
            return [list 0 "no net $name in the layout"]
        }
        pin {
            if {![dict exists $::described $name]} { return [list 1 [[dict get $::change_pins $name] getNet]] }
            if {![dict exists $::start_nets $name]} {
                set why [expr {$::start_path eq "" ? "no start layout in SPARES_START" :
                               [file exists $::start_path] ? "not in $::start_path" : "$::start_path missing"}]
                return [list 0 "the net of [plain $name] before the change is unknown, $why"]
            }
            set net [$::block findNet [dict get $::start_nets $name]]
            if {$net eq "NULL"} {
                return [list 0 "net [plain [dict get $::start_nets $name]], that of [plain $name] at the start, is not in the layout"]
            }
            return [list 1 $net]
        }
    }
}
proc net_text {net} { expr {$net eq "NULL" ? "open" : "on [plain [$net getName]]"} }
proc group_of {name} { expr {[regexp $::name_pattern $name -> group] ? $group : ""} }

# Every pin of the change as its last line leaves it
dict for {key entry} $described {
    lassign $entry token where
    set iterm [dict get $change_pins $key]
    set group [group_of [[$iterm getInst] getName]]
    lassign [token_net $token] known want
    if {!$known} {
        problem change $group "[plain $key]: $want ($where)"
    } elseif {[$iterm getNet] ne $want} {
        problem change $group "[plain $key] [net_text [$iterm getNet]], $where puts it [net_text $want]"
    }
}

# A clock line's net drives register clock pins alone.
foreach leaf $leaves {
    lassign $leaf token where
    lassign [token_net $token] known net
    if {!$known || $net eq "NULL"} continue
    set others {}
    foreach iterm [$net getITerms] {
        if {![is_input $iterm]} continue
        if {[[$iterm getMTerm] getName] ne "CLK" || ![is_flop [[[$iterm getInst] getMaster] getName]]} {
            lappend others [plain [pin_name $iterm]]
        }
    }
    if {[llength $others]} {
        problem change "" "[plain [$net getName]] of $where is no leaf, it feeds [join [lrange $others 0 2] {, }]"
    }
}

# Used spares by group
set used_groups [dict create]
dict for {name where} $used {
    set group [group_of $name]
    if {$group eq "" || ![dict exists $groups $group $name]} {
        problem change "" "$name, named by $where, is no spare of the layout"
        continue
    }
    dict lappend used_groups $group $name
}

# Marks of the record against the change
if {!$changed && [dict size $marked]} {
    problem mark "" "spares.txt marks [dict size $marked] spares used, and SPARES_CHANGE names no change"
} elseif {$changed && [dict size $marked]} {
    foreach name [lsort [dict keys $marked]] {
        if {![dict exists $used $name]} { problem mark "" "$name is marked used in spares.txt, and no change names it" }
    }
    foreach name [lsort [dict keys $used]] {
        if {![dict exists $marked $name]} { problem mark "" "$name, named by [dict get $used $name], is not marked used in spares.txt" }
    }
}

# -----------------------------------------------------------------------------
# Groups and their cells
# -----------------------------------------------------------------------------

# Expected: every group of the record, logic groups numbered from 00 without
# a gap, and every register bank.
set expected [dict create]
foreach bank $register_banks { dict set expected spare_r$bank 1 }
set last_logic -1
foreach group [concat [dict keys $groups] [lmap entry [dict values $record] {lindex $entry 0}]] {
    dict set expected $group 1
    if {[regexp {^spare_g0*([0-9]+)$} $group -> number]} { set last_logic [expr {max($last_logic, $number)}] }
}
for {set number 0} {$number <= $last_logic} {incr number} { dict set expected [format spare_g%02d $number] 1 }

set recorded_cells [dict create]
dict for {name entry} $record { dict incr recorded_cells [lindex $entry 0] }

foreach group [lsort [dict keys $expected]] {
    if {![dict exists $groups $group]} {
        set count [expr {[dict exists $recorded_cells $group] ? [dict get $recorded_cells $group] : 0}]
        problem missing $group "$group, $count cells in spares.txt"
        continue
    }
    set cells [dict get $groups $group]

    # Cells against the mix, and their masters
    set wanted [list tie $tie_cell 1 {*}[group_mix $group]]
    set gaps {}
    foreach {kind cell count} $wanted {
        set indices [lsort -integer [lmap entry [dict values $cells] {
            expr {[lindex $entry 0] eq $kind ? [lindex $entry 1] : [continue]}
        }]]
        set full {}
        for {set k 0} {$k < $count} {incr k} { lappend full $k }
        if {$indices ne $full} { lappend gaps "$kind [llength $indices] of $count" }
    }
    dict for {name entry} $cells {
        lassign $entry kind index inst
        set at [lsearch -exact $wanted $kind]
        if {$at < 0 || $at % 3} {
            lappend gaps "$name is no kind of the mix"
            continue
        }
        set want [lindex $wanted [expr {$at + 1}]]$spare_suffix
        set have [[$inst getMaster] getName]
        if {$have ne $want} { problem master $group "$name is $have, not $want" }
    }
    if {[llength $gaps]} { problem incomplete $group "$group: [join $gaps {, }]" }

    # Tie net: driven by the group's tie cell alone, read by the group alone
    set tie_name ${group}_lo
    set tie_net  [$block findNet $tie_name]
    if {$tie_net eq "NULL"} {
        problem tie $group "no net $tie_name"
    } else {
        set drivers {}
        set strangers {}
        foreach iterm [$tie_net getITerms] {
            if {[is_output $iterm]} { lappend drivers [pin_name $iterm] }
            if {[is_input $iterm] && ![string match ${group}_* [[$iterm getInst] getName]]} {
                lappend strangers [pin_name $iterm]
            }
        }
        if {$drivers ne [list ${group}_tie/L]} {
            problem tie $group "$tie_name driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}], not ${group}_tie/L"
        }
        if {[llength [$tie_net getBTerms]]} { problem tie $group "$tie_name reaches a port" }
        if {[llength $strangers]} {
            problem tie $group "$tie_name feeds [llength $strangers] pins outside the group, e.g. [lrange $strangers 0 2]"
        }
    }

    # Pins of every cell, those that a change names aside
    dict for {name entry} $cells {
        lassign $entry kind index inst
        set chained {}
        if {$kind eq "sdf" && ![dict exists $used $name]} {
            set source ""
            set sinks  {}
            set si [$inst findITerm SI]
            if {$si ne "NULL" && [$si getNet] ne "NULL" && [$si getNet] ne $tie_net} {
                set source [scan_source [$si getNet]]
            }
            foreach iterm [$inst getITerms] {
                if {[is_output $iterm] && [$iterm getNet] ne "NULL"} { lappend sinks {*}[scan_sinks [$iterm getNet]] }
            }
            if {$source ne "" || [llength $sinks]} {
                problem scan $group "$name: SI from [expr {$source eq {} ? {its tie} : $source}], QN to [expr {[llength $sinks] ? [join [lrange $sinks 0 2] {, }] : {nothing}}]"
                set chained {SI QN}
            }
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$pin in $chained || [dict exists $described $name/$pin]} continue
            if {[is_output $iterm] && $kind ne "tie" && $net ne "NULL"} {
                problem output $group "[pin_name $iterm] on net [$net getName]"
            } elseif {[is_input $iterm] && ($net eq "NULL" || $net ne $tie_net)} {
                set where [expr {$net eq "NULL" ? "open" : "on net [$net getName], driven by [net_driver $net]"}]
                if {$pin eq "CLK"} {
                    problem clock $group "[pin_name $iterm] $where"
                } else {
                    problem input $group "[pin_name $iterm] $where, not on $tie_name"
                }
            }
        }

        # Connections of a spare that no change names
        if {!$changed || $kind eq "tie" || [dict exists $used $name]} continue
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ([is_input $iterm] && $net eq $tie_net) || (![is_input $iterm] && ![is_output $iterm])} continue
            lappend connections "[[$iterm getMTerm] getName] on [plain [$net getName]]"
        }
        if {[llength $connections]} { problem unnamed $group "$name: [join $connections {, }]" }
    }
}

# -----------------------------------------------------------------------------
# Places against the record
# -----------------------------------------------------------------------------

proc place_of {master x y orient status} {
    format "%s at (%.3f %.3f) %s %s" $master [um $x] [um $y] $orient $status
}

set present [dict create]
dict for {group cells} $groups {
    dict for {name entry} $cells { dict set present $name [lindex $entry 2] }
}
dict for {name entry} $record {
    lassign $entry group master x y orient
    if {![dict exists $present $name]} continue
    set inst [dict get $present $name]
    lassign [$inst getLocation] now_x now_y
    set status [expr {[$inst isFixed] ? "FIXED" : [$inst getPlacementStatus]}]
    set now [list [[$inst getMaster] getName] $now_x $now_y [$inst getOrient] $status]
    if {$now ne [list $master $x $y $orient FIXED]} {
        problem moved $group "$name: [place_of {*}$now], spares.txt [place_of $master $x $y $orient FIXED]"
    }
}
dict for {name inst} $present {
    if {![dict exists $record $name]} { problem unrecorded "" "$name is not in spares.txt" }
}

# -----------------------------------------------------------------------------
# Reach from every register
# -----------------------------------------------------------------------------

# The largest Manhattan distance from a point to a group's cell centres is
# the largest of four spans in the rotated coordinates u = x + y, v = x - y,
# so each complete logic group keeps only their extremes.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set complete {}
set extent 0.0
dict for {group cells} $groups {
    if {![string match spare_g* $group] || [dict exists $group_faults $group] || [dict exists $used_groups $group]} continue
    set us {}
    set vs {}
    dict for {name entry} $cells {
        lassign [centre [lindex $entry 2]] x y
        lappend us [expr {$x + $y}]
        lappend vs [expr {$x - $y}]
    }
    set span [list [tcl::mathfunc::min {*}$us] [tcl::mathfunc::max {*}$us] \
                   [tcl::mathfunc::min {*}$vs] [tcl::mathfunc::max {*}$vs]]
    lappend complete [list $group {*}$span]
    set extent [expr {max($extent, [lindex $span 1] - [lindex $span 0], [lindex $span 3] - [lindex $span 2])}]
}
if {![llength $complete]} { check_fail "check_spares: no complete logic group" }

# Registers by name: {inst distance group}
set reach [dict create]
set worst {-1 "" ""}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_spare $name] || ![is_flop [[$inst getMaster] getName]]} continue
    lassign [centre $inst] x y
    set u [expr {$x + $y}]
    set v [expr {$x - $y}]
    set nearest ""
    foreach entry $complete {
        lassign $entry group umin umax vmin vmax
        set far [expr {max($u - $umin, $umax - $u, $v - $vmin, $vmax - $v)}]
        if {$nearest eq "" || $far < [lindex $nearest 0]} { set nearest [list $far $group] }
    }
    set distance [um [lindex $nearest 0]]
    dict set reach $name [list $inst $distance [lindex $nearest 1]]
    if {$distance > [lindex $worst 0]} { set worst [list $distance $name [lindex $nearest 1]] }
}
if {![dict size $reach]} { check_fail "check_spares: no register in the layout" }

# -----------------------------------------------------------------------------
# Setup slack of the register data pins
# -----------------------------------------------------------------------------

# Read before the experiment below adds its cells to the session.
set slacks [dict create]
foreach pin [all_registers -edge_triggered -data_pins] {
    if {[get_property $pin lib_pin_name] ne "D"} continue
    set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    if {![dict exists $reach $name]} continue
    dict set slacks $name [get_property $pin slack_max]
}

# -----------------------------------------------------------------------------
# Cost of a two-gate insertion
# -----------------------------------------------------------------------------

# A net tapped at distance d is run out to the group's NAND2 on the driver,
# through the XOR2 next to it, and back to the register's D pin. Both wires
# are d long; the wire between the gates spans the widest complete group.
# Each driver and each pin pair is timed beside a path without the gates,
# in this session, so the constraints' late derate is in every figure.
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15 || abs([sta::capacitance_ui_sta 1.0] - 1e-15) > 1e-18
    || abs([sta::resistance_ui_sta 1.0] - 1e3) > 1e-6} {
    check_fail "check_spares: the session's units are not ps, fF and kohm"
}
set wire_r [expr {[est::wire_signal_resistance [sta::cmd_scene]] * 1e-9}]
set wire_c [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e9}]
check_number $wire_r "signal wire resistance"
check_number $wire_c "signal wire capacitance"
if {$wire_r <= 0 || $wire_c <= 0} { check_fail "check_spares: no signal wire RC (setRC.tcl)" }

# With more than one thread the timer's incremental update leaves cells
# added to the session untimed, so the experiment runs on one.
set_thread_count 1
set db [ord::get_db]
proc cost_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { check_fail "check_spares: no cell $name for the insertion experiment" }
    return $master
}
proc cost_inst {master name} { odb::dbInst_create $::block [cost_master $master] check_cost_$name }
proc cost_link {from to name} {
    set net [odb::dbNet_create $::block check_cost_$name]
    $from connect $net
    $to connect $net
}
proc sta_pin {iterm} { get_pins [pin_name $iterm] }

# Wire of a given length between an output and one input: the pi model of
# the line with the input's capacitance at its end, matched to the first
# three moments of the admittance, and the Elmore delay to the input. The
# timer takes a pi model to hold the pin capacitances, as a reduced SPEF
# network does.
proc wire {from to length} {
    set r  [expr {$::wire_r * $length}]
    set c  [expr {$::wire_c * $length}]
    set cl [get_property [lindex [get_lib_pins */[[[$to getInst] getMaster] getName]/[[$to getMTerm] getName]] 0] capacitance]
    if {$length > 0} {
        set y1 [expr {$c + $cl}]
        set y2 [expr {-$r * ($cl * $cl + $c * $cl + $c * $c / 3.0)}]
        set y3 [expr {$r * $r * ($cl ** 3 + 4.0 / 3 * $c * $cl * $cl + 2.0 / 3 * $c * $c * $cl + 2.0 / 15 * $c ** 3)}]
        set c1 [expr {$y2 * $y2 / $y3}]
        sta::set_pi_model [pin_name $from] [expr {$y1 - $c1}] [expr {-$y3 * $y3 / $y2 ** 3}] $c1
    } else {
        sta::set_pi_model [pin_name $from] 0 0 $cl
    }
    sta::set_elmore [pin_name $from] [pin_name $to] [expr {$r * ($c / 2 + $cl)}]
}
proc arrival {iterm} {
    set pin [sta_pin $iterm]
    expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

set nand_pins [lmap iterm [[cost_inst [lindex $cost_gates 0]$spare_suffix probe_nand] getITerms] {
    expr {[is_input $iterm] ? [[$iterm getMTerm] getName] : [continue]}
}]
set xor_pins [lmap iterm [[cost_inst [lindex $cost_gates 1]$spare_suffix probe_xor] getITerms] {
    expr {[is_input $iterm] ? [[$iterm getMTerm] getName] : [continue]}
}]

set paths {}
set starts {}
foreach driver $cost_drivers {
    set tag [string tolower $driver]
    set pre [cost_inst INVx1$cost_driver_suffix ${tag}_pre]
    set ref [cost_inst $driver$cost_driver_suffix ${tag}_ref]
    set ref_end [cost_inst $cost_load ${tag}_ref_end]
    cost_link [output_of $pre] [first_input $ref] ${tag}_ref_in
    cost_link [output_of $ref] [$ref_end findITerm D] ${tag}_ref_out
    lappend starts [first_input $pre]
    foreach nand_pin $nand_pins {
        foreach xor_pin $xor_pins {
            set key ${tag}_$nand_pin$xor_pin
            set pre   [cost_inst INVx1$cost_driver_suffix ${key}_pre]
            set drv   [cost_inst $driver$cost_driver_suffix ${key}_drv]
            set nand  [cost_inst [lindex $cost_gates 0]$spare_suffix ${key}_nand]
            set xor   [cost_inst [lindex $cost_gates 1]$spare_suffix ${key}_xor]
            set end   [cost_inst $cost_load ${key}_end]
            cost_link [output_of $pre] [first_input $drv] ${key}_in
            cost_link [output_of $drv] [$nand findITerm $nand_pin] ${key}_out
            cost_link [output_of $nand] [$xor findITerm $xor_pin] ${key}_mid
            cost_link [output_of $xor] [$end findITerm D] ${key}_back
            lappend starts [first_input $pre]
            lappend paths [list $driver "$nand_pin-$xor_pin" [output_of $drv] [$nand findITerm $nand_pin] \
                [output_of $nand] [$xor findITerm $xor_pin] [output_of $xor] [$end findITerm D] \
                [$ref_end findITerm D]]
        }
    }
}
set_input_delay 0 -clock clk [lmap iterm $starts {sta_pin $iterm}]

set costs {}
foreach step $cost_steps {
    set worst_cost ""
    foreach path $paths {
        lassign $path driver pins out nand_in nand_out xor_in xor_out end ref_end
        wire $out $nand_in $step
        wire $nand_out $xor_in [um $extent]
        wire $xor_out $end $step
        set arrivals [lmap iterm [list $ref_end $nand_in $nand_out $xor_in $xor_out $end] {arrival $iterm}]
        set cost [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
        check_number $cost "insertion cost at $step um"
        if {$worst_cost eq "" || $cost > [lindex $worst_cost 0]} { set worst_cost [list $cost $driver $pins $arrivals] }
    }
    lappend costs $step $worst_cost
}

# The least-squares line through the points timed, raised until none lies
# above it
set count [dict size $costs]
set mean_d [expr {[tcl::mathop::+ {*}[dict keys $costs]] / double($count)}]
set mean_c [expr {[tcl::mathop::+ {*}[lmap entry [dict values $costs] {lindex $entry 0}]] / $count}]
set moment 0.0
set spread 0.0
dict for {step entry} $costs {
    set moment [expr {$moment + ($step - $mean_d) * ([lindex $entry 0] - $mean_c)}]
    set spread [expr {$spread + ($step - $mean_d) ** 2}]
}
set per_um [expr {$moment / $spread}]
set fixed [tcl::mathfunc::max {*}[lmap {step entry} $costs {expr {[lindex $entry 0] - $per_um * $step}}]]
proc cost {distance} { expr {$::fixed + $::per_um * $distance} }
lassign [dict get $costs [lindex $cost_steps end]] - cost_driver cost_pins cost_arrivals

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts ""
puts [format "%-9s %7s %9s %7s" groups found complete cells]
foreach {type pattern} {logic spare_g* register spare_r*} {
    set found [dict keys $groups $pattern]
    set whole [llength [lmap group $found {
        expr {[dict exists $group_faults $group] || ($type eq "logic" && [dict exists $used_groups $group]) ? [continue] : $group}
    }]]
    set cells 0
    foreach group $found { incr cells [dict size [dict get $groups $group]] }
    puts [format "%-9s %7d %9d %7d" $type [llength $found] $whole $cells]
}
puts ""
puts [format "%-6s %-22s %7s %9s" kind cell logic register]
foreach {kind cell count} [list tie $tie_cell 1 {*}$logic_mix] {
    set tally {logic 0 register 0}
    dict for {group cells} $groups {
        set type [expr {[string match spare_g* $group] ? "logic" : "register"}]
        dict for {name entry} $cells { if {[lindex $entry 0] eq $kind} { dict incr tally $type } }
    }
    puts [format "%-6s %-22s %7d %9d" $kind $cell$spare_suffix [dict get $tally logic] [dict get $tally register]]
}

# Spares of the change by group and kind
if {$changed} {
    puts ""
    if {![llength $change_paths]} {
        puts "change    none, every spare as inserted"
    } else {
        puts [format "change    %d commands, %d pins described, %d spares used in %d groups" \
            [expr {[llength $commands] + [llength $change_paths]}] [dict size $described] [dict size $used] [dict size $used_groups]]
    }
    if {[llength $start_keys]} {
        puts "start     [expr {$start_path eq {} ? {none given} : $start_path}], for the nets of [join [lmap key $start_keys {plain $key}] {, }] before the change"
    }
    if {[dict size $used_groups]} {
        puts [format "%-14s %-9s %-6s %4s %4s  %s" "used in" type kind used of cells]
    }
    foreach group [lsort [dict keys $used_groups]] {
        set type  [expr {[string match spare_g* $group] ? "logic" : "register"}]
        set names [dict get $used_groups $group]
        foreach {kind cell count} [list tie $tie_cell 1 {*}[group_mix $group]] {
            set picked [lsort [lmap name $names {
                expr {[lindex [dict get $groups $group $name] 0] eq $kind ? $name : [continue]}
            }]]
            if {![llength $picked]} continue
            set total [llength [lmap entry [dict values [dict get $groups $group]] {
                expr {[lindex $entry 0] eq $kind ? 1 : [continue]}
            }]]
            puts [format "%-14s %-9s %-6s %4d %4d  %s" $group $type $kind [llength $picked] $total [join $picked {, }]]
        }
    }
}

if {[dict size $problems]} { puts "" }
dict for {kind phrases} $problem_kinds {
    if {![dict exists $problems $kind]} continue
    set texts [dict get $problems $kind]
    foreach text [lrange $texts 0 [expr {$shown - 1}]] { puts [format "%-22s %s" [lindex $phrases 0] $text] }
    if {[llength $texts] > $shown} { puts [format "%-22s and [expr {[llength $texts] - $shown}] more" ""] }
}

lassign $worst distance flop nearest
puts ""
puts [format "reach     %.1f um from %s to the farthest cell of %s (limit %.0f um), %d registers, %d complete logic groups" \
    $distance $flop $nearest $reach_limit [dict size $reach] [llength $complete]]

puts ""
puts [format "insertion %s then %s%s, drivers %s (x1 RVT), wire %.1f ohm/um and %.3f fF/um, %.2f um between the gates" \
    [lindex $cost_gates 0]$spare_suffix [lindex $cost_gates 1] $spare_suffix [join $cost_drivers ,] \
    [expr {$wire_r * 1e3}] $wire_c [um $extent]]
puts [format "%-9s %s" "d um" [join [lmap {step entry} $costs {format %6d $step}] ""]]
puts [format "%-9s %s" "cost ps" [join [lmap {step entry} $costs {format %6.1f [lindex $entry 0]}] ""]]
puts [format "cost(d) = %.1f ps + %.2f ps/um * d, %.1f ps at %.0f um" $fixed $per_um [cost $reach_limit] $reach_limit]
set parts [lmap from [lrange $cost_arrivals 0 end-1] to [lrange $cost_arrivals 1 end] {format %.1f [expr {$to - $from}]}]
puts [format "at %d um, %s%s, pins %s: driver and wire out %s, NAND2 %s, wire %s, XOR2 %s, wire back %s ps" \
    [lindex $cost_steps end] $cost_driver $cost_driver_suffix $cost_pins {*}$parts]

# Registers whose D slack covers an insertion from their nearest group
set by_unit [dict create]
dict for {name entry} $reach {
    set unit [lindex [split [string map {\\ {}} $name] .] 0]
    if {![dict exists $by_unit $unit]} { dict set by_unit $unit {0 0 0} }
    lassign [dict get $by_unit $unit] registers timed able
    incr registers
    set slack [expr {[dict exists $slacks $name] ? [dict get $slacks $name] : ""}]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
        incr timed
        if {$slack > [cost [lindex $entry 1]]} { incr able }
    }
    dict set by_unit $unit [list $registers $timed $able]
}
puts ""
puts [format "%-14s %9s %7s %9s %7s" unit registers timed "over cost" share%]
set totals {0 0 0}
foreach unit [lsort [dict keys $by_unit]] {
    lassign [dict get $by_unit $unit] registers timed able
    puts [format "%-14s %9d %7d %9d %7.1f" $unit $registers $timed $able [expr {$timed ? 100.0 * $able / $timed : 0.0}]]
    set totals [lmap total $totals count [list $registers $timed $able] {expr {$total + $count}}]
}
lassign $totals registers timed able
puts [format "%-14s %9d %7d %9d %7.1f" all $registers $timed $able [expr {$timed ? 100.0 * $able / $timed : 0.0}]]
puts ""

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

set misses {}
dict for {kind phrases} $problem_kinds {
    if {![dict exists $problems $kind]} continue
    set count [llength [dict get $problems $kind]]
    lappend misses "$count [lindex $phrases [expr {$count > 1}]]"
}
if {$distance > $reach_limit} {
    lappend misses [format "register %s %.1f um from a complete logic group, over %.0f um" $flop $distance $reach_limit]
}
if {[llength $misses]} {
    puts "FAIL   check_spares: [join $misses {, }]"
    exit 1
}
set used_text [expr {!$changed ? "" : [llength $change_paths] ? ", [dict size $used] spares used by the change as described" : ", no spare used"}]
puts [format "PASS   check_spares: %d logic and %d register groups complete and in place, worst register %.1f um from a group (limit %.0f um)%s" \
    [llength [dict keys $groups spare_g*]] [llength [dict keys $groups spare_r*]] $distance $reach_limit $used_text]
