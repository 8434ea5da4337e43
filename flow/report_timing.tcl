source flow/common.tcl
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
load_stage $stage
read_sdc constraints/$mode.sdc
estimate_with_rules $slow_rc_rules
estimate_parasitics -placement
set report $reports/${stage}_${mode}_timing.txt

# the grade in force, as the timer holds it
set held $reports/${stage}_${mode}_constraints.sdc
write_sdc $held
set in_force [open $report w]
puts $in_force "corner ss_100C_1v60, mode $mode, ideal clocks, wires estimated from placement\n"
set source [open $held]
foreach line [split [read $source] "\n"] {
    if {[regexp {^(set_timing_derate|set_max_transition|set_clock_uncertainty)} $line]} {
        puts $in_force $line
    }
}
close $source
close $in_force

# summary, limits, worst paths by group, worst paths between registers, hold
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 20 -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay max -group_path_count 200 -format end >> $report
