source flow/common.tcl
load_libraries
read_verilog $results/1_synth.v
link_design $top

# core from the netlist: cells with their scan twins, macros, at the planned utilization
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {__e?df} [$master getName]]} {
            incr flops
        }
    }
}
set scan_cell_area [expr {$cell_area + $flops * $scan_area_per_flop}]

# taps count towards utilization: one site in every two tap distances of each row outside the macros
foreach library [[ord::get_db] getLibs] {
    if {[set row_site [$library findSite $site]] ne "NULL"} break
}
set site_width [microns [$row_site getWidth]]
set row_height [microns [$row_site getHeight]]
set tap_share [expr {$site_width / (2.0 * $tap_distance)}]
set core_area [expr {($macro_area * (1 - $tap_share) + $scan_cell_area) / ($utilization - $tap_share)}]
puts [format "floorplan: %d flops, cell area %.0f um2 (%.0f with scan), macro area %.0f um2, core %.0f um2" \
    $flops $cell_area $scan_cell_area $macro_area $core_area]

# a frozen outline in the settings wins over the estimate
set core_x [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_width [expr {sqrt($core_area * $aspect)}]
set core_height [expr {$core_width / $aspect}]
if {$die_width ne ""} {
    set core_width [expr {floor(($die_width - 2 * $core_x) / $site_width + 1e-6) * $site_width}]
    set core_height [expr {floor(($die_height - 2 * $core_y) / $row_height + 1e-6) * $row_height}]
}

# both macro rows must fit across the core, with room for the east end of the central band
set north_extent $north_row_x
foreach path $north_macros {
    set north_extent [expr {$north_extent + [microns [[[find_macro $path] getMaster] getWidth]] + $macro_gap}]
}
if {$die_width ne "" && $core_width < $north_extent + 100.0} {
    stop "the frozen die leaves no room for the north macro row"
}
set core_width [expr {max($core_width, $north_extent + 100.0)}]

set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]
if {$die_width eq ""} {
    set die_width [expr {$core_right + $core_x}]
    set die_height [expr {$core_top + $core_y}]
}
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list $core_x $core_y $core_right $core_top]
source $platform_dir/make_tracks.tcl
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

# a macro's top edge sits the set offset above a line of the macro grid
proc top_on_grid {top direction} {
    global macro_top_pitch macro_top_offset
    set steps [expr {($top - $macro_top_offset) / $macro_top_pitch}]
    set steps [expr {$direction eq "up" ? ceil($steps) : floor($steps)}]
    return [expr {$steps * $macro_top_pitch + $macro_top_offset}]
}

proc place_on {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# south row, port 1 up toward the central band
set south_height 0.0
foreach path $south_macros {
    set south_height [expr {max($south_height, [microns [[[find_macro $path] getMaster] getHeight]])}]
}
set south_top [top_on_grid [expr {$core_y + $south_strip + $south_height}] up]
foreach path $south_macros x $south_row_x {
    set inst [find_macro $path]
    set height [microns [[$inst getMaster] getHeight]]
    place_on $inst [expr {$core_x + round($x / $site_width) * $site_width}] [expr {$south_top - $height}] $south_orient
}

# north row, mirrored so that port 1 faces down into the central band
set north_top [top_on_grid [expr {$core_top - $north_strip}] down]
set x [expr {$core_x + $north_row_x}]
foreach path $north_macros {
    set inst [find_macro $path]
    set master [$inst getMaster]
    place_on $inst $x [expr {$north_top - [microns [$master getHeight]]}] $north_orient
    set x [expr {ceil(($x + [microns [$master getWidth]] + $macro_gap) / $site_width) * $site_width}]
}

# soft blockages keep the channels between neighbouring macros free for the wires that cross the rows
foreach row [list $south_macros $north_macros] {
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        set west [[find_macro $left] getBBox]
        set east [[find_macro $right] getBBox]
        set y_low [microns [expr {min([$west yMin], [$east yMin])}]]
        set y_high [microns [expr {max([$west yMax], [$east yMax])}]]
        create_blockage -soft -region [list [microns [$west xMax]] $y_low [microns [$east xMin]] $y_high]
    }
}

# clock trunk rule of the long-life set-up
source $tech_dir/clock_trunk_ndr.tcl

check_macros
save_stage 2_1_floorplan
