# a heavy load on the net of one sram clock pin makes its edge slow and late
set_load 1.0 [get_nets -of_objects [get_pins u_lookup.u_descriptor.u_macro/clk0]]

# the net from the clock port loses the trunk rule
[[[ord::get_db_block] findBTerm clk] getNet] setNonDefaultRule NULL

# an inverter added in front of one register's clock pin gives it the falling edge
set block [ord::get_db_block]
set register [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {expr {[string match *__sdfxtp_1 [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}] u_tracker.*] 0]
set clock_pin [[$block findInst $register] findITerm CLK]
set clock_net [$clock_pin getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_1] fault_inverter]
$inverter setLocation {*}[[$block findInst $register] getLocation]
$inverter setPlacementStatus PLACED
set inverted_net [odb::dbNet_create $block fault_inverter_out]
$clock_net setDoNotTouch 0
$clock_pin disconnect
$clock_pin connect $inverted_net
[$inverter findITerm A] connect $clock_net
[$inverter findITerm Y] connect $inverted_net
