source flow/route_common.tcl
load_corners 4_1_cts
read_constraints 1
set report $reports/5_1_route_global.txt
file delete $report

# capacity held back for the detailed router; met5 carries the straps alone
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

global_route -congestion_iterations 100 -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 5_1_routed $report

# repair on the routes, then the changed nets again
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt
estimate_parasitics -global_routing
report_corners 5_1_repaired $report

# antenna diodes against the technology rules, the srams' inputs counted by their run-time views
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $reports/5_1_antennas.txt

estimate_parasitics -global_routing
report_corners 5_1_route_global $report
measure_clock $clock_port $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_electrical.txt

global_connect
check_supplies
save_stage 5_1_route_global
