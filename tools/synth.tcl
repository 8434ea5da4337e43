if {[llength $argv] < 5} {
    error "usage: gatesyn tools/synth.tcl TOP NETLIST HINTS_DIR REPORT_DIR SOURCES.."
}
lassign $argv top netlist hints reports
set sources [lrange $argv 4 end]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $::env(FLOW_HOME)/platforms/sky130hd
set tech build/tech

set_thread_count 8

# libraries: the slow corner first, since it sets the units, then the SRAM run-time views
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view [lsort [glob $tech/sky130_sram_*.lib]] {
    read_liberty $view
}

# with the layout's wires, not the library's wire load model
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach view [lsort [glob $tech/sky130_sram_*.lef]] {
    read_lef $view
}

# scan flops are swapped in after the floorplan, so synthesis keeps to plain flops that have a scan twin
set_dont_use {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe*
}

# registers pair by name with the RTL for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# row clock gates of at most 40 flops each; the unit gates of the RTL stay as written
set_clock_gating -cells {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4} -max_bits 40

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $hints/stages
write_hints $hints
write_netlist $netlist

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 10 > $reports/synth_paths.txt
