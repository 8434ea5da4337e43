source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach view [lsort [glob $tech_dir/sky130_sram_*.lef]] {
    read_lef $view
}
read_def $::env(IMAGE_DEF)

# one trunk net highlighted over the wires of met3 and met4 round it
select -type Net -name $::env(IMAGE_NET) -highlight 1
set shown {}
foreach option {Tracks/Pref Tracks/Non\ Pref Misc/Instances/Pins Misc/Instances/Names Misc/Instances/Blockages} {
    lappend shown -display_option [list $option false]
}
foreach layer {li1 met1 met2 met5 mcon via via4} {
    lappend shown -display_option [list Layers/$layer false]
}
save_image -area $::env(IMAGE_AREA) -width $::env(IMAGE_WIDTH) {*}$shown $::env(IMAGE_FILE)
exit
