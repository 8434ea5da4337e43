source flow/settings.tcl
set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow"}]
read_lef $tech_lef
read_lef $cell_lef
foreach view [lsort [glob $tech_dir/sky130_sram_*.lef]] {
    read_lef $view
}
read_def $results/$::env(IMAGE_STAGE).def

# signal wires over the cells; the supply grid and the tracks would hide them
set shown {}
foreach option {Tracks/Pref Tracks/Non\ Pref Nets/Power Nets/Ground Misc/Instances/Pins} {
    lappend shown -display_option [list $option false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$shown $::env(IMAGE_FILE)
