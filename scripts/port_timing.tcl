source flow/common.tcl
set_thread_count 2

set corner $::env(VIEW_CORNER)
set spef $::env(VIEW_CHECK_SPEF)
set out $::env(VIEW_CHECK_OUT)
set cell_lib $kit_dir/lib/sky130_fd_sc_hd__$corner.lib
foreach path [list $cell_lib $spef $results/final.odb] {
    if {![file exists $path]} {
        stop "missing $path"
    }
}

# the routed layout at one corner, timed as the sign-off times it: functional mode, drivers, loads and grade
read_lef $tech_lef
read_lef $cell_lef
foreach view [lsort [glob $tech_dir/sky130_sram_*.lef]] {
    read_lef $view
}
read_liberty $cell_lib
foreach view [lsort [glob $tech_dir/sky130_sram_*.lib]] {
    read_liberty $view
}
read_db $results/final.odb
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set table [open $out w]
proc row {args} {
    global table
    puts $table [join $args "\t"]
}

row corner $corner
row parasitics $spef
foreach side {max min} {
    row worst $side [format %.6f [expr {[sta::worst_slack_cmd $side] * 1e9}]]
}

# derates and loads as the timer holds them
set held [file rootname $out].sdc
write_sdc $held
set source [open $held]
set loads [dict create]
foreach line [split [read $source] "\n"] {
    if {[regexp {^set_timing_derate (?:-cell_delay )?-(early|late) (\S+)$} $line -> side value]} {
        row derate $side $value
    } elseif {[regexp {^set_load -pin_load (\S+) \[get_ports \{(.+)\}\]$} $line -> value ports]} {
        foreach port $ports {
            dict set loads $port $value
        }
    }
}
close $source

# The clock port's edge after its driving cell, as the port paths see it: the capture clock of a setup path
# is early and that of a hold path late. The timer gives the port itself no arrival, so the edge is read from
# the first path of a report, whose second clock port line is its capture clock.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [string map {[ \\[ ] \\]} [get_full_name [get_property $clock sources]]]
    foreach {side kind} {max early min late} {
        with_output_to_variable text [list report_checks -from [all_inputs -no_clocks] -to $clock -path_delay $side \
            -format full_clock_expanded -fields {slew} -digits 6]
        set edges [regexp -all -inline -line "^\\s*(\\S+)\\s+(\\S+)\\s+\\S+\\s+\\^ $port \\(in\\)\$" $text]
        if {[llength $edges] >= 6} {
            row clock $name $kind [lindex $edges 5] [lindex $edges 4]
        }
    }
}

# Every clock uncertainty is taken out, because the model holds none and a top adds its own.
set_clock_uncertainty 0 [all_clocks]

# the worst path of each port, clock, side and edge
proc path_row {kind port clock side edge ends} {
    set end [lindex $ends 0]
    set points [get_property $end points]
    set at [expr {$kind eq "input" ? 0 : "end"}]
    set other [expr {$kind eq "input" ? [get_property $end endpoint] : [get_property $end startpoint]}]
    row $kind $port [get_name $clock] [get_property $clock period] $side $edge \
        [get_property [lindex $points $at] arrival] [get_property $end slack] \
        [get_property [get_ports $port] slew_${side}_$edge] [get_full_name $other]
}

foreach port [lsort -dictionary [lmap port [all_inputs -no_clocks] {get_full_name $port}]] {
    set found 0
    foreach clock [all_clocks] {
        foreach side {max min} {
            foreach edge {rise fall} {
                set ends [find_timing_paths -${edge}_from [get_ports $port] -to $clock -path_delay $side]
                if {[llength $ends]} {
                    path_row input $port $clock $side $edge $ends
                    set found 1
                }
            }
        }
    }
    if {!$found} {
        row untimed $port input
    }
}

foreach port [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] {
    set found 0
    foreach clock [all_clocks] {
        foreach side {max min} {
            foreach edge {rise fall} {
                set ends [find_timing_paths -from $clock -${edge}_to [get_ports $port] -path_delay $side]
                if {[llength $ends]} {
                    path_row output $port $clock $side $edge $ends
                    set found 1
                }
            }
        }
    }
    if {$found && [dict exists $loads $port]} {
        row load $port [dict get $loads $port]
    } elseif {!$found} {
        row untimed $port output
    }
}
row end
close $table
