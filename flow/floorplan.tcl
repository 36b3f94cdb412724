# -----------------------------------------------------------------------------
# floorplan.tcl    die, rows, macros, taps and pins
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

set_io_pin_constraint -pin_names $west_ports  -region left:*
set_io_pin_constraint -pin_names $north_ports -region "top:$pass1_lx-$pass1_ux"
set_io_pin_constraint -pin_names $south_ports -region "bottom:$pass2_lx-$pass2_ux"
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -corner_avoidance 2.0

save_stage floorplan
