# -----------------------------------------------------------------------------
# floorplan.tcl    cvf_split die, rows, macros, taps and pins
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

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

# The region without a width takes what the others leave.
set fixed_width 0.0
set open_region {}
foreach item $split_columns {
    if {[lindex $item 0] eq "macro"} {
        set fixed_width [expr {$fixed_width + $macro_width}]
    } elseif {[lindex $item 2] eq ""} {
        set open_region [lindex $item 1]
    } else {
        set fixed_width [expr {$fixed_width + [lindex $item 2]}]
    }
}
set open_width [expr {$core_ux - $core_lx - $fixed_width}]
puts "floorplan: region $open_region takes [format %.2f $open_width] um"

# Top-edge macros stand at the core's top less their height, which the
# 0.048 um grid must hold, as the bottom edge does.
set y_bottom $core_ly
set y_top    [expr {$core_uy - $macro_height}]
foreach y [list $y_bottom $y_top] {
    if {abs($y - [snap $y $macro_grid]) > 1e-6} {
        error "macro row at y = $y is off the $macro_grid um grid"
    }
}

set x $core_lx
set regions {}
set after_macro 0
foreach item $split_columns {
    lassign $item kind name arg1 arg2
    if {$kind eq "region"} {
        set width [expr {$arg1 eq "" ? $open_width : $arg1}]
        lappend regions $name [list $x [expr {$x + $width}]]
        set x [expr {$x + $width}]
        set after_macro 0
        continue
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "fakeram_256x64"} {
        error "no fakeram_256x64 named $name"
    }

    # A macro after a region starts on a site. One after a macro abuts it,
    # since a gap narrower than the M4 spacing between their blockages is a
    # violation. One that ends within a site of the core's east edge ends on it.
    if {$after_macro} {
        set left $x
    } else {
        set left [snap $x $site_width]
    }
    if {$core_ux - ($left + $macro_width) < $site_width} {
        set left [expr {$core_ux - $macro_width}]
    }
    set y [expr {$arg2 eq "top" ? $y_top : $y_bottom}]
    place_macro -macro_name $name -location [list $left $y] -orientation $arg1 -exact
    $inst setPlacementStatus FIRM
    dict set macro_x $name $left
    puts [format "floorplan: %-22s %s at (%.3f, %.3f), %s edge" $name $arg1 $left $y $arg2]
    set x [expr {$left + $macro_width}]
    set after_macro 1
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

insert_taps

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set north_lx [dict get $macro_x [lindex $north_span 0]]
set north_ux [expr {[dict get $macro_x [lindex $north_span 1]] + $macro_width}]
lassign [dict get $regions $south_region] south_lx south_ux
set south_lx [expr {$south_lx + $macro_keepout}]
set south_ux [expr {$south_ux - $macro_keepout}]

place_edge_pins [format "top:%.3f-%.3f" $north_lx $north_ux] \
    [format "bottom:%.3f-%.3f" $south_lx $south_ux]

save_stage floorplan
