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

proc add_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    # the net gets its own name: netlist readers refuse a net named like a cell
    set net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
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

# trunk from the pin north through the channel; the root is the point at the centre where it ends
# on the unit gates, so the last trunk buffer drives them over the open wire
set pin_box [lindex [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set free_loads [loads_of $clock_net]
set trunk_x [expr {$pin_x - [database_units 20]}]
set previous $clock_net
set trunk_cells {}
set index 0
for {set y [database_units $trunk_start]} {$y < $centre_y - [database_units $trunk_step] / 2} {set y [expr {$y + [database_units $trunk_step]}]} {
    set buffer [add_buffer clock_trunk_$index $trunk_master $trunk_x $y $previous]
    lappend trunk_cells $buffer
    set previous [[$buffer findITerm X] getNet]
    incr index
}

# the last stage is doubled, each copy with its own wire to the root, to keep the edges at the gates sharp
set last [lindex $trunk_cells end]
lassign [$last getLocation] x y
set twin [add_buffer [$last getName]_twin $trunk_master $x [expr {$y + $row_height}] [[$last findITerm A] getNet]]
lappend trunk_cells $twin
set root_nets [list $previous [[$twin findITerm X] getNet]]

# the unit gates stand in a block of three by three around the root, the free branch's head beside them
lassign $unit_gate_spacing step_x step_y
set index 0
foreach gate $unit_gates {
    set x [expr {$centre_x + ($index % 3 - 1) * [database_units $step_x]}]
    set y [expr {$centre_y + ($index / 3 - 1) * [database_units $step_y] + $row_height * 2}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [lindex $root_nets [expr {$index % 2}]]
    incr index
}
set free_loads [lmap iterm $free_loads {expr {[string match *clkp* [[[$iterm getInst] getMaster] getName]] && [lsearch -exact $unit_gates [$iterm getInst]] >= 0 ? [continue] : $iterm}}]

# leaves: each row gate drives its registers through copies of itself, and registers and macros
# straight on a branch get a leaf buffer in the gates' place, so that every way down has the same count
# of cells, and the trunk ends at the last level of buffers above them
set ::clock_tree_cells {}
set tree_master [$db findMaster $tree_buffer]
set free_head [drive_pins clock_free_head $trunk_master [expr {$centre_x + [database_units 40]}] $centre_y {}]
[lindex $free_head 2] connect [lindex $root_nets end]
set free_net [[[[lindex $free_head 2] getInst] findITerm X] getNet]
move_loads $free_loads $free_net
set sources [concat [lmap gate $unit_gates {[$gate findITerm GCLK] getNet}] [list $free_net]]
set branches {}
set index 0
foreach source $sources {
    set items {}
    set direct {}
    foreach iterm [loads_of $source] {
        set inst [$iterm getInst]
        if {[string match *clkp* [[$inst getMaster] getName]]} {
            foreach clock [build_gate_copies $inst] {
                lappend items $clock
                [lindex $clock 2] connect $source
            }
        } else {
            lappend direct [pin_point $iterm]
        }
    }
    set group_index 0
    foreach group [clusters_of $direct $leaf_load] {
        lassign [centroid $group] x y
        lappend items [drive_pins clock_branch${index}_leaf_$group_index [leaf_master [load_of $group]] $x $y [lmap item $group {lindex $item 2}]]
        incr group_index
    }
    lassign [pin_point [lindex [$source getITerms] [lsearch -exact [lmap iterm [$source getITerms] {$iterm isOutputSignal}] 1]]] x y
    lappend branches [list $source {*}[build_levels clock_branch$index $items $x $y]]
    incr index
}

# one spoke for each group of top loads, beside the source
set index 0
foreach branch $branches {
    lassign $branch source levels top
    set driver [lindex [$source getITerms] [lsearch -exact [lmap iterm [$source getITerms] {$iterm isOutputSignal}] 1]]
    lassign [pin_point $driver] x y
    foreach group $top {
        set spoke [drive_pins clock_branch${index}_spoke_[incr spokes($index)] $tree_master $x [expr {$y + $row_height}] [lmap item $group {lindex $item 2}]]
        [lindex $spoke 2] connect $source
    }
    puts "clock branch $index: $levels upper levels, [llength $top] spokes"
    incr index
}
set trunk_cells [concat $trunk_cells $::clock_tree_cells]
puts "clock tree: [llength $::clock_tree_cells] cells by hand"

detailed_placement

# the register clock gets the builder's tree
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [get_nets -of_objects [get_ports reg_clk]] -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# branches that come out early are delayed where their whole subtree is early, in a few rounds
for {set round 0} {$round < $balance_rounds} {incr round} {
    set added [balance_tree $clock_net $slow_corner $clock_port]
    puts "balance round $round: $added delay cells"
    if {!$added} break
    detailed_placement
    estimate_parasitics -placement
}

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

# later repairs keep the tree as it stands
keep_tree 1
lassign [clock_network $clock_port] clock_pins trunk_nets sinks clock_nets

# trunk nets, from the pin to the last buffer level, on met3 and met4 at double width and spacing
foreach net $trunk_nets {
    assign_ndr -ndr $trunk_rule -net [$net getName]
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
for {set round 0} {$round < $balance_rounds} {incr round} {
    set added [balance_tree $clock_net $slow_corner $clock_port]
    puts "balance after repair, round $round: $added delay cells"
    if {!$added} break
    detailed_placement
    estimate_parasitics -placement
}
keep_tree 1
lassign [clock_network $clock_port] clock_pins trunk_nets sinks clock_nets
foreach net $trunk_nets {
    assign_ndr -ndr $trunk_rule -net [$net getName]
}

check_placement -verbose
report_corners 4_1_repaired $reports/4_1_cts.txt
measure_clock $clock_port $reports/4_1_cts.txt

global_connect
check_macros
check_supplies
save_stage 4_1_cts
