# platform and kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $kit_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set tech_dir build/tech
set site unithd
set top iecc

# supplies
set power_net vccd1
set ground_net vssd1

# floorplan: the core was sized from the netlist with scan flops at 3:2 and 44%, and the die is frozen
# at that size (6.83 mm2) from the RTL freeze on
set utilization 0.44
set aspect 1.5
set scan_area_per_flop 6.256
set core_margin 10.0
set die_width 3193.78
set die_height 2137.92

# strips between the macro rows and the core edge, in um
set south_strip 60.0
set north_strip 100.0

# macro rows: instance path, orientation and west edge; north row packed from its first x
set macro_gap 150.0
set macro_halo 10.0
set macro_top_pitch 6.9
set macro_top_offset 0.8
set north_macros {u_granule_map u_descriptor u_check_tag u_check_data0}
set north_row_x 220.0
set north_orient MX
set south_macros {u_check_data1 u_check_data2 u_check_data3}
set south_row_x {60.0 893.0 1726.0}
set south_orient R0

# pins
set pin_layer_horizontal met3
set pin_layer_vertical met2
set clock_pin clk
set clock_pin_gap {u_check_data2 u_check_data3}
set west_pins {s_axi_*}
set east_pins {m_axi_*}
set north_pins {reg_*}
set south_pins {clk rst_n scan_en test_mode scan_in* scan_out*}

# power grid
set rail_width 0.48
set met4_width 1.6
# each strap lands on every rail it crosses with a via stack, and the double-width clock trunk wires on
# met3 have to pass round the stack's pad; straps 108.56 um apart (each supply every 217.12 um) cost
# those wires two vias a strap rather than at every 13.57 um
set met4_pitch 217.12
set met4_offset 13.57
set met5_width 1.6
set met5_pitch 27.2
set met5_offset 13.6

# taps
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# routing layers
set signal_layers met1-met4
set clock_layers met3-met4
set trunk_rule clock_trunk

# scan: chains 0 to 15 on clk, chain 16 on reg_clk
set scan_enable scan_en
set scan_chains {clk 16 reg_clk 1}
set scan_gate_pattern sky130_fd_sc_hd__sdlclkp_*
set scan_fanout 24
set scan_leaf_buffer sky130_fd_sc_hd__buf_4
set scan_upper_buffer sky130_fd_sc_hd__buf_8

# placement, with wire estimates from the extraction rules of the slow corner
set slow_rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
# The cells are packed to 55%, which shortens the clock's far ways. Round the clock root and over the
# mouths of u_check_data2 and u_check_data3 (x0 y0 x1 y1 in um), where the tree's cells and
# double-width wires come in after placement, a blockage allows 50% of that target; the placer reads
# it as a share of the target, and the zone ends near 20% full
set place_density 0.55
set root_zone {1350.0 500.0 2250.0 1050.0}
set root_zone_density 50
set route_target 0.85
set cell_padding 1
set tie_padding 1
set threads 8
