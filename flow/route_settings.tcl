# timing corners, their cell libraries and their extraction rules
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set cell_libs [dict create $slow_corner $cell_lib_dir/sky130_fd_sc_hd__$slow_corner.lib $fast_corner $cell_lib_dir/sky130_fd_sc_hd__$fast_corner.lib]
set rc_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_rules [dict create $slow_corner $rc_dir/rules.openrcx.sky130A.max.calibre $fast_corner $rc_dir/rules.openrcx.sky130A.min.calibre]

# clock tree
set clock_port clk
set constant_ports {scan_en test_mode}
set core_reset_mux u_core_reset.u_bypass
set reset_tap_buffer sky130_fd_sc_hd__buf_8
set unit_gate_pattern u_*_gate
set unit_gate_spacing {12.42 5.44}
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set tree_inverter sky130_fd_sc_hd__clkinv_16
set head_cell sky130_fd_sc_hd__clkbuf_16
set root_height 700.0
set root_ring 60.0
set trunk_count 1
set root_inverter sky130_fd_sc_hd__clkinv_8
set leaf_buffers {0.03 sky130_fd_sc_hd__clkbuf_4 0.06 sky130_fd_sc_hd__clkbuf_8 1.0 sky130_fd_sc_hd__clkbuf_16}
set wire_load 0.00026
set leaf_load 0.14
set gate_load 0.045
set region_load 0.20
set upper_load 0.30
set head_load 0.20
set repeater_load 0.18
set far_distance 1000.0
set far_share 0.45
set heads_per_gate 3
set heads_per_buffer 4
set root_fanout 16
set balance_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 0.99 sky130_fd_sc_hd__clkdlybuf4s25_1 0.66 sky130_fd_sc_hd__clkdlybuf4s15_2 0.50 sky130_fd_sc_hd__clkbuf_2 0.31}
set balance_cells_heavy {sky130_fd_sc_hd__clkdlybuf4s50_2 1.29 sky130_fd_sc_hd__clkdlybuf4s25_2 0.84 sky130_fd_sc_hd__clkdlybuf4s15_2 0.68 sky130_fd_sc_hd__clkbuf_2 0.49}
set balance_gap 0.10
# branches within this of the latest arrival get no delay cell; 0.40 ns took about a thousand more,
# and the routed skew stays under the 0.6 ns limit
set skew_aim 0.45
set balance_rounds 3
set split_slew 0.33
set sink_split_slew 0.20
set split_rounds 3
# on the routed wires, a register's clock edge at ss above this is split in the ECO round; on the layout
# of c87a5ae a register clock pin's edge at ss was 1.53 to 1.86 times that at tt (sign-off's parasitics),
# so 0.22 ns at ss keeps tt under 144 ps against the 150 ps that sign-off allows there
set eco_sink_slew 0.22
set clock_slew_limit 0.40
set clock_skew_limit 0.60
set insertion_limit 3.50

# timing repair
set hold_margin 0.10
set eco_hold_margin 0.05
set eco_setup_margin 0.15
set port_hold_buffer sky130_fd_sc_hd__dlygate4sd1_1
set port_buffer sky130_fd_sc_hd__buf_4
set setup_margin 0.05
set slew_margin 10
set cap_margin 10

# routing
set layer_adjustments {met1 0.45 met2 0.35 met3 0.15 met4 0.10}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30
set antenna_rounds 3
set route_seed 0

# fill
set filler_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
