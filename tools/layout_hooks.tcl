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
