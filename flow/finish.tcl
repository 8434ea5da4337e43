source flow/route_common.tcl
load_corners 5_3_eco
read_constraints 1
set report $reports/6_1_finish.txt
file delete $report

# filler cells close the rows; decap cells are left out, since their metal can come too near the wires
filler_placement $filler_cells
global_connect
check_placement -verbose
check_macros
check_supplies
check_antennas -report_file $reports/6_1_antennas.txt
save_stage 6_1_finish
write_db $results/final.odb
write_def $results/final.def

# the layout with the kit's cell and sram views
set sram_gds [lmap lef [lsort [glob $tech_dir/sky130_sram_*.lef]] {
    file join $::env(PDK_ROOT) sky130A/libs.ref/sky130_sram_macros/gds [file rootname [file tail $lef]].gds
}]
set lefs [concat [list $tech_lef $cell_lef] [lsort [glob $tech_dir/sky130_sram_*.lef]]]
set gds [concat [list $platform_dir/gds/sky130_fd_sc_hd.gds] $sram_gds]
exec klayout -zz -r flow/merge_gds.py -rd def=$results/final.def -rd out=$results/final.gds \
    -rd tech=$platform_dir/sky130hd.lyt -rd lefs=$lefs -rd gds=$gds >@ stdout 2>@ stderr

# final timing on each corner's extracted wires
extract_corners 6_1_finish
report_corners 6_1_finish $report
measure_clock $clock_port $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_1_electrical.txt
