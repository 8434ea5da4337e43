source flow/common.tcl
source flow/route_settings.tcl

proc database_units {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

set scratch [expr {[info exists ::env(ROUTE_SCRATCH)] ? $::env(ROUTE_SCRATCH) : "build/route_scratch"}]
file mkdir $scratch

# both corners, each with its own cell library; the srams have a typical view only
proc load_corners {stage} {
    global tech_lef cell_lef tech_dir cell_libs slow_corner fast_corner results
    define_corners $slow_corner $fast_corner
    read_lef $tech_lef
    read_lef $cell_lef
    foreach view [lsort [glob $tech_dir/sky130_sram_*.lef]] {
        read_lef $view
    }
    dict for {corner lib} $cell_libs {
        read_liberty -corner $corner $lib
    }
    foreach view [lsort [glob $tech_dir/sky130_sram_*.lib]] {
        read_liberty -corner $slow_corner $view
        read_liberty -corner $fast_corner $view
    }
    read_db $results/$stage.odb
}

# both modes: functional on the corners' own scenes, scan shift on two more for its hold checks;
# estimates follow the slow corner's rules until the wires are extracted
proc read_constraints {{tree_built 0}} {
    global rc_rules cell_libs slow_corner tech_dir signal_layers clock_layers tie_padding
    set ::clock_tree_built $tree_built
    read_sdc -mode func constraints/func.sdc
    read_sdc -mode shift constraints/shift.sdc
    set srams [lsort [glob $tech_dir/sky130_sram_*.lib]]
    dict for {corner lib} $cell_libs {
        if {[lsearch -exact [lmap scene [sta::scenes] {$scene name}] shift_$corner] < 0} {
            define_scene shift_$corner -mode shift -liberty [concat [list $lib] $srams]
        }
    }
    if {$tree_built} {
        foreach mode {shift func} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode func
    estimate_with_rules [dict get $rc_rules $slow_corner]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding

    # the router's clock range left many trunk nets on met1 and met2, so each is held to the clock layers
    if {$tree_built} {
        global clock_port
        foreach port [list $clock_port reg_clk] {
            set trunk [lindex [clock_network $port] 1]
            hold_net_layers [lmap net $trunk {$net getName}] $clock_layers
        }
    }
}

proc scene_named {name} {
    foreach scene [sta::scenes] {
        if {[$scene name] eq $name} {
            return $scene
        }
    }
    stop "no timing corner $name"
}

# each corner's wires by its own rules, handed to the timer as spef
proc extract_corners {tag} {
    global rc_rules scratch results
    dict for {corner rules} $rc_rules {
        set_cut_resistances
        extract_parasitics -ext_model_file $rules
        write_spef $scratch/[file tail $results]_${tag}_$corner.spef
    }
    foreach scene [sta::scenes] {
        set corner [string map {shift_ {}} [$scene name]]
        read_spef -corner [$scene name] $scratch/[file tail $results]_${tag}_$corner.spef
    }
}

# clock network from a port: every pin on it, the nets that feed any tree cell, the sinks and every net
proc clock_network {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set pending [list $net]
    set pins {}
    set trunk {}
    set sinks {}
    set nets {}
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lappend nets $net
        set leaf 0
        set tree 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} {
                lappend pins $name
                continue
            }
            lappend pins $name
            set next ""
            if {[string match *clkp* [$master getName]]} {
                set next [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {__(clk)?(buf|inv|bufbuf|bufinv|dlygate|dlymetal|clkdlybuf)} [$master getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        set next [$out getNet]
                    }
                }
            }
            if {$next eq "" || $next eq "NULL"} {
                lappend sinks $name
                set leaf 1
            } else {
                lappend pending $next
                set tree 1
            }
        }
        # a net with any tree cell among its loads is trunk, whatever else it drives
        if {$tree || !$leaf} {
            lappend trunk $net
        }
    }
    return [list $pins $trunk $sinks $nets]
}

# registers on port paths: their data reached from an input, or their output reaching an output,
# through logic alone; the clocks and the ports held by case analysis are left out
proc port_registers {} {
    global clock_port constant_ports
    set block [ord::get_db_block]
    set found [dict create]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in [concat $clock_port reg_clk $constant_ports]} continue
        set pending [list [list $net 0]]
        set seen [dict create]
        while {[llength $pending]} {
            lassign [lindex $pending 0] net depth
            set pending [lrange $pending 1 end]
            if {[dict exists $seen [$net getName]] || $depth > 12} continue
            dict set seen [$net getName] 1
            set output [expr {[$bterm getIoType] eq "OUTPUT"}]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} continue
                set register [expr {[$inst findITerm CLK] ne "NULL" && ![string match *clkp* [[$inst getMaster] getName]]}]
                if {$output && [$iterm isOutputSignal]} {
                    if {$register} {
                        dict set found [$inst getName] 1
                    } else {
                        foreach input [$inst getITerms] {
                            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                                lappend pending [list [$input getNet] [expr {$depth + 1}]]
                            }
                        }
                    }
                } elseif {!$output && [$iterm isInputSignal] && ![string match *clkp* [[$inst getMaster] getName]]} {
                    if {$register} {
                        if {[[$iterm getMTerm] getName] in {D SCD DE}} {
                            dict set found [$inst getName] 1
                        }
                    } else {
                        foreach out [$inst getITerms] {
                            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                                lappend pending [list [$out getNet] [expr {$depth + 1}]]
                            }
                        }
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

# midway between early and late arrival of the rising edge, as port budgets count it
proc clock_arrival_mid {pin corner port} {
    if {[catch {get_pins $pin} found] || ![llength $found]} {
        return ""
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $found]
    if {![regexp "\\($port \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# insertion and skew over every register and macro clock pin, clock slew over every pin of the tree
proc measure_clock {port {report ""}} {
    global slow_corner fast_corner
    lassign [clock_network $port] pins trunk sinks
    set figures [dict create]
    foreach corner [list $slow_corner $fast_corner] {
        set late {}
        set early {}
        set middle {}
        foreach sink $sinks {
            with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $sink]]
            if {[regexp "\\($port \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> min max]} {
                lappend early [list $min $sink]
                lappend late [list $max $sink]
                if {![[[[ord::get_db_block] findInst [lindex [split $sink /] 0]] getMaster] isBlock]} {
                    lappend middle [expr {($min + $max) / 2}]
                }
            }
        }
        dict set figures $corner mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
        set late [lsort -real -index 0 $late]
        set early [lsort -real -index 0 $early]
        lassign [lindex $late end] insertion last
        lassign [lindex $late 0] first_late first
        dict set figures $corner insertion $insertion
        dict set figures $corner last $last
        dict set figures $corner first $first
        dict set figures $corner skew [expr {$insertion - $first_late}]
        dict set figures $corner skew_ocv [expr {$insertion - [lindex $early 0 0]}]
        dict set figures $corner sinks [llength $late]
    }
    set registers [port_registers]
    foreach corner [list $slow_corner $fast_corner] {
        set mean [dict get $figures $corner mean]
        set far 0.0
        set far_name ""
        foreach name $registers {
            set arrival [clock_arrival_mid $name/CLK $corner $port]
            if {$arrival ne "" && abs($arrival - $mean) > $far} {
                set far [expr {abs($arrival - $mean)}]
                set far_name $name
            }
        }
        dict set figures $corner port_spread $far
        dict set figures $corner port_register $far_name
    }
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
        set slew [get_property [get_pins $pin] slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin
        }
    }
    dict set figures slew $worst
    dict set figures slew_pin $worst_pin
    dict set figures tree_pins [llength $pins]
    dict set figures trunk_nets [llength $trunk]
    global insertion_limit clock_skew_limit clock_slew_limit
    set lines {}
    foreach corner [list $slow_corner $fast_corner] {
        set insertion [dict get $figures $corner insertion]
        set skew [dict get $figures $corner skew]
        lappend lines [format "%s %s: insertion %.3f ns (%s), skew %.3f ns from %s, with ocv %.3f ns, %d sinks; insertion %s, skew %s" $port $corner \
            $insertion [dict get $figures $corner last] $skew [dict get $figures $corner first] [dict get $figures $corner skew_ocv] \
            [dict get $figures $corner sinks] [expr {$insertion <= $insertion_limit ? "met" : "missed"}] [expr {$skew <= $clock_skew_limit ? "met" : "missed"}]]
        lappend lines [format "%s %s: port registers at most %.3f ns from the mean arrival (%s)" $port $corner \
            [dict get $figures $corner port_spread] [dict get $figures $corner port_register]]
    }
    lappend lines [format "%s: clock slew at most %.3f ns (%s) over %d pins, %d trunk nets; slew %s" $port $worst $worst_pin [llength $pins] \
        [llength $trunk] [expr {$worst <= $clock_slew_limit ? "met" : "missed"}]]
    foreach line $lines {
        puts $line
    }
    if {$report ne ""} {
        set file [open $report a]
        puts $file [join $lines "\n"]
        close $file
    }
    return $figures
}

# setup and hold in every scene, as one line each
proc report_corners {stage {report ""}} {
    set lines {}
    foreach scene [sta::scenes] {
        set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
        set setup_tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
        set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
        set hold_tns [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]
        lappend lines [format "%s %s: setup wns %.3f tns %.2f, hold wns %.3f tns %.2f" $stage [$scene name] $setup $setup_tns $hold $hold_tns]
    }
    foreach line $lines {
        puts $line
    }
    if {$report ne ""} {
        set file [open $report a]
        puts $file [join $lines "\n"]
        close $file
    }
}
