source flow/route_common.tcl
source flow/clock_tree.tcl
load_corners 5_2_route_detail
read_constraints 1
set report $reports/5_3_eco.txt
file delete $report
set block [ord::get_db_block]

# timing on the routed wires of each corner
extract_corners 5_3_before
report_corners 5_3_before $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_electrical_before.txt

# cells as they stand, to find the nets that a round touches
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $places
}

# the end of a round: new and changed cells legalized, their nets routed again
proc reroute_changes {before tag} {
    global reports signal_layers route_seed antenna_rounds antenna_diode antenna_margin
    set block [ord::get_db_block]
    # only new and resized cells move into legal sites
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # nets on cells that are new, resized or moved lose their wires and are routed again
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [llength $held] cells held, [dict size $touched] nets routed again"
    global_route -end_incremental -congestion_report_file $reports/5_3_${tag}_congestion.rpt

    set route_options [list -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
        -or_seed $route_seed -verbose 1]
    detailed_route -output_drc $reports/5_3_route_drc.rpt {*}$route_options
    for {set round 0} {$round < $antenna_rounds} {incr round} {
        if {![check_antennas]} {
            break
        }
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        detailed_route -output_drc $reports/5_3_route_drc.rpt {*}$route_options
    }
    check_antennas -report_file $reports/5_3_antennas.txt
}

set before [cell_places]

# the round: electrical repair, then setup and hold, with the global routes kept for the new cells
global_route -start_incremental

# gates and leaf buffers whose registers see too slow a clock edge on the extracted wires (a detour
# round a crowded place) get a twin for half of their loads; the nets that lost loads are routed again
lassign [clock_network $clock_port] clock_pins trunk_nets sinks clock_nets
set sink_cells [lsort -unique [lmap pin $sinks {lindex [split $pin /] 0}]]
set tree_cells [lmap name [lsort -unique [lmap pin $clock_pins {lindex [split $pin /] 0}]] {
    expr {[string match clock_trunk* $name] || [lsearch -sorted -exact $sink_cells $name] >= 0 ? [continue] : [$block findInst $name]}
}]
# the tree's nets are kept from repairs, so they are opened for the split and kept again after it,
# with the twins and their nets
set held_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
foreach net $held_nets {
    $net setDoNotTouch 0
}
set ::split_nets {}
set ::clock_tree_cells {}
set split [split_slow_drivers $tree_cells $clock_slew_limit $eco_sink_slew eco_split]
foreach net $held_nets {
    $net setDoNotTouch 1
}
foreach inst $::clock_tree_cells {
    $inst setDoNotTouch 1
    [[output_of $inst] getNet] setDoNotTouch 1
}
puts "eco: $split clock drivers split for their loads' edge: [lmap inst $::clock_tree_cells {$inst getName}]"
foreach net $::split_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
unset_case_analysis [get_ports $constant_ports]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_constraints 1
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# hold repair leaves outputs driven straight from a register; each that still misses gets a delay cell
set index 0
foreach port [get_ports -filter "direction == output" *] {
    if {[get_property $port slack_min] >= 0.0} continue
    insert_buffer -buffer_cell $port_hold_buffer -net [get_full_name [get_nets -of_objects $port]] \
        -buffer_name port_hold_$index -net_name port_hold_net_$index
    incr index
}
puts "eco: $index outputs got a delay cell for hold"

# setup again, since hold buffers on port paths take from its slack
repair_timing -setup -setup_margin $eco_setup_margin

# An input that still misses is reached through a chain that slew and timing repairs built in turns,
# where a buffer can drive nothing but the next buffer beside it (the core reset's pin, over 960 um of
# buffers to its synchronizer). Each such buffer only adds its own delay, so it is taken out, its net
# is routed again, and the timing repair runs once more.
set paired {}
set joined {}
foreach port [get_ports -filter "direction == input" *] {
    if {[get_property $port slack_max] >= 0.0} continue
    set pending [list [[$block findBTerm [get_full_name $port]] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} continue
            set out [[output_of $inst] getNet]
            lappend pending $out
            set loads [lmap load [$out getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
            if {[$inst isDoNotTouch] || [$out isDoNotTouch] || [llength $loads] != 1 || [llength [$out getBTerms]]} continue
            set next [[lindex $loads 0] getInst]
            if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$next getMaster] getName]]} continue
            set box [$inst getBBox]
            set next_box [$next getBBox]
            if {abs([$box xMin] - [$next_box xMin]) + abs([$box yMin] - [$next_box yMin]) > [database_units 20]} continue
            lappend paired [$inst getName]
            lappend joined [$net getName] [$out getName]
        }
    }
}
if {[llength $paired]} {
    remove_buffers {*}$paired
    foreach name $joined {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    repair_timing -setup -setup_margin $eco_setup_margin
}
puts "eco: [llength $paired] buffers beside the next one on missing input paths taken out: $paired"

reroute_changes $before round1

# rerouted nets can detour round crowded places, so further rounds repair the slew and load that
# the new wires miss, on their extracted values, until none is left. A repair's own reroute can
# detour again: one net of 200 um came back as 1,000 um, most of it on met1 and met2.
set electrical_rounds 4
for {set round 1} {$round <= $electrical_rounds} {incr round} {
    extract_corners 5_3_round$round
    with_output_to_variable misses {report_check_types -max_slew -max_capacitance -violators}
    puts "eco: [regexp -all VIOLATED $misses] slew and load misses after round $round"
    if {![regexp VIOLATED $misses]} {
        break
    }
    report_check_types -max_slew -max_capacitance -violators > $reports/5_3_electrical_round$round.txt
    set before [cell_places]
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    reroute_changes $before round[expr {$round + 1}]
}

global_connect
check_placement -verbose
check_supplies
save_stage 5_3_eco

extract_corners 5_3_eco
report_corners 5_3_eco $report
measure_clock $clock_port $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_electrical.txt
