source flow/route_common.tcl
load_corners 5_1_route_global
read_constraints 1
set report $reports/5_2_route_detail.txt
file delete $report

set route_options [list -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
    -or_seed $route_seed -verbose 1]
detailed_route -output_drc $reports/5_2_route_drc.rpt {*}$route_options

# antennas left on the wires get diodes, and the changed nets are routed again
for {set round 0} {$round < $antenna_rounds} {incr round} {
    if {![check_antennas]} {
        break
    }
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $reports/5_2_route_drc.rpt {*}$route_options
}
check_antennas -report_file $reports/5_2_antennas.txt

global_connect
check_supplies
save_stage 5_2_route_detail

# timing on each corner's extracted wires; the database is written first, since extraction drops the router's patches
extract_corners 5_2_route_detail
report_corners 5_2_route_detail $report
measure_clock $clock_port $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_2_electrical.txt
