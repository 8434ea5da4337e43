source flow/settings.tcl
set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow"}]
read_lef $tech_lef
read_lef $cell_lef
foreach view [lsort [glob $tech_dir/sky130_sram_*.lef]] {
    read_lef $view
}
read_def $results/$::env(IMAGE_STAGE).def

# cells and macros alone: the power grid, tracks and pin markers would cover them
set hidden {}
foreach option {Tracks/Pref Tracks/Non\ Pref Layers/met1 Layers/met2 Layers/met3 Layers/met4 Layers/met5 Misc/Instances/Pins} {
    lappend hidden -display_option [list $option false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$hidden $::env(IMAGE_FILE)
