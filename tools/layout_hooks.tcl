# commands of the layout tool that OpenROAD lacks, behind procedures that the flow's scripts call

# wire estimates foretell extraction with the given rules file
proc estimate_with_rules {rules} {
    set_extraction_rules_file $rules
}

# nets that the global and detailed routers keep to a layer range, such as met3-met4
proc hold_net_layers {nets range} {
    if {[llength $nets]} {
        set_net_routing -layers $range [get_nets $nets]
    }
}

# opens, dead ends and rings of the routed wires, found by metal alone; returns their count
proc count_wiring_faults {} {
    return [check_wiring]
}

# detailed routing with the given nets routed first and giving way last, in the router's order
# without timing so that they keep their guides' layers and their rule's spacing; antennas are
# cured by metal alone, with no diode and no repeater
proc route_nets_first {nets options} {
    detailed_route {*}$options -first_nets $nets -no_timing -bridge_antennas
}
