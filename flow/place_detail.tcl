source flow/common.tcl
load_stage 3_2_scan_chains
read_sdc constraints/func.sdc
estimate_with_rules $slow_rc_rules
set_routing_layers -signal $signal_layers -clock $clock_layers

# every cell keeps a site free on each side, for the pin wiring where the centre is crowded; tie
# cells keep their own padding, against a well rule
set_placement_padding -global -left $cell_padding -right $cell_padding
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding

# slew, load and fanout repair on the placed wires, then legal rows
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

check_macros
check_supplies
save_stage 3_3_place_detail
