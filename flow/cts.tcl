source flow/route_common.tcl
source flow/clock_tree.tcl
load_corners 3_3_place_detail
read_constraints
file delete $reports/4_1_cts.txt

set block [ord::get_db_block]
set db [ord::get_db]
set site_width [database_units 0.46]
set row_height [database_units 2.72]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set trunk_master [$db findMaster $trunk_buffer]

proc add_cell {name master x y input {input_pin A} {output_pin X}} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    # the net gets its own name: netlist readers refuse a net named like a cell
    set net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm $input_pin] connect $input
    [$inst findITerm $output_pin] connect $net
    return $inst
}

proc move_loads {loads net} {
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}

proc loads_of {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# the tree's cells and nets, sinks aside, kept from repairs or opened for balancing
proc keep_tree {keep} {
    global clock_port
    lassign [clock_network $clock_port] clock_pins trunk_nets sinks clock_nets
    set command [expr {$keep ? "set_dont_touch" : "unset_dont_touch"}]
    set sink_cells [lsort -unique [lmap pin $sinks {lindex [split $pin /] 0}]]
    foreach name [lsort -unique [lmap pin $clock_pins {lindex [split $pin /] 0}]] {
        if {[lsearch -sorted -exact $sink_cells $name] < 0} {
            $command [get_cells $name]
        }
    }
    foreach net $clock_nets {
        $command [get_nets [$net getName]]
    }
}

proc centre_of {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# unit gates
set unit_gates {}
foreach inst [$block getInsts] {
    if {[string match $unit_gate_pattern.* [$inst getName]] && [string match *clkp* [[$inst getMaster] getName]]} {
        lappend unit_gates $inst
    }
}
set unit_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $unit_gates]
if {[llength $unit_gates] != 9} {
    stop "found [llength $unit_gates] unit clock gates, not 9"
}
set clock_net [[$block findBTerm $clock_port] getNet]
foreach gate $unit_gates {
    if {[[$gate findITerm CLK] getNet] ne $clock_net} {
        stop "[$gate getName] is not clocked from the $clock_port port"
    }
}

# far ways without a leaf stage, when the flow asks for them
if {[info exists ::env(LEAFLESS_LIST)]} {
    source flow/leafless_tree.tcl
    set leafless [convert_leafless $leafless_file]
}

# trunk: inverters beside the pin drive open wires north through the gap to the root inverters, which
# drive the unit gates; the root sits low in the central band, so that the south strip's registers are
# not reached by way of the die's centre
set pin_box [lindex [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set free_loads [loads_of $clock_net]
set inverter_master [$db findMaster $tree_inverter]
set core [$block getCoreArea]
set pin_cells {}
for {set index 0} {$index < $trunk_count} {incr index} {
    lappend pin_cells [add_cell clock_trunk_pin_$index $inverter_master $pin_x [expr {[$core yMin] + ($index + 1) * $row_height}] $clock_net A Y]
}
set root_x $pin_x
set root_y [database_units $root_height]
set root_master [$db findMaster $root_inverter]
set root_cell [add_cell clock_trunk_root $root_master $root_x $root_y [[[lindex $pin_cells 0] findITerm Y] getNet] A Y]
set root_net [[$root_cell findITerm Y] getNet]
set trunk_cells [concat $pin_cells [list $root_cell]]

# the unit gates stand in a block of three by three around the root, the free branch's head beside them
lassign $unit_gate_spacing step_x step_y
set index 0
foreach gate $unit_gates {
    set x [expr {$root_x + ($index % 3 - 1) * [database_units $step_x]}]
    set y [expr {$root_y + ($index / 3 - 1) * [database_units $step_y] + $row_height * 2}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $root_net
    incr index
}
set free_loads [lmap iterm $free_loads {expr {[string match *clkp* [[[$iterm getInst] getMaster] getName]] && [lsearch -exact $unit_gates [$iterm getInst]] >= 0 ? [continue] : $iterm}}]

# leaves: each row gate drives its registers through copies of itself, and registers and macros
# straight on a branch get a leaf buffer in the gates' place, so that every way down has the same count
# of cells; the trunk ends at the leaf drivers
set ::clock_tree_cells {}
set ::repeater_count 0
set free_head [drive_pins clock_free_head $trunk_master [expr {$root_x + [database_units 40]}] $root_y {}]
[lindex $free_head 2] connect $root_net
set free_net [[[[lindex $free_head 2] getInst] findITerm X] getNet]
move_loads $free_loads $free_net
set sources [concat [lmap gate $unit_gates {[$gate findITerm GCLK] getNet}] [list $free_net]]
set index 0
foreach source $sources {
    set items {}
    set direct {}
    set bare {}
    foreach iterm [loads_of $source] {
        set inst [$iterm getInst]
        if {[string match *clkp* [[$inst getMaster] getName]]} {
            lappend items {*}[build_gate_copies $inst]
        } elseif {[info exists leafless] && [dict exists $leafless [$inst getName]/[[$iterm getMTerm] getName]]} {
            lappend bare [pin_point $iterm]
        } else {
            lappend direct [pin_point $iterm]
        }
    }
    set group_index 0
    foreach group [expr {[llength $direct] ? [clusters_of $direct $leaf_load] : {}}] {
        lassign [centroid $group] x y
        lappend items [drive_pins clock_branch${index}_leaf_$group_index [leaf_master [load_of $group]] $x $y [lmap item $group {lindex $item 2}]]
        incr group_index
    }
    set driver [lindex [$source getITerms] [lsearch -exact [lmap iterm [$source getITerms] {$iterm isOutputSignal}] 1]]
    lassign [pin_point $driver] x y
    set heads [build_branch clock_branch$index $items $x $y $bare]

    # a gate drives a few heads, and further heads hang on copies of it. The heads are taken in order of
    # the direction of their loads, so that each copy serves one direction, and the copy and its heads
    # stand a little way out from the root that way: the trunk wires then leave the root over a ring
    # rather than from one point, where the router could not fit their double width and spacing.
    set source_cell [$driver getInst]
    set gate [string match *clkp* [[$source_cell getMaster] getName]]
    lassign [$source_cell getLocation] x y
    set ordered {}
    foreach head $heads {
        set loads [lmap iterm [loads_of [[output_of [$head getInst]] getNet]] {pin_point $iterm}]
        lassign [centroid $loads] load_x load_y
        lappend ordered [list [expr {atan2($load_y - $y, $load_x - $x)}] $head]
    }
    set heads [lmap entry [lsort -real -index 0 $ordered] {lindex $entry 1}]
    set copies 0
    set per_driver [expr {$gate ? $heads_per_gate : $heads_per_buffer}]
    for {set first 0} {$first < [llength $heads]} {incr first $per_driver} {
        set chunk [lrange $heads $first [expr {$first + $per_driver - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach head $chunk {
            lassign [centroid [lmap iterm [loads_of [[output_of [$head getInst]] getNet]] {pin_point $iterm}]] load_x load_y
            set length [expr {max(1.0, hypot($load_x - $x, $load_y - $y))}]
            set sum_x [expr {$sum_x + ($load_x - $x) / $length}]
            set sum_y [expr {$sum_y + ($load_y - $y) / $length}]
        }
        set length [expr {max(1e-6, hypot($sum_x, $sum_y))}]
        set place_x [expr {round($x + [database_units $root_ring] * $sum_x / $length)}]
        set place_y [expr {round($y + [database_units $root_ring] * $sum_y / $length)}]
        set net $source
        if {$first > 0} {
            set copy [odb::dbInst_create $block [$source_cell getMaster] [$source_cell getName]_copy_[incr copies]]
            set net [odb::dbNet_create $block [$copy getName]_out]
            [$copy findITerm [expr {$gate ? "GCLK" : "X"}]] connect $net
            [$copy findITerm [expr {$gate ? "CLK" : "A"}]] connect $root_net
            if {$gate} {
                [$copy findITerm GATE] connect [[$source_cell findITerm GATE] getNet]
                [$copy findITerm SCE] connect [[$source_cell findITerm SCE] getNet]
            }
            lappend ::clock_tree_cells $copy
        } else {
            set copy $source_cell
        }
        $copy setLocation $place_x $place_y
        $copy setPlacementStatus PLACED
        set offset 1
        foreach head $chunk {
            $head connect $net
            [$head getInst] setLocation $place_x [expr {$place_y + $offset * $row_height}]
            set offset [expr {$offset > 0 ? -$offset : 1 - $offset}]
        }
    }
    puts "clock branch $index: [llength $items] leaf drivers, [llength $heads] heads, [expr {$copies + 1}] drivers at the root"
    incr index
}
# the root inverter is copied until each copy drives a few gates, the copies shared among the trunks
set root_loads [lmap iterm [loads_of $root_net] {pin_point $iterm}]
set root_groups [expr {int(ceil([llength $root_loads] / double($root_fanout)))}]
set root_loads [lsort -integer -index 0 $root_loads]
for {set group 1} {$group < $root_groups} {incr group} {
    set first [expr {$group * [llength $root_loads] / $root_groups}]
    set last [expr {($group + 1) * [llength $root_loads] / $root_groups - 1}]
    set pin_cell [lindex $pin_cells [expr {$group % $trunk_count}]]
    set copy [add_cell clock_trunk_root_$group $root_master $root_x [expr {$root_y - $group * $row_height}] [[$pin_cell findITerm Y] getNet] A Y]
    move_loads [lmap item [lrange $root_loads $first $last] {lindex $item 2}] [[$copy findITerm Y] getNet]
    lappend trunk_cells $copy
}
set trunk_cells [concat $trunk_cells $::clock_tree_cells]
puts "clock tree: [llength $::clock_tree_cells] cells by hand, $::repeater_count repeaters, $root_groups root inverters"

detailed_placement

# the register clock gets the builder's tree
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [get_nets -of_objects [get_ports reg_clk]] -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# buffers and gates below the trunk with too slow an edge at their loads are doubled; the sinks' edge
# is held well under the limit at ss, since the typical corner allows them only 150 ps
for {set round 0} {$round < $split_rounds} {incr round} {
    lassign [clock_network $clock_port] clock_pins trunk_nets sinks clock_nets
    set sink_cells [lsort -unique [lmap pin $sinks {lindex [split $pin /] 0}]]
    set tree_cells [lmap name [lsort -unique [lmap pin $clock_pins {lindex [split $pin /] 0}]] {
        expr {[string match clock_trunk* $name] || [lsearch -sorted -exact $sink_cells $name] >= 0 ? [continue] : [$block findInst $name]}
    }]
    set split [split_slow_drivers $tree_cells $split_slew $sink_split_slew]
    puts "slow drivers doubled, round $round: $split"
    if {!$split} break
    detailed_placement
    estimate_parasitics -placement
}

if {[info exists leafless]} {
    judge_leafless
}

# branches that come out early are delayed where their whole subtree is early, in a few rounds, up to
# a gap below the latest arrival of the tree as built
set latest [latest_arrival $clock_net $slow_corner $clock_port]
puts "tree as built: latest arrival [format %.3f $latest] ns"
for {set round 0} {$round < $balance_rounds} {incr round} {
    set added [balance_tree $clock_net $slow_corner $clock_port [expr {$latest - $balance_gap}] [expr {$latest - $skew_aim}]]
    puts "balance round $round: $added delay cells"
    if {!$added} break
    detailed_placement
    estimate_parasitics -placement
}

# later repairs keep the tree as it stands
keep_tree 1
lassign [clock_network $clock_port] clock_pins trunk_nets sinks clock_nets

# trunk nets of both trees, from the pin to the last buffer level, on met3 and met4 at double width
# and spacing
foreach port [list $clock_port reg_clk] {
    foreach net [lindex [clock_network $port] 1] {
        assign_ndr -ndr $trunk_rule -net [$net getName]
    }
}
report_corners 4_1_tree $reports/4_1_cts.txt
measure_clock $clock_port $reports/4_1_cts.txt

# port budgets count from the mean arrival of the built tree
read_constraints 1
estimate_parasitics -placement
report_corners 4_1_budgets $reports/4_1_cts.txt

# every switching port gets a buffer of its own, which later repairs keep
buffer_ports -buffer_cell $port_buffer
foreach port [get_ports *] {
    set net [get_nets -quiet -of_objects $port]
    if {![llength $net] || [get_full_name $port] in [concat $clock_port reg_clk $constant_ports]} continue
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[regexp {__(buf|clkbuf)_} [get_property [get_cells -of_objects $pin] ref_name]]} {
            set_dont_touch [get_cells -of_objects $pin]
        }
    }
}

# the scan enable and test mode are constant under case analysis, which repair leaves alone; the
# gate copies load their nets, so these are repaired once with the case analysis lifted
unset_case_analysis [get_ports $constant_ports]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_constraints 1
estimate_parasitics -placement

# The core reset reaches thousands of reset pins through a long chain of repair buffers, and the few
# logic inputs that it also drives, among them the unit gates' enables, sit at the chain's far end; a
# unit gate's clock comes early, so that path missed its gating check by 1.2 ns. These inputs get a
# buffer of their own, fed from the reset bypass mux.
set reset_driver [[[$block findInst $core_reset_mux] findITerm X] getNet]
set pending [list $reset_driver]
set taps {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(load_slew|rebuffer)} [$inst getName]] && [regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm X] getNet]
        } elseif {[[$iterm getMTerm] getName] ni {RESET_B SET_B}} {
            lappend taps $iterm
        }
    }
}
if {[llength $taps]} {
    lassign [centroid [lmap iterm $taps {pin_point $iterm}]] x y
    set tap_buffer [drive_pins core_reset_taps [$db findMaster $reset_tap_buffer] $x $y $taps]
    [lindex $tap_buffer 2] connect $reset_driver
}
puts "core reset: [llength $taps] logic inputs on a buffer of their own"
estimate_parasitics -placement

# data repair at both corners, then legal rows
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
measure_clock $clock_port $reports/4_1_cts.txt

# legalizing the repairs moves tree cells, so the branches are balanced again and the new
# delay cells join the tree's rule
keep_tree 0
set latest [latest_arrival $clock_net $slow_corner $clock_port]
for {set round 0} {$round < $balance_rounds} {incr round} {
    set added [balance_tree $clock_net $slow_corner $clock_port [expr {$latest - $balance_gap}] [expr {$latest - $skew_aim}]]
    puts "balance after repair, round $round: $added delay cells"
    if {!$added} break
    detailed_placement
    estimate_parasitics -placement
}
keep_tree 1
foreach port [list $clock_port reg_clk] {
    foreach net [lindex [clock_network $port] 1] {
        assign_ndr -ndr $trunk_rule -net [$net getName]
    }
}

check_placement -verbose
report_corners 4_1_repaired $reports/4_1_cts.txt
measure_clock $clock_port $reports/4_1_cts.txt

global_connect
check_macros
check_supplies
save_stage 4_1_cts
