source flow/common.tcl
load_stage 2_4_scan
read_sdc constraints/func.sdc
estimate_with_rules $slow_rc_rules
set_routing_layers -signal $signal_layers -clock $clock_layers

# every cell keeps a site free on each side, which leaves room for the pin wiring where the centre is
# crowded; tie cells beside some cells break a well rule, so they keep their own padding
set_placement_padding -global -left $cell_padding -right $cell_padding
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding

# the scan enable gets its own tree once the chains are stitched
set_dont_touch [get_nets $scan_enable]

# the root zone is held sparse while the cells spread; its blockage goes once they have their places,
# since the tree is built there
set root_blockage [create_blockage -region $root_zone -max_density $root_zone_density]

# cells swell where the placer's route estimate is crowded, up to 85% of the routing capacity, since
# global routing holds back 10 to 45% of each layer for the detailed router
global_placement -timing_driven -routability_driven -routability_target_rc_metric $route_target -density $place_density

odb::dbBlockage_destroy $root_blockage
check_macros
check_supplies unlegalized
save_stage 3_1_place_global
