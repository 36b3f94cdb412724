# -----------------------------------------------------------------------------
# floorplan.tcl    cvf_split die, rows, macros, taps and pins
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

set_thread_count $thread_count
read_layouts
read_views
read_verilog $build_dir/synth/cvf.v
link_design cvf
read_sdc $sdc_func

# -----------------------------------------------------------------------------
# Die and rows
# -----------------------------------------------------------------------------

set core_height [expr {$core_rows * $row_height}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set die_width   [expr {$die_aspect * $die_height}]
set core_lx     $core_margin
set core_ly     $core_margin
set core_ux     [expr {$die_width - $core_margin}]
set core_uy     [expr {$core_ly + $core_height}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set rows  [llength [$block getRows]]
if {$rows != $core_rows} {
    error "floorplan has $rows rows, not $core_rows"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

# The region without a width takes what the others leave.
set fixed_width 0.0
set open_region {}
set items {}
set rest $split_columns
while {[llength $rest]} {
    set kind [lindex $rest 0]
    if {$kind eq "region"} {
        lappend items [lrange $rest 0 2]
        set rest [lrange $rest 3 end]
    } else {
        lappend items [lrange $rest 0 3]
        set rest [lrange $rest 4 end]
    }
}
foreach item $items {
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
foreach item $items {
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

tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_keepout \
    -halo_width_y   $macro_keepout

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return $names
}

set west_ports  [port_names $pins_west]
set north_ports [port_names $pins_north]
set south_ports [port_names $pins_south]
puts "pins: [llength $west_ports] west, [llength $north_ports] north, [llength $south_ports] south"

# Chains 0 to 6 run through horizontal bands of the core, bottom to top, and
# turn back west, so each pair of scan ports sits at its band's height.
set core_chains [expr {$scan_chains - 1}]
set band_height [expr {$core_height / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    set west_ports [lsearch -all -inline -not -exact $west_ports [lindex $pair 0]]
    set west_ports [lsearch -all -inline -not -exact $west_ports [lindex $pair 1]]
    set low  [expr {$core_ly + $chain * $band_height}]
    set high [expr {$low + $band_height}]
    set_io_pin_constraint -pin_names $pair -region [format "left:%.3f-%.3f" $low $high]
}

set north_lx [dict get $macro_x [lindex $north_span 0]]
set north_ux [expr {[dict get $macro_x [lindex $north_span 1]] + $macro_width}]
lassign [dict get $regions $south_region] south_lx south_ux
set south_lx [expr {$south_lx + $macro_keepout}]
set south_ux [expr {$south_ux - $macro_keepout}]

set_io_pin_constraint -pin_names $west_ports  -region left:*
set_io_pin_constraint -pin_names $north_ports -region [format "top:%.3f-%.3f" $north_lx $north_ux]
set_io_pin_constraint -pin_names $south_ports -region [format "bottom:%.3f-%.3f" $south_lx $south_ux]
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -corner_avoidance 2.0

save_stage floorplan
