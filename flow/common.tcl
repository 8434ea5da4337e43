source flow/settings.tcl

set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow"}]
set reports $results/reports
file mkdir $reports
set_thread_count $threads

# commands that OpenROAD lacks come from the layout tool's hooks
if {![info exists ::env(LAYOUT_HOOKS)]} {
    puts stderr "FLOW-STOP LAYOUT_HOOKS names no hook script"
    exit 1
}
source $::env(LAYOUT_HOOKS)

proc load_libraries {} {
    global tech_lef cell_lef slow_lib tech_dir
    read_lef $tech_lef
    read_lef $cell_lef
    foreach view [lsort [glob $tech_dir/sky130_sram_*.lef]] {
        read_lef $view
    }
    read_liberty $slow_lib
    foreach view [lsort [glob $tech_dir/sky130_sram_*.lib]] {
        read_liberty $view
    }
}

proc load_stage {stage} {
    global results
    load_libraries
    read_db $results/$stage.odb
}

proc save_stage {stage} {
    global results
    write_db $results/$stage.odb
    write_def $results/$stage.def
}

proc stop {message} {
    puts stderr "FLOW-STOP $message"
    exit 1
}

# tie cells whose outputs drive nothing
proc remove_idle_ties {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *conb* [[$inst getMaster] getName]]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL"} {
                incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {!$loads} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

# a macro is found by its hierarchy component and its being a block, never by its full name
proc find_macro {path} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[lsearch -exact [split [$inst getName] "./"] $path] >= 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        stop "macro $path matches [llength $found] block instances"
    }
    return [lindex $found 0]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# every block placed and fixed in the core, on the manufacturing grid, in an allowed orientation, on no other
proc check_macros {} {
    global north_orient south_orient
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni [list $north_orient $south_orient]} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} continue
            set them [$other getBBox]
            if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        stop "illegal macros: [join $faults {; }]"
    }
    puts "macros: [llength $macros] placed legally"
}

# every supply pin on its net, and each net in one piece from its pins
proc check_supplies {{cells placed}} {
    global power_net ground_net
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? $power_net : $ground_net}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        stop "[llength $faults] supply pins are not on their net: [join [lrange $faults 0 9] { }]"
    }
    foreach net [list $power_net $ground_net] {
        # cells off their rows are judged by their pins alone until they are legalized
        set floorplan [expr {$cells eq "placed" ? {} : {-floorplanning}}]
        if {[catch {check_power_grid -net $net {*}$floorplan} message]} {
            stop "supply net $net: $message"
        }
    }
    puts "supplies: every supply pin on $power_net or $ground_net"
}

# The technology LEF gives the cuts no resistance, so extraction would take vias as shorts. Each cut
# gets the kit's typical resistance per cut from its ngspice parameters before any extraction.
proc set_cut_resistances {} {
    set file $::env(PDK_ROOT)/sky130A/libs.tech/ngspice/r+c/res_typical__cap_typical.spice
    if {![file exists $file]} {
        stop "missing $file"
    }
    set text [read [set channel [open $file]]]
    close $channel
    foreach {layer parameter} {mcon rcl1 via rcvia via2 rcvia2 via3 rcvia3 via4 rcvia4} {
        if {![regexp "\\m$parameter=(\[0-9.eE+-\]+)" $text -> ohms]} {
            stop "no $parameter in $file"
        }
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}
