# clocks
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]

# In functional mode the scan enable and the test mode are held low, so the flops take
# their functional data and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source constraints/grade.sdc

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# subordinate port, west edge
set_input_delay {*}$core -max 5.0 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$core -min 0.0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$core -max 5.0 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$core -min 0.0 [get_ports -filter "direction == output" s_axi_*]

# manager port, east edge
set_input_delay {*}$core -max 4.4 [get_ports -filter "direction == input" m_axi_*]
set_input_delay {*}$core -min 0.0 [get_ports -filter "direction == input" m_axi_*]
set_output_delay {*}$core -max 4.4 [get_ports -filter "direction == output" m_axi_*]
set_output_delay {*}$core -min 0.0 [get_ports -filter "direction == output" m_axi_*]

# register port, north edge
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n}]
set_input_delay {*}$register -max 25.0 $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max 25.0 [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_output_delay {*}$register -min 0.0 [get_ports {reg_ack reg_rdata[*] reg_irq}]

# core reset and test ports, south edge; chains 0 to 15 shift on clk and chain 16 on reg_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set test_inputs [get_ports [concat rst_n scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -max 10.0 $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max 10.0 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$register -max 10.0 [get_ports {scan_in[16]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$register -max 10.0 [get_ports {scan_out[16]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[16]}]

# The scan inputs reach only the flops' scan data pins, which the flops ignore while scan_en is held
# low, so their setup is not timed in this mode; equivalence with scan_en at 0 shows that no register
# takes its next state from them. Hold stays timed, and shift mode times both.
set_false_path -setup -from [get_ports scan_in*]

# The scan outputs show the last flop of each chain, a value that has no meaning outside shift mode,
# so their setup is not timed in this mode either. Hold stays timed, and shift mode times both.
set_false_path -setup -to [get_ports scan_out*]

# clock domain crossings
# The two clocks are asynchronous. Every crossing enters a two-stage synchronizer or is data held stable
# until its synchronized request is seen, so only the wire and gate delay is bounded, to one core period.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold has no meaning between asynchronous clocks; the bound above stays in force for setup.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
