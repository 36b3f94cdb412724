# -----------------------------------------------------------------------------
# check_design.tcl    layout loading shared by the layout checks
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

proc check_fail {text} {
    puts "FAIL   $text"
    exit 1
}

# An input that is not named or not there fails the check.
proc check_input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        check_fail "no input given in $name"
    }
    if {![file exists $::env($name)]} {
        check_fail "missing input $::env($name) ($name)"
    }
    return $::env($name)
}

# Spare cells for metal-only changes: no other instance name starts so.
proc is_spare {name} { string match $::spare_prefix* $name }

proc check_number {value what} {
    if {![string is double -strict $value]} { check_fail "no number for $what ('$value')" }
    return $value
}

# Macros of each level by group
set check_level [expr {[info exists ::env(CVF_LEVEL)] && $::env(CVF_LEVEL) ne "" ? $::env(CVF_LEVEL) : "cvf"}]
set level_macros {
    cvf {
        bank_a {u_bank_a.u_macro}
        bank_b {u_bank_b.u_macro}
        line   {u_line0.u_macro u_line1.u_macro u_line2.u_macro u_line3.u_macro}
    }
    cvf_split {
        bank_a {u_bank_a.u_macro_lo u_bank_a.u_macro_hi}
        bank_b {u_bank_b.u_macro_lo u_bank_b.u_macro_hi}
        line   {u_line0.u_macro u_line1.u_macro u_line2.u_macro u_line3.u_macro}
    }
}
if {![dict exists $level_macros $check_level]} { check_fail "unknown level $check_level (CVF_LEVEL)" }
set bank_a_macros [dict get $level_macros $check_level bank_a]
set bank_b_macros [dict get $level_macros $check_level bank_b]
set line_macros   [dict get $level_macros $check_level line]
set level_macro_count [llength [concat $bank_a_macros $bank_b_macros $line_macros]]

# Reads the layout in CHECK_DEF with the views of one corner (SS unless
# given) and one set of constraints (the func constraints unless given).
# CHECK_TREE = 1 propagates the clocks. CHECK_SPEF, where it names a file,
# gives the parasitics, and a named file that is missing stops the check;
# otherwise they are estimated from placement.
proc open_checked_layout {{corner {}} {sdc {}}} {
    set def [check_input CHECK_DEF]
    if {$sdc eq ""} { set sdc $::sdc_func }
    set_thread_count $::thread_count
    read_layouts
    read_views [expr {$corner eq "" ? {} : [list $corner]}]
    read_def $def

    set ::clock_tree_built [expr {[info exists ::env(CHECK_TREE)] && $::env(CHECK_TREE) eq "1"}]
    set ::cvf_scan_en_free 0
    read_sdc $sdc
    source $::platform_dir/setRC.tcl

    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
        read_spef [check_input CHECK_SPEF]
        set ::check_parasitics "SPEF $::env(CHECK_SPEF)"
    } else {
        estimate_parasitics -placement
        set ::check_parasitics "estimated from placement"
    }
    set ::check_clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]
}

proc ps {seconds} { expr {$seconds * 1e12} }

# Reads the layout in CHECK_DEF alone, for checks that need no timing.
proc open_checked_netlist {} {
    set def [check_input CHECK_DEF]
    read_layouts
    read_def $def
    return [ord::get_db_block]
}
