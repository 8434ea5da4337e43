# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# In scan shift mode the scan enable and the test mode are held high, so the flops take
# their scan data, every clock gate is open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source constraints/grade.sdc

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# core-clock ports: both axi ports, the reset and chains 0 to 15
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat [get_ports -filter "direction == input" {s_axi_* m_axi_*}] rst_n scan_en test_mode $core_scan_in]]
set core_outputs [get_ports [concat [get_ports -filter "direction == output" {s_axi_* m_axi_*}] $core_scan_out]]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# register-clock ports and chain 16
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n scan_in[16]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_irq scan_out[16]}]
set_input_delay {*}$register -max 10.0 $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max 10.0 $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

# clock domain crossings
# Each chain shifts on one clock, so no scan path crosses. The functional crossings keep the
# bound of the functional mode, since the two tester clocks have no fixed phase.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold has no meaning between clocks of no fixed phase; the bound above stays in force for setup.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
