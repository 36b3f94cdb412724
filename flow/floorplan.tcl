# -----------------------------------------------------------------------------
# floorplan.tcl    die, rows, macros, taps and pins
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl
source flow/outline.tcl

set_thread_count $thread_count
read_layouts
read_views
read_verilog $build_dir/synth/cvf.v
link_design cvf
read_sdc $sdc_func

# -----------------------------------------------------------------------------
# Die and rows
# -----------------------------------------------------------------------------

init_core
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

proc snap_to_site {x} {
    global site_width
    expr {round($x / $site_width) * $site_width}
}

proc find_macro {name master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [$inst getName] eq $name} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master named $name, found [llength $found]"
    }
    return [lindex $found 0]
}

# Column left edges, west to east. The last column stands at the east edge.
set column_x {}
set x [snap_to_site [expr {$core_lx + $west_width}]]
lappend column_x $x
set x [snap_to_site [expr {$x + 16.72 + $pass1_width}]]
lappend column_x $x
lappend column_x [expr {$x + 16.72 + $back_gap}]
lappend column_x [expr {$core_ux - 16.72}]

set column 0
foreach {names master orient} $macro_columns {
    set x [lindex $column_x $column]
    foreach name $names position [lrange {top bottom} 0 [llength $names]-1] {
        set inst   [find_macro $name $master]
        set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
        if {[llength $names] == 1 || $position eq "bottom"} {
            set y $core_ly
        } else {
            set y [expr {$core_uy - $height}]
        }
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
    }
    incr column
}

# Region edges for the pins: pass 1 between banks A and B, pass 2 between
# line pair 0/1 and line pair 2/3.
set pass1_lx [expr {[lindex $column_x 0] + 16.72 + $macro_keepout}]
set pass1_ux [expr {[lindex $column_x 1] - $macro_keepout}]
set pass2_lx [expr {[lindex $column_x 2] + 16.72 + $macro_keepout}]
set pass2_ux [expr {[lindex $column_x 3] - $macro_keepout}]

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

insert_taps

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

place_edge_pins "top:$pass1_lx-$pass1_ux" \
    "bottom:$pass2_lx-$pass2_ux"

save_stage floorplan
