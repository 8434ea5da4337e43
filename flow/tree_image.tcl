source flow/settings.tcl
set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow"}]
read_lef $tech_lef
read_lef $cell_lef
foreach view [lsort [glob $tech_dir/sky130_sram_*.lef]] {
    read_lef $view
}
read_def $results/$::env(IMAGE_STAGE).def
set block [ord::get_db_block]

# the clk tree from its port: buffers, inverters and gates pass it on; a net that feeds tree cells only
# is a trunk net, shown as a clock net, and the tree's cells are highlighted
set pending [list [[$block findBTerm clk] getNet]]
set seen [dict create]
set cells {}
set trunk 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set next ""
        if {[string match *clkp* $master]} {
            set next [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    set next [$output getNet]
                }
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            set leaf 1
        } else {
            lappend cells $inst
            lappend pending $next
        }
    }
    if {!$leaf} {
        $net setSigType CLOCK
        incr trunk
    }
}
set tree [dict create]
foreach inst $cells {
    dict set tree [$inst getName] 1
}
puts "clk tree: [dict size $tree] cells, $trunk trunk nets"

# other standard cells are taken out of this copy, so that the tree's cells stand out
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $tree [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}

# the trunk nets and the tree's cells over the macros
set options {}
foreach option {Tracks/Pref Tracks/Non\ Pref Nets/Signal Nets/Power Nets/Ground Nets/Reset Nets/Tie\ off Nets/Scan Nets/Analog Misc/Instances/Pins} {
    lappend options -display_option [list $option false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
