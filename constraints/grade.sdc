# long-life grade: 5% OCV with a 6% aging derate on every cell delay, data and clock
set_timing_derate -late -cell_delay 1.113
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# the SRAM views are typical only, so they take 10% OCV under the aging derate
set_timing_derate -late -cell_delay 1.166 [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]

# transition limits
set_max_transition 0.75 [current_design]
set_max_transition -data_path 0.75 [all_clocks]
set_max_transition -clock_path 0.40 [all_clocks]

# uncertainty
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
