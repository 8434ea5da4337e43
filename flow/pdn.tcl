source flow/common.tcl
load_stage 2_2_pins

# taps, with no rows under the macro halos
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# supplies: cell rails and wells, and the SRAM rings
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# core grid: met1 rails, met4 straps outside the macros, met5 straps across the whole core, fed at the east and west edges
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# the met5 straps land on the vertical met4 ring of each SRAM
define_pdn_grid -name srams -voltage_domains CORE -macro -default -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}

pdngen

# the SoC joins the met5 straps at the west and east edges only, so each strap's pin keeps its two end
# squares and loses the shape along its length, which would feed the whole strap in the drop analysis
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach net [list $power_net $ground_net] {
    set bterm [$block findBTerm $net]
    set ends {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getDX] <= 2 * $met5_width * $units} {
                lappend ends [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    foreach end $ends {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin {*}$end
        $bpin setPlacementStatus FIRM
    }
    puts "$net: [llength $ends] pin squares at the strap ends"
}

check_supplies
save_stage 2_3_pdn
