source flow/route_common.tcl
load_corners 9_1_reroute_global
read_constraints 1
set block [ord::get_db_block]
set report $reports/9_2_reroute_detail.txt
file delete $report

# every clock net of both clocks, trunk and leaf, routed first and giving way last
set first {}
foreach port {clk reg_clk} {
    foreach net [lindex [clock_network $port] 3] {
        lappend first [$net getName]
    }
}
puts "reroute: [llength $first] clock nets routed first"
set route_options [list -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
    -or_seed $route_seed -verbose 1 -output_drc $reports/9_2_route_drc.rpt]
route_nets_first $first $route_options

# metal only: every cell where it was, of the same master
set moved {}
set channel [open $reports/9_1_cells.tsv]
set kept [lsearch -all -inline -not [split [read $channel] "\n"] {}]
close $channel
foreach line $kept {
    lassign [split $line "\t"] name master x y orient status
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend moved "$name removed"
    } elseif {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
        lappend moved "$name changed"
    }
}
if {[llength [$block getInsts]] != [llength $kept]} {
    lappend moved "[expr {[llength [$block getInsts]] - [llength $kept]}] cells added"
}
if {[llength $moved]} {
    stop "the route changed cells: [lrange $moved 0 9]"
}

# the routed database is kept for the record whatever the checks below find; the layout is
# written only once the stage's guard has passed
global_connect
save_stage 9_2_reroute_detail

# every net connected, no rule broken, no antenna left
set opens [count_wiring_faults]
if {$opens} {
    stop "$opens wiring faults after routing"
}
# the global route's congestion markers go first, so that only the rule check's markers are counted
foreach category [$block getMarkerCategories] {
    odb::dbMarkerCategory_destroy $category
}
drt::check_drc -output_file $reports/9_2_drc.rpt
set markers 0
foreach category [$block getMarkerCategories] {
    incr markers [$category getMarkerCount]
}
if {$markers} {
    stop "$markers design rule violations after routing, see $reports/9_2_drc.rpt"
}
if {[check_antennas -report_file $reports/9_2_antennas.txt]} {
    stop "antenna violations after routing, see $reports/9_2_antennas.txt"
}
check_supplies

extract_corners 9_2_reroute_detail
report_corners 9_2_reroute_detail $report
measure_clock $clock_port $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_2_electrical.txt

# the candidate's layout with the kit's cell and sram views
set sram_gds [lmap lef [lsort [glob $tech_dir/sky130_sram_*.lef]] {
    file join $::env(PDK_ROOT) sky130A/libs.ref/sky130_sram_macros/gds [file rootname [file tail $lef]].gds
}]
set lefs [concat [list $tech_lef $cell_lef] [lsort [glob $tech_dir/sky130_sram_*.lef]]]
set gds [concat [list $platform_dir/gds/sky130_fd_sc_hd.gds] $sram_gds]
exec klayout -zz -r flow/merge_gds.py -rd def=$results/9_2_reroute_detail.def -rd out=$results/9_2_reroute_detail.gds \
    -rd tech=$platform_dir/sky130hd.lyt -rd lefs=$lefs -rd gds=$gds >@ stdout 2>@ stderr
