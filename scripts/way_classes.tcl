source flow/common.tcl
source flow/route_settings.tcl
set_thread_count 4

set stage $::env(CHECK_STAGE)
set out $::env(WAY_OUT)
set aim $::env(WAY_AIM)
set setup_loss $::env(WAY_SETUP_LOSS)
set corner ss_100C_1v60
file mkdir $out

# the slow corner with the extraction that the clock check wrote on the same layout
set cell_lib $kit_dir/lib/sky130_fd_sc_hd__$corner.lib
set spef $::env(WAY_SPEF)
foreach path [list $cell_lib $spef $results/$stage.odb] {
    if {![file exists $path]} {
        stop "missing $path"
    }
}
read_lef $tech_lef
read_lef $cell_lef
foreach view [lsort [glob $tech_dir/sky130_sram_*.lef]] {
    read_lef $view
}
read_liberty $cell_lib
set sram_libs [lsort [glob $tech_dir/sky130_sram_*.lib]]
foreach view $sram_libs {
    read_liberty $view
}
read_db $results/$stage.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
define_scene func -mode func -liberty [concat [list $cell_lib] $sram_libs]
set_mode func
set_propagated_clock [all_clocks]
read_spef -corner func $spef

proc figure {pin property} {
    set value [get_property [get_pins $pin] $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

# pin and wire capacitance of a net in pF, from the extracted parasitics
proc net_caps {name} {
    with_output_to_variable text {report_net -digits 5 [get_nets $name]}
    if {![regexp {Pin capacitance:\s*([0-9.]+)(-([0-9.]+))?} $text -> - - pins] || ![regexp {Wire capacitance:\s*([0-9.]+)} $text -> wire]} {
        stop "no capacitance read for $name"
    }
    return [list $pins $wire]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# driving cell of each net, and the cell's clock input
proc driver_of {net} {
    global driver_cache
    set name [$net getName]
    if {![info exists driver_cache($name)]} {
        set driver_cache($name) ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver_cache($name) [$iterm getInst]
            }
        }
    }
    return $driver_cache($name)
}

proc clock_input {inst} {
    set input [$inst findITerm CLK]
    if {$input ne "NULL"} {
        return $input
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc output_of {inst} {
    set master [[$inst getMaster] getName]
    $inst findITerm [expr {[string match *clkp* $master] ? "GCLK" : [string match *inv* $master] ? "Y" : "X"}]
}

# every clock pin of clk, below the tree cells
set sinks {}
set pending [list [[$block findBTerm clk] getNet]]
set seen [dict create]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clkbuf|clkinv|clkdlybuf4s[0-9]+|buf|sdlclkp|dlclkp)_} $master] && ![[$inst getMaster] isBlock]} {
            if {[string match *clkp* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
            set output [output_of $inst]
            if {[$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        } else {
            lappend sinks $iterm
        }
    }
}

# each sink's way: the leaf driver, the unit gate if any, the repeaters and balancing cells
set records {}
set leaf_drivers [dict create]
set balance_latest [dict create]
foreach iterm $sinks {
    set pin [pin_name $iterm]
    set arrival [figure $pin arrival_max_rise]
    if {$arrival eq ""} {
        stop "no arrival at $pin"
    }
    set inst [$iterm getInst]
    set cell [expr {[[$inst getMaster] isBlock] ? "macro" : [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]}]
    set leaf [driver_of [$iterm getNet]]
    set leaf_kind [expr {[string match *clkp* [[$leaf getMaster] getName]] ? "copy" : [string match *_leaf_* [$leaf getName]] ? "leaf" : "other"}]
    set gated 0
    set repeaters 0
    set balance 0
    set region ""
    set branch ""
    set cursor $leaf
    set below $pin
    set balance_delay 0.0
    set balance_cells {}
    set steps 0
    while {$cursor ne ""} {
        set name [$cursor getName]
        set input [clock_input $cursor]
        if {[string match $unit_gate_pattern.* $name] && [string match *clkp* [[$cursor getMaster] getName]]} {
            set gated 1
        }
        if {[string match *_repeater_* $name]} {
            incr repeaters
        }
        # a delay cell's share: the arrival at the pin it feeds less that at its own input
        if {[string match *_balance_* $name]} {
            incr balance
            lappend balance_cells $name
            set balance_delay [expr {$balance_delay + [figure $below arrival_max_rise] - [figure [pin_name $input] arrival_max_rise]}]
        }
        if {$region eq "" && [regexp {^(clock_branch[0-9]+)_region_} $name -> branch]} {
            set region $name
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set below [pin_name $input]
        set cursor [driver_of [$input getNet]]
        if {[incr steps] > 64} {
            stop "no end to the way from $pin"
        }
    }
    set class [format "%s, %d pair%s" [expr {$gated ? "unit-gated" : "free clock"}] [expr {$repeaters / 2}] [expr {$repeaters / 2 == 1 ? "" : "s"}]]
    set unbalanced [expr {$arrival - $balance_delay}]
    foreach name $balance_cells {
        if {![dict exists $balance_latest $name] || [dict get $balance_latest $name] < $unbalanced} {
            dict set balance_latest $name $unbalanced
        }
    }
    lappend records [list $pin $cell $arrival $class [$leaf getName] $leaf_kind $region $branch $balance [format %.4f $unbalanced]]
    dict lappend leaf_drivers [$leaf getName] [list $unbalanced $cell $class $leaf_kind $region $pin $arrival]
}
set file [open $out/sinks.tsv w]
puts $file "pin\tcell\tarrival_ns\tclass\tleaf_driver\tleaf_kind\tregion\tbranch\tbalance_cells\twithout_balance_ns"
foreach record $records {
    puts $file [join $record "\t"]
}
close $file

# way classes
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
set lines {}
lappend lines [format "%d clock pins of clk at %s, arrivals from the extracted layout %s" [llength $records] $corner $stage]
foreach class [lsort -unique [lmap record $records {lindex $record 3}]] {
    set members [lsearch -all -inline -index 3 $records $class]
    set arrivals [lmap record $members {lindex $record 2}]
    set cells [dict create]
    foreach record $members {
        dict incr cells [lindex $record 1]
    }
    set copies [lsort -unique [lmap record $members {expr {[lindex $record 5] eq "copy" ? [lindex $record 4] : [continue]}}]]
    set leaves [lsort -unique [lmap record $members {expr {[lindex $record 5] eq "leaf" ? [lindex $record 4] : [continue]}}]]
    set regions [lsort -unique [lmap record $members {lindex $record 6}]]
    set bare [lmap record $members {lindex $record 9}]
    set delayed [llength [lmap record $members {expr {[lindex $record 8] ? 1 : [continue]}}]]
    lappend lines [format "class %s: %d clock pins, arrival %.3f to %.3f ns, mean %.3f; without delay cells %.3f to %.3f ns (%d pins behind one); %d row gate copies, %d leaf buffers, %d region inverters" \
        $class [llength $members] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals] \
        [tcl::mathfunc::min {*}$bare] [tcl::mathfunc::max {*}$bare] $delayed [llength $copies] [llength $leaves] [llength $regions]]
    foreach cell [lsort [dict keys $cells]] {
        set cell_members [lsearch -all -inline -index 1 $members $cell]
        set arrivals [lmap record $cell_members {lindex $record 2}]
        set bare [lmap record $cell_members {lindex $record 9}]
        lappend lines [format "  %s: %d, arrival %.3f to %.3f ns, without delay cells %.3f to %.3f ns" $cell [dict get $cells $cell] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$bare] [tcl::mathfunc::max {*}$bare]]
    }
}

# leaf drivers whose latest sink, less the delay cells on its way, arrives above the aim
set above [dict create]
foreach name [dict keys $leaf_drivers] {
    set loads [dict get $leaf_drivers $name]
    set latest [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 0}]]
    if {$latest > $aim} {
        dict set above $name $loads
    }
}
set file [open $out/above_aim.tsv w]
puts $file "leaf_driver\tkind\tclass\tregion\tlatest_ns\tsinks\tcells\tmaster\tinput_arrival_ns\tstage_ns\tpin_pf\twire_pf"
set converted [dict create]
set kept [dict create]
set stage_delays [dict create]
foreach name [lsort [dict keys $above]] {
    set loads [dict get $above $name]
    lassign [lindex $loads 0] - - class kind region
    set cells [dict create]
    foreach load $loads {
        dict incr cells [lindex $load 1]
    }
    set inst [$block findInst $name]
    set input [pin_name [clock_input $inst]]
    set stage_delay [expr {[tcl::mathfunc::max {*}[lmap load $loads {lindex $load 6}]] - [figure $input arrival_max_rise]}]
    lassign [net_caps [[[output_of $inst] getNet] getName]] pins wire
    puts $file [join [list $name $kind $class $region [format %.3f [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 0}]]] [llength $loads] [dict get $cells] \
        [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}] [format %.3f [figure $input arrival_max_rise]] [format %.3f $stage_delay] $pins $wire] "\t"]
    dict set stage_delays $name $stage_delay
    set target [expr {[string match free* $class] ? "kept" : "converted"}]
    dict set $target $name $loads
}
close $file
lappend lines [format "aim %.2f ns: %d leaf drivers have a sink above it without the delay cells" $aim [dict size $above]]
foreach target {converted kept} {
    set drivers [dict get [set $target]]
    set copies 0
    set leaves 0
    set cells [dict create]
    set regions [dict create]
    foreach name [dict keys $drivers] {
        set loads [dict get $drivers $name]
        incr [expr {[lindex $loads 0 3] eq "copy" ? "copies" : "leaves"}]
        dict set regions [lindex $loads 0 4] 1
        foreach load $loads {
            dict incr cells [lindex $load 1]
        }
    }
    lappend lines [format "  %s (%s): %d row gate copies, %d leaf buffers under %d region inverters; sinks %s" \
        $target [expr {$target eq "kept" ? "free clock" : "unit-gated"}] $copies $leaves [dict size $regions] [dict get $cells]]
}

# region inverters above converted leaf drivers: what they drive now, and the caps of their nets
set file [open $out/regions.tsv w]
puts $file "region\tmaster\tconverted_drivers\tconverted_sinks\tkept_drivers\tkept_pin_pf\toutput_pin_pf\toutput_wire_pf\tinput_pin_pf\tinput_wire_pf\tinput_loads"
set regions [dict create]
foreach name [dict keys $converted] {
    dict lappend regions [lindex [dict get $converted $name] 0 4] $name
}
foreach region [lsort [dict keys $regions]] {
    set inst [$block findInst $region]
    set net [[output_of $inst] getNet]
    set kept_drivers 0
    set kept_pins 0.0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getInst] getName]
        if {[dict exists $converted $name]} {
            incr sinks [llength [dict get $converted $name]]
        } else {
            incr kept_drivers
            set kept_pins [expr {$kept_pins + [get_property [get_property [get_pins [pin_name $iterm]] liberty_port] capacitance]}]
        }
    }
    set input_net [[clock_input $inst] getNet]
    set input_loads [llength [lmap iterm [$input_net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    puts $file [join [concat [list $region [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}] [llength [dict get $regions $region]] $sinks $kept_drivers [format %.5f $kept_pins]] \
        [net_caps [$net getName]] [net_caps [$input_net getName]] $input_loads] "\t"]
}
close $file

# the new latest arrival: unconverted sinks without delay cells, and converted ones less their row
# gate copy's stage plus the region inverter's heavier load
set region_extra $::env(WAY_REGION_EXTRA)
set new_latest 0.0
foreach record $records {
    lassign $record pin - arrival - leaf - - - - bare
    if {[dict exists $converted $leaf]} {
        set bare [expr {$bare - [dict get $stage_delays $leaf] + $region_extra}]
    }
    set new_latest [expr {max($new_latest, $bare)}]
}
set floor [expr {$new_latest - $skew_aim}]
foreach class [lsort -unique [lmap record $records {lindex $record 3}]] {
    set before 0.0
    set after 0.0
    set moved 0
    foreach record [lsearch -all -inline -index 3 $records $class] {
        lassign $record - - - - leaf - - - - bare
        set before [expr {max($before, $bare)}]
        if {[dict exists $converted $leaf]} {
            set bare [expr {$bare - [dict get $stage_delays $leaf] + $region_extra}]
            incr moved
        }
        set after [expr {max($after, $bare)}]
    }
    lappend lines [format "budget %s: latest without delay cells %.3f ns, after the change about %.3f ns (%d clock pins leafless)" $class $before $after $moved]
}
lappend lines [format "new latest arrival about %.3f ns (converted ways less their copy's stage, plus %.2f ns of region load); balancing floor %.3f ns" $new_latest $region_extra $floor]

# delay cells whose branch, without them, ends above the new floor: the rebuilt tree places none there
set file [open $out/balance.tsv w]
puts $file "cell\tmaster\tbranch_latest_ns\tabove_floor\toutput_pin_pf\toutput_wire_pf"
set credited 0
foreach name [lsort [dict keys $balance_latest]] {
    set latest [dict get $balance_latest $name]
    set inst [$block findInst $name]
    set above_floor [expr {$latest > $floor}]
    incr credited $above_floor
    puts $file [join [concat [list $name [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}] [format %.3f $latest] $above_floor] [net_caps [[[output_of $inst] getNet] getName]]] "\t"]
}
close $file
lappend lines [format "delay cells: %d on the clock, %d of them on branches that end above the new floor" [dict size $balance_latest] $credited]

# setup at the data and enable pins of the flip-flops that would be converted, with the loss taken off
set file [open $out/setup_read.tsv w]
puts $file "pin\tslack_ns\tafter_loss_ns"
set failing 0
set read 0
set untimed {}
set worst ""
foreach name [dict keys $converted] {
    set inst [$block findInst $name]
    set pins {}
    if {[string match *clkp* [[$inst getMaster] getName]]} {
        lappend pins $name/GATE
    }
    foreach load [dict get $converted $name] {
        set sink [lindex [split [lindex $load 5] /] 0]
        if {[lindex $load 1] eq "macro"} continue
        lappend pins $sink/D
    }
    foreach pin $pins {
        set slack [figure $pin slack_max]
        if {$slack eq ""} {
            lappend untimed $pin
            continue
        }
        incr read
        set after [expr {$slack - $setup_loss}]
        if {$worst eq "" || $after < [lindex $worst 1]} {
            set worst [list $pin $after $slack]
        }
        if {$after < 0} {
            incr failing
            puts $file [format "%s\t%.3f\t%.3f" $pin $slack $after]
        }
    }
}
close $file
lappend lines [format "setup read: %d data and enable pins, %d fail with %.2f ns taken off; worst %s %.3f ns (now %.3f)" \
    $read $failing $setup_loss [lindex $worst 0] [lindex $worst 1] [lindex $worst 2]]
lappend lines [format "  %d pins with no timed path: %s" [llength $untimed] [lrange $untimed 0 9]]

set file [open $out/classes.txt w]
foreach line $lines {
    puts $line
    puts $file $line
}
close $file
