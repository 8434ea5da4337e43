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

# a strap of a new supply net 0.45 um beside the longest met3 segment of the first 200 ruled nets,
# inside the rule's spacing
set longest {0}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [lrange [lmap net [$block getNets] {expr {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL" ? $net : [continue]}}] 0 199] {
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met3" && [$shape xMax] - [$shape xMin] > [lindex $longest 0]} {
            set longest [list [expr {[$shape xMax] - [$shape xMin]}] [$shape xMin] [$shape yMax] [$shape xMax]]
        }
    }
}
lassign $longest length x0 top x1
set neighbour [odb::dbNet_create $block fault_neighbour]
$neighbour setSpecial
set strap [odb::dbSWire_create $neighbour ROUTED]
odb::dbSBox_create $strap [[ord::get_db_tech] findLayer met3] $x0 [expr {$top + 450}] $x1 [expr {$top + 750}] STRIPE

# a net that drives both a register's clock pin and a tree cell: a buffer on one register's clock net
# drives another register and a second buffer in front of a third
set registers [lrange [lsearch -all -inline -glob [lmap inst [$block getInsts] {expr {[string match *__sdfxtp_1 [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}] u_read_path.*] 0 2]
set leaf_net [[[$block findInst [lindex $registers 0]] findITerm CLK] getNet]
set mixed_net [odb::dbNet_create $block fault_mixed]
set driver [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1] fault_mixed_driver]
set follower [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1] fault_mixed_tree]
set follower_net [odb::dbNet_create $block fault_mixed_tree_out]
foreach inst [list $driver $follower] {
    $inst setLocation {*}[[$block findInst [lindex $registers 0]] getLocation]
    $inst setPlacementStatus PLACED
}
$leaf_net setDoNotTouch 0
[$driver findITerm A] connect $leaf_net
[$driver findITerm X] connect $mixed_net
[$follower findITerm A] connect $mixed_net
[$follower findITerm X] connect $follower_net
foreach register [lrange $registers 1 2] net [list $mixed_net $follower_net] {
    set pin [[$block findInst $register] findITerm CLK]
    [$pin getNet] setDoNotTouch 0
    $pin disconnect
    $pin connect $net
}
