source flow/route_common.tcl
load_corners 9_0_start
read_constraints 1
set block [ord::get_db_block]
set report $reports/9_1_reroute_global.txt
file delete $report

# every cell as it stands, for the detailed route's comparison
set file [open $reports/9_1_cells.tsv w]
foreach inst [$block getInsts] {
    puts $file [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] "\t"]
}
close $file

# every routed wire off; the supply grid is special wiring and stays
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "reroute: wires of $cleared nets removed, [llength [$block getInsts]] cells kept"

# one route of all nets, with the flow's adjustments and the clock nets on the clock layers
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_iterations 100 -congestion_report_file $reports/9_1_congestion.rpt -verbose

# overflow against the adjusted capacity, summed over the congestion report's entries
set overflow 0
set entries 0
set channel [open $reports/9_1_congestion.rpt]
foreach line [split [read $channel] "\n"] {
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
        incr overflow $tracks
        incr entries
    }
}
close $channel
set line "9_1_reroute_global: overflow $overflow tracks against the adjusted capacity, in $entries entries of the congestion report"
puts $line
set file [open $report a]
puts $file $line
close $file

estimate_parasitics -global_routing
report_corners 9_1_reroute_global $report
measure_clock $clock_port $report
save_stage 9_1_reroute_global
