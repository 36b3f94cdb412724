# -----------------------------------------------------------------------------
# picture.tcl    floorplan picture with the cells coloured by unit
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

read_layouts
read_def $::env(CVF_IMAGE_DEF)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Units and colours
# -----------------------------------------------------------------------------

# Instance prefix, GUI highlight group and legend text of each unit. The
# sixteen highlight groups of the GUI have fixed colours, so each group's
# colour is repeated here for its legend entry.
set units {
    u_regs      7   #0000d0  "APB registers"
    u_seq       8   #e69800  "sequencer"
    u_loader    12  #c4949d  "loader"
    u_window    1   #c4c400  "slice window"
    u_disp      2   #00c2c2  "displacement lanes"
    u_xbar      4   #c80000  "crossbar"
    u_spatial   0   #00c200  "spatial lanes"
    u_pack      3   #d000d0  "output packer"
    u_advance   10  #abe300  "advance tree"
    u_rst_sync  13  #6d350e  "reset synchronizers"
    u_sat       14  #400071  "saturation counts"
}

set prefixes {}
foreach {prefix group colour text} $units {
    lappend prefixes $prefix
    set group_of($prefix) $group
}
set neutral_colour #707070

# Clock-tree and memory clock buffers, then repair and port buffers
set clock_pattern  {^clkbuf_|_clock_buffer}
set repair_pattern {^(rebuffer|hold|input|output|load_slew|port_|split|wire|max_length)}
set unit_pattern   "^([join $prefixes |])"

# -----------------------------------------------------------------------------
# Cell classes
# -----------------------------------------------------------------------------

set macros  {}
set pending {}
set spare_boxes {}
set spares_used {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master getType] ne "CORE"} continue

    set name [$inst getName]
    if {[regexp "^(${::spare_prefix}\[^_\]+)_" $name -> group]} {
        set box [$inst getBBox]
        dict lappend spare_boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend spares_used [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                break
            }
        }
        continue
    }
    set id   [$inst getId]
    set cell($id) $inst
    if {[regexp $clock_pattern $name]} {
        set neutral($id) clock
        continue
    }
    set graph($id) 1
    if {[regexp $repair_pattern $name]} {
        set neutral($id) repair
        lappend pending $id
    } elseif {[regexp $unit_pattern $name -> prefix]} {
        set unit($id) $prefix
    } else {
        lappend pending $id
    }
}
set seeds [array size unit]

# -----------------------------------------------------------------------------
# Gates without a unit name
# -----------------------------------------------------------------------------

# Synthesis flattened the design, so most gates carry only a number. Each
# takes the unit that most of its neighbours on signal nets have, in rounds
# from the named registers outwards. Nets of wider fanout (resets, scan
# enable, broadcast controls) would tie unrelated units and are skipped.
set fanout_limit 16

set net_count 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set members {}
    foreach iterm [$net getITerms] {
        set id [[$iterm getInst] getId]
        if {[info exists graph($id)]} { lappend members $id }
    }
    set members [lsort -integer -unique $members]
    if {[llength $members] < 2 || [llength $members] > $fanout_limit} continue
    set net_members($net_count) $members
    foreach id $members { lappend nets_of($id) $net_count }
    incr net_count
}

set rounds 0
while {[llength $pending]} {
    set found {}
    set rest  {}
    foreach id $pending {
        set votes {}
        if {[info exists nets_of($id)]} {
            foreach net $nets_of($id) {
                foreach other $net_members($net) {
                    if {[info exists unit($other)]} { dict incr votes $unit($other) }
                }
            }
        }
        if {![dict size $votes]} {
            lappend rest $id
            continue
        }
        set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $votes]]
        lappend found $id [lindex $ranked 0]
    }
    if {![llength $found]} break
    foreach {id prefix} $found { set unit($id) $prefix }
    set pending $rest
    incr rounds
}
foreach id $pending { set neutral($id) unreached }

# -----------------------------------------------------------------------------
# Census
# -----------------------------------------------------------------------------

foreach prefix $prefixes { set count($prefix) 0 }
foreach {id prefix} [array get unit] {
    if {![info exists neutral($id)]} { incr count($prefix) }
}
foreach kind {clock repair unreached} { set count($kind) 0 }
foreach {id kind} [array get neutral] { incr count($kind) }

puts [format "picture: %d cells, %d named, %d assigned through the netlist in %d rounds" \
    [array size cell] $seeds [expr {[array size unit] - $seeds}] $rounds]
foreach name [concat $prefixes clock repair unreached] {
    puts [format "picture: %-12s %6d" $name $count($name)]
}

# -----------------------------------------------------------------------------
# Display
# -----------------------------------------------------------------------------

gui::set_display_controls "Layers/*"             visible false
gui::set_display_controls "Nets/*"               visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/Pins"     visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# The macros show their M4 blockage, which covers the whole macro.
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M4" color   #2c2c44

foreach {id prefix} [array get unit] {
    if {![info exists neutral($id)]} {
        gui::highlight_inst [$cell($id) getName] $group_of($prefix)
    }
}

# No highlight group is grey. Neutral cells are drawn as the boxes of a
# region made for the picture alone, as a region takes any colour.
# A fence of the layout would be drawn the same way, so it is removed first.
foreach fence [$block getRegions] {
    odb::dbRegion_destroy $fence
}
gui::set_display_controls "Misc/Regions" color $neutral_colour
set region [odb::dbRegion_create $block picture_neutral]
foreach id [array names neutral] {
    set box [$cell($id) getBBox]
    odb::dbBox_create $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# -----------------------------------------------------------------------------
# Labels and legend
# -----------------------------------------------------------------------------

# Macros outlined by selection
foreach macro $macros {
    set label [$macro getName]
    gui::selection_add_inst $label
    if {[regexp {^u_(bank|line)_?(.)} $label -> kind index]} {
        set label "$kind [string toupper $index]"
    }
    set box [$macro getBBox]
    add_label -position [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                              [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
        -color white -size 11 $label
}

# Spare groups, logic and register, marked at their centres
set spare_marks {g "\u25a1" r "\u25c6"}
set spare_colour #ffffff
dict for {group boxes} $spare_boxes {
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set x [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
    set y [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    set kind [string index [string range $group [string length $::spare_prefix] end] 0]
    add_label -position [list $x $y] -color $spare_colour -size 9 [dict get $spare_marks $kind]
}
puts "picture: [dict size $spare_boxes] spare groups marked"

# Spares whose output drives a net, those of a metal-only change
set spare_used_colour #ffd000
foreach point $spares_used {
    lassign $point x y
    add_label -position [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -color $spare_used_colour -size 6 "\u25cf"
}
puts "picture: [llength $spares_used] spare cells in use marked"

lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
set legend {}
foreach {prefix group colour text} $units {
    lappend legend $colour "$text ($prefix)"
}
lappend legend $neutral_colour "clock tree, repair and port buffers"
lappend legend $spare_colour "spare groups: \u25a1 logic, \u25c6 register"
if {[llength $spares_used]} {
    lappend legend $spare_used_colour "spare cells in use (\u25cf)"
}
lappend legend {} [format "%s final layout, %.2f x %.2f um" $level [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]

set columns 4
set column_width [expr {($die_x1 - $die_x0) / $columns}]
set row_height 5.0
set index 0
foreach {colour text} $legend {
    set x [expr {$die_x0 + ($index % $columns) * $column_width}]
    set y [expr {$die_y0 - 4.5 - ($index / $columns) * $row_height}]
    if {$colour ne ""} {
        add_label -position [list $x $y] -anchor "left center" -color $colour -size 12 "\u25a0"
    }
    add_label -position [list [expr {$x + 5.5}] $y] -anchor "left center" -color #d8d8d8 -size 10 $text
    incr index
}
set legend_rows [expr {($index + $columns - 1) / $columns}]

# -----------------------------------------------------------------------------
# Image
# -----------------------------------------------------------------------------

set margin 2.0
set area [list [expr {$die_x0 - $margin}] [expr {$die_y0 - 5.0 - $legend_rows * $row_height}] \
               [expr {$die_x1 + $margin}] [expr {$die_y1 + $margin}]]
set picture [file normalize $::env(CVF_IMAGE_OUT)]
file delete $picture
save_image -area $area -width $::env(CVF_IMAGE_WIDTH) $picture
if {![file exists $picture]} { error "picture: $picture was not written" }
