create_clock -name clk -period 12.500000 [get_ports {clk}]
set_clock_uncertainty -setup 0.375000 clk
set_clock_uncertainty -hold 0.050000 clk
set_timing_derate -early 0.950000
set_timing_derate -cell_delay -late 1.113000
set_timing_derate -net_delay -late 1.050000
set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C_lib/sky130_sram_1kbyte_1rw1r_8x1024_8}]
set_max_transition 0.750000 [current_design]
set_max_transition -clock_path 0.400000 [get_clocks {clk}]
set_max_transition -data_path 0.750000 [get_clocks {clk}]
