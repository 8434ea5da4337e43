source flow/common.tcl
load_stage 2_1_floorplan

# the central band runs between the two macro rows, less their halos
set band_low 0
set band_high 1e9
foreach path $south_macros {
    set band_low [expr {max($band_low, [microns [[[find_macro $path] getBBox] yMax]] + $macro_halo)}]
}
foreach path $north_macros {
    set band_high [expr {min($band_high, [microns [[[find_macro $path] getBBox] yMin]] - $macro_halo)}]
}

proc port_names {patterns} {
    return [lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]]
}

# each bus stays together and in order along its edge
proc group_buses {names} {
    set buses [dict create]
    foreach name $names {
        dict lappend buses [regsub {\[\d+\]$} $name ""] $name
    }
    dict for {bus bits} $buses {
        if {[llength $bits] > 1} {
            set_io_pin_constraint -group -order -pin_names $bits
        }
    }
}

# axi ports within the central band, register port north, clock, reset and scan south
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:$band_low-$band_high
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:$band_low-$band_high
set_io_pin_constraint -pin_names [port_names $north_pins] -region top:*
set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:*
group_buses [port_names [concat $west_pins $east_pins $north_pins $south_pins]]

# the clock enters at the gap between two south macros, next to the centre line
lassign $clock_pin_gap west east
set gap_low [expr {[microns [[[find_macro $west] getBBox] xMax]] + $macro_halo}]
set gap_high [expr {[microns [[[find_macro $east] getBBox] xMin]] - $macro_halo}]
set centre [expr {[microns [[[ord::get_db_block] getDieArea] xMax]] / 2}]
set clock_x [expr {min(max($centre, $gap_low), $gap_high)}]
place_pin -pin_name $clock_pin -layer $pin_layer_vertical -location [list $clock_x 0] -force_to_die_boundary

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20
save_stage 2_2_pins
