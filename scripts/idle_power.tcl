source flow/common.tcl
set_thread_count 4
set stage $::env(CHECK_STAGE)
set corner $::env(CHECK_CORNER)
set activity $::env(POWER_ACTIVITY)
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set cell_lib $kit_dir/lib/sky130_fd_sc_hd__$corner.lib
foreach path [list $results/$stage.odb $activity $rules $cell_lib] {
    if {![file exists $path]} {
        stop "missing $path"
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach view [lsort [glob $tech_dir/sky130_sram_*.lef]] {
    read_lef $view
}
read_liberty $cell_lib
foreach view [lsort [glob $tech_dir/sky130_sram_*.lib]] {
    read_liberty $view
}
read_db $results/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# extracted wires at the typical corner
set_cut_resistances
extract_parasitics -ext_model_file $rules
write_spef $::env(POWER_OUT).spef
read_spef $::env(POWER_OUT).spef

# the window's activity; its times are in the dump's picoseconds
read_vcd -scope $::env(POWER_SCOPE) -begin_time $::env(POWER_BEGIN) -end_time $::env(POWER_END) $activity
with_output_to_variable groups {report_power -format json -digits 4}
set file [open $::env(POWER_OUT).json w]
puts $file $groups
close $file
report_power
