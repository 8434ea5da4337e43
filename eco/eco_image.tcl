source flow/settings.tcl
set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow"}]
read_lef $tech_lef
read_lef $cell_lef
foreach view [lsort [glob $tech_dir/sky130_sram_*.lef]] {
    read_lef $view
}
read_def $results/final.def
set block [ord::get_db_block]
set added [lmap inst [$block getInsts] {expr {[string match eco_* [$inst getName]] ? $inst : [continue]}}]
set xs {}
set ys {}
foreach inst $added {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}

# the window: the new cells with 40 um round them
set margin [expr {40 * [$block getDbUnitsPerMicron]}]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {expr {$value / double([$block getDbUnitsPerMicron])}}]

# the new cells and every net on them, over the cells and macros round them
foreach inst $added {
    select -type Inst -name [$inst getName] -highlight 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            select -type Net -name [$net getName] -highlight 1
        }
    }
}
set shown {}
foreach option {Tracks/Pref Tracks/Non\ Pref Nets/Power Nets/Ground Nets/Signal Nets/Clock Misc/Instances/Pins} {
    lappend shown -display_option [list $option false]
}
save_image -area $area -width $::env(IMAGE_WIDTH) {*}$shown $::env(IMAGE_FILE)
exit
