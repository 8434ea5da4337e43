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

# trunk: an inverter beside the pin drives an open wire north through the gap to the root drivers, one
# for each way of the distribution's first level
set pin_box [lindex [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set free_loads [loads_of $clock_net]
set inverter_master [$db findMaster $tree_inverter]
set core [$block getCoreArea]
set pin_cell [add_cell clock_trunk_pin_0 $inverter_master $pin_x [expr {[$core yMin] + $row_height}] $clock_net A Y]
set pin_net [[$pin_cell findITerm Y] getNet]
set free_loads [lmap iterm $free_loads {expr {[lsearch -exact $unit_gates [$iterm getInst]] >= 0 ? [continue] : $iterm}}]

# leaves: each row gate drives its registers through copies of itself, and registers and macros
# straight on a branch get a leaf buffer in the gates' place; the branch levels above them
set ::clock_tree_cells {}
set sources [concat $unit_gates [list free]]
set tops {}
set direct_copies {}
set index 0
foreach source $sources {
    set loads [expr {$source eq "free" ? $free_loads : [loads_of [[$source findITerm GCLK] getNet]]}]
    set items {}
    set direct {}
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[string match *clkp* [[$inst getMaster] getName]]} {
            lappend items {*}[build_gate_copies $inst]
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
    set level_items [build_levels clock_branch$index $items $branch_levels]
    if {$unit_copy_load > 0} {
        set count 0
        foreach group [clusters_of $level_items $unit_copy_load] {
            lassign [centroid $group] x y
            set iterms [lmap item $group {lindex $item 2}]
            incr count
            if {$source eq "free"} {
                lappend direct_copies [drive_pins clock_free_$count [$db findMaster $free_driver] $x $y $iterms]
            } elseif {$count == 1} {
                [$source findITerm CLK] disconnect
                $source setLocation $x $y
                $source setPlacementStatus PLACED
                set net [[$source findITerm GCLK] getNet]
                foreach iterm $iterms {
                    $iterm disconnect
                    $iterm connect $net
                }
                lappend direct_copies [pin_point [$source findITerm CLK]]
            } else {
                set driver [drive_pins [$source getName]_copy_$count [$source getMaster] $x $y $iterms CLK GCLK]
                set copy [[lindex $driver 2] getInst]
                [$copy findITerm GATE] connect [[$source findITerm GATE] getNet]
                [$copy findITerm SCE] connect [[$source findITerm SCE] getNet]
                lappend direct_copies $driver
            }
        }
        puts "clock branch $index: [llength $items] leaf drivers, $count gate copies"
    } else {
        foreach top $level_items {
            lappend tops [linsert $top end $source]
        }
        puts "clock branch $index: [llength $items] leaf drivers"
    }
    incr index
}

# Taps: the branches' top drivers are grouped by place, each group within reach of its centre, and a
# tap driver at the centre drives one copy of the unit gate for each top driver of the group, the
# copies stacked beside it. A copy's load is then one small input and a wire of at most the reach.
# The free branch takes a buffer in the gate's place.
set tap_inputs $direct_copies
set tap_index 0
set copy_count [dict create]
foreach group [expr {[llength $tops] ? [reach_groups $tops [database_units $tap_reach]] : {}}] {
    lassign [centroid $group] x y
    set offset 1
    set copies {}
    foreach top $group {
        lassign $top top_x top_y iterm source
        set copy_y [expr {$y + $offset * $row_height}]
        set offset [expr {$offset > 0 ? -$offset : 1 - $offset}]
        dict incr copy_count $source
        set count [dict get $copy_count $source]
        if {$source eq "free"} {
            lappend copies [drive_pins clock_free_$count [$db findMaster $free_driver] $x $copy_y [list $iterm]]
        } elseif {$count == 1} {
            [$source findITerm CLK] disconnect
            $source setLocation $x $copy_y
            $source setPlacementStatus PLACED
            $iterm connect [[$source findITerm GCLK] getNet]
            lappend copies [pin_point [$source findITerm CLK]]
        } else {
            set driver [drive_pins [$source getName]_copy_$count [$source getMaster] $x $copy_y [list $iterm] CLK GCLK]
            set copy [[lindex $driver 2] getInst]
            [$copy findITerm GATE] connect [[$source findITerm GATE] getNet]
            [$copy findITerm SCE] connect [[$source findITerm SCE] getNet]
            lappend copies $driver
        }
    }
    set output [expr {[string match *inv* $tap_driver] ? "Y" : "X"}]
    lappend tap_inputs [drive_pins clock_tap_$tap_index [$db findMaster $tap_driver] $x $y [lmap copy $copies {lindex $copy 2}] A $output]
    incr tap_index
}
puts "clock taps: $tap_index, [llength $tap_inputs] loads of the distribution"

# the distribution, rooted above the pin at the loads' height
set root_x $pin_x
set root_y [database_units $root_height]
lassign [build_distribution $tap_inputs $root_x $root_y $distribution_fanouts $distribution_reach] inversions firsts

# the root drivers are inverters or buffers, whichever makes the count of inverters on every way even
foreach {name limit master} $branch_levels {
    incr inversions [string match *inv* $master]
}
if {[llength $tops]} {
    incr inversions [string match *inv* $tap_driver]
}
set root_master [$db findMaster [expr {$inversions % 2 ? $root_buffer : $root_inverter}]]
set root_output [expr {$inversions % 2 ? "X" : "Y"}]
set index 0
foreach first $firsts {
    set root [add_cell clock_trunk_root_$index $root_master $root_x [expr {$root_y + ($index % 2 ? -1 : 1) * (($index + 1) / 2) * $row_height}] $pin_net A $root_output]
    move_loads [list $first] [[$root findITerm $root_output] getNet]
    incr index
}
puts "clock tree: [llength $::clock_tree_cells] cells by hand, [llength $firsts] root drivers"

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
