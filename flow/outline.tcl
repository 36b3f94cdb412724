# -----------------------------------------------------------------------------
# outline.tcl    die, rows, taps and edge pins of either level
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Die and rows
# -----------------------------------------------------------------------------

# Sets the core's edges (core_lx, core_ly, core_ux, core_uy) and height for
# the floorplan script.
proc init_core {} {
    global core_rows row_height core_margin die_aspect site_name platform_dir
    global core_height core_lx core_ly core_ux core_uy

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

    set rows [llength [[ord::get_db_block] getRows]]
    if {$rows != $core_rows} {
        error "floorplan has $rows rows, not $core_rows"
    }
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

proc insert_taps {} {
    global tap_distance tap_master macro_keepout
    tapcell -distance $tap_distance \
        -tapcell_master $tap_master \
        -endcap_master  $tap_master \
        -halo_width_x   $macro_keepout \
        -halo_width_y   $macro_keepout
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return $names
}

# Places the ports on their edges, the volume stream within north_region and
# the result stream within south_region (place_pins regions, such as
# top:10-20).
proc place_edge_pins {north_region south_region} {
    global pins_west pins_north pins_south scan_chains core_height core_ly
    global pin_layer_hor pin_layer_ver

    set west_ports  [port_names $pins_west]
    set north_ports [port_names $pins_north]
    set south_ports [port_names $pins_south]
    puts "pins: [llength $west_ports] west, [llength $north_ports] north, [llength $south_ports] south"

    # Chains 0 to 6 run through horizontal bands of the core, bottom to top,
    # and turn back west, so each pair of scan ports sits at its band's height.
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
    set_io_pin_constraint -pin_names $north_ports -region $north_region
    set_io_pin_constraint -pin_names $south_ports -region $south_region
    place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -corner_avoidance 2.0
}
