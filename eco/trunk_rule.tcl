source flow/route_common.tcl

# the widened layout, read from its DEF onto the libraries of release 1.2's stage
set candidate $::env(TRUNK_CANDIDATE)
load_libraries
read_def $::env(TRUNK_DEF)
set block [ord::get_db_block]

# the widening changes wires only: every net stays connected, no rule is broken, no antenna appears
set opens [count_wiring_faults]
if {$opens} {
    stop "$opens wiring faults after widening"
}
drt::check_drc -output_file $reports/8_1_drc.rpt
set markers 0
foreach category [$block getMarkerCategories] {
    incr markers [$category getMarkerCount]
}
if {$markers} {
    stop "$markers design rule violations after widening, see $reports/8_1_drc.rpt"
}
if {[check_antennas -report_file $reports/8_1_antennas.txt]} {
    stop "antenna violations after widening, see $reports/8_1_antennas.txt"
}
global_connect
check_supplies

write_db $results/$candidate.odb
write_def $results/$candidate.def

# the layout with the kit's cell and sram views
set sram_gds [lmap lef [lsort [glob $tech_dir/sky130_sram_*.lef]] {
    file join $::env(PDK_ROOT) sky130A/libs.ref/sky130_sram_macros/gds [file rootname [file tail $lef]].gds
}]
set lefs [concat [list $tech_lef $cell_lef] [lsort [glob $tech_dir/sky130_sram_*.lef]]]
set gds [concat [list $platform_dir/gds/sky130_fd_sc_hd.gds] $sram_gds]
exec klayout -zz -r flow/merge_gds.py -rd def=$results/$candidate.def -rd out=$results/$candidate.gds \
    -rd tech=$platform_dir/sky130hd.lyt -rd lefs=$lefs -rd gds=$gds >@ stdout 2>@ stderr
