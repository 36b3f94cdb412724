# -----------------------------------------------------------------------------
# check_slvt.tcl    share of SLVT cells among the standard cells
# -----------------------------------------------------------------------------

source scripts/check_design.tcl

set slvt_limit_pct 35.0

set block [open_checked_netlist]

# -----------------------------------------------------------------------------
# Count
# -----------------------------------------------------------------------------

# Taps, fillers and decaps carry no logic and are left out, so the share does
# not change when the gaps are filled.
set cells 0
set slvt  0
set physical 0
set by_vt [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr physical
        continue
    }
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        check_fail "standard cell $name of [$inst getName] has no known threshold suffix"
    }
    incr cells
    dict incr by_vt $vt
    if {$vt eq "SL"} { incr slvt }
}
if {!$cells} { check_fail "no standard cells in the layout" }

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set share [expr {100.0 * $slvt / $cells}]
puts [format "%-10s %7s %7s" vt cells share%]
foreach vt {R L SL} {
    puts [format "%-10s %7d %7.1f" $vt [dict get $by_vt $vt] [expr {100.0 * [dict get $by_vt $vt] / $cells}]]
}
puts [format "%-10s %7d" total $cells]
puts "($physical taps, fillers and decaps not counted)"

if {$share > $slvt_limit_pct} {
    puts [format "FAIL   check_slvt: SLVT %.1f%% of %d cells, over %.0f%%" $share $cells $slvt_limit_pct]
    exit 1
}
puts [format "PASS   check_slvt: SLVT %.1f%% of %d cells, limit %.0f%%" $share $cells $slvt_limit_pct]
