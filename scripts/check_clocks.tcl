source flow/common.tcl
set_thread_count 4

set stage $::env(CHECK_STAGE)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set slew_limit $::env(CLOCK_SLEW_LIMIT)
set trunk_layers $::env(CLOCK_TRUNK_LAYERS)
set trunk_width $::env(CLOCK_TRUNK_WIDTH)
set clocks {clk reg_clk}
set modes {func shift}
file mkdir $out
set report $out/$corner.txt
set faults {}
set lines {}

proc note {line} {
    global lines
    puts $line
    lappend lines $line
}

proc fault {line} {
    global faults
    note "FAIL $line"
    lappend faults $line
}

# one corner: its cell library, the srams' typical view and its extraction rules
set cell_lib $kit_dir/lib/sky130_fd_sc_hd__$corner.lib
set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
foreach path [list $cell_lib $rules $results/$stage.odb $tech_dir/clock_trunk_ndr.tcl] {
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

# both modes with the tree built, each in a scene of its own
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
foreach mode $modes {
    define_scene $mode -mode $mode -liberty [concat [list $cell_lib] $sram_libs]
}
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# extracted wires where the layout is routed; estimates from placement only when asked for, before routing
if {[[[$block findBTerm clk] getNet] getWire] ne "NULL"} {
    set_cut_resistances
    extract_parasitics -ext_model_file $rules
    write_spef $out/$corner.spef
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $out/$corner.spef
    }
    note "$stage $corner: wires extracted with [file tail $rules]"
} elseif {[info exists ::env(CHECK_ESTIMATED)]} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    note "$stage $corner: not routed, wires estimated from placement"
} else {
    stop "$stage is not routed"
}

# a deliberate fault, to see the check stop
if {[info exists ::env(CHECK_FAULT)]} {
    source $::env(CHECK_FAULT)
}

# the tree from a clock port: buffers, inverters and clock gates pass it on, any other load is a sink;
# each sink is kept with the count of inverters on its way
proc clock_tree {port} {
    set block [ord::get_db_block]
    set pending [list [list [[$block findBTerm $port] getNet] 0]]
    set tree_pins {}
    set sinks {}
    set trunk {}
    set seen [dict create]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inversions
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set leaf 0
        set tree 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} {
                lappend tree_pins $pin
                continue
            }
            set outputs {}
            set inputs 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] eq "OUTPUT"} {
                    lappend outputs [$mterm getName]
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    incr inputs
                }
            }
            set next ""
            if {![$master isBlock] && "GCLK" in $outputs && [[$iterm getMTerm] getName] eq "CLK"} {
                set next GCLK
            } elseif {![$master isBlock] && $inputs == 1 && [llength $outputs] == 1} {
                set next [lindex $outputs 0]
            } elseif {![$master isBlock] && ![llength $outputs]} {
                continue
            }
            if {$next ne ""} {
                set tree 1
                lappend tree_pins $pin
                set out_net [[$inst findITerm $next] getNet]
                if {$out_net ne "NULL"} {
                    lappend pending [list $out_net [expr {$inversions + [regexp {__(clk)?inv|__bufinv} [$master getName]]}]]
                }
            } else {
                set kind [expr {[$master isBlock] ? "macro" : ([[$iterm getMTerm] getName] eq "CLK" ? "register" : "other")}]
                lappend sinks [list $pin $kind $inversions]
                lappend tree_pins $pin
                set leaf 1
            }
        }
        # any net that feeds a tree cell is trunk, even where it also reaches clock pins
        if {$tree || !$leaf} {
            lappend trunk $net
        }
    }
    return [list $tree_pins $sinks $trunk]
}

# the nets from a clock pin back to the clock port, through the one input of each tree cell
set way_margin 0.015
proc clock_way {pin} {
    set block [ord::get_db_block]
    set iterm [$block findITerm $pin]
    set nets {}
    while {$iterm ne "NULL"} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [lsearch -exact $nets [$net getName]] >= 0} break
        lappend nets [$net getName]
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set input [$inst findITerm CLK]
            if {$input eq "NULL"} {
                foreach candidate [$inst getITerms] {
                    if {[$candidate isInputSignal]} {
                        set input $candidate
                        break
                    }
                }
            }
            set next $input
        }
        set iterm $next
    }
    return $nets
}

proc figure {pin property} {
    set value [get_property [get_pins $pin] $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

foreach clock $clocks {
    lassign [clock_tree $clock] tree_pins sinks trunk
    dict set trees $clock [list $tree_pins $sinks $trunk]
    set kinds [dict create register 0 macro 0 other 0]
    foreach sink $sinks {
        dict incr kinds [lindex $sink 1]
    }
    note "$clock: [llength $tree_pins] tree pins, [dict get $kinds register] register and [dict get $kinds macro] macro clock pins, [llength $trunk] nets above the leaves"
    if {[dict get $kinds other]} {
        fault "$clock reaches [dict get $kinds other] pins that are neither tree cells nor clock pins: [lmap sink [lrange [lsearch -all -inline -index 1 $sinks other] 0 4] {lindex $sink 0}]"
    }
    if {![dict get $kinds register]} {
        fault "$clock reaches no register"
    }
    set inverted [lmap sink $sinks {expr {[lindex $sink 2] % 2 ? [lindex $sink 0] : [continue]}}]
    if {[llength $inverted]} {
        fault "$clock: [llength $inverted] clock pins receive an inverted edge, an odd count of inverters on their way: [lrange $inverted 0 4]"
    } else {
        note "$clock: every clock pin has an even count of inverters on its way"
    }
}

# the clock source's share: every clock figure counts from the edge at the input of the port's driving
# cell, so the arrival at the pins on the port's net is the driver's delay into the pin
set_mode func
foreach clock $clocks {
    set port_net [[$block findBTerm $clock] getNet]
    foreach iterm [$port_net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        note [format "%s func %s port: driver's share %.3f ns, edge %.3f ns at %s" $corner $clock \
            [figure $pin arrival_max_rise] [figure $pin slew_max] $pin]
    }
    with_output_to_variable net_text {report_net -digits 4 [get_nets [$port_net getName]]}
    if {[regexp {Total capacitance:\s*([0-9.]+)} $net_text -> load]} {
        note "$corner func $clock port: load on the port [format %.4f $load] pF"
    }
}

# insertion, skew and slew in each mode, from the timer's arrivals and slews at every pin
foreach mode $modes {
    set_mode $mode
    foreach clock $clocks {
        lassign [dict get $trees $clock] tree_pins sinks trunk
        set late {}
        set early {}
        set missing {}
        foreach sink $sinks {
            set pin [lindex $sink 0]
            set max [figure $pin arrival_max_rise]
            set min [figure $pin arrival_min_rise]
            if {$max eq "" || $min eq ""} {
                lappend missing $pin
                continue
            }
            lappend late [list $max $pin [lindex $sink 1]]
            lappend early [list $min $pin]
        }
        if {[llength $missing]} {
            fault "$mode $clock: [llength $missing] clock pins without an arrival ([lrange $missing 0 4])"
        }
        if {![llength $late]} {
            fault "$mode $clock: no arrival at any clock pin"
            continue
        }
        set late [lsort -real -index 0 $late]
        set early [lsort -real -index 0 $early]
        lassign [lindex $late end] insertion last
        lassign [lindex $late 0] first_late first
        set skew [expr {$insertion - $first_late}]
        set spread [expr {$insertion - [lindex $early 0 0]}]
        set line [format "%s %s %s (%s ns): insertion %.3f ns at %s, skew %.3f ns from %s, early to late %.3f ns, %d clock pins" \
            $corner $mode $clock [get_property [get_clocks $clock] period] $insertion $last $skew $first $spread [llength $late]]
        note $line
        # the nets on the ways to the clock pins that set insertion and skew, within a margin, for
        # changes of the layout that must leave those ways alone
        if {$mode eq "func" && $clock eq "clk"} {
            set ways [dict create]
            foreach item $late {
                lassign $item arrival pin
                if {$arrival >= $insertion - $way_margin || $arrival <= $first_late + $way_margin} {
                    foreach net [clock_way $pin] {
                        dict set ways $net 1
                    }
                }
            }
            set file [open $out/${corner}_ways.txt w]
            puts $file [join [lsort [dict keys $ways]] "\n"]
            close $file
            note [format "%s: %d nets on the ways to clock pins within %.3f ns of the latest and the earliest arrival" $corner [dict size $ways] $way_margin]
        }
        foreach item [lsearch -all -inline -index 2 $late macro] {
            note [format "  macro clock pin %s: %.3f ns" [lindex $item 1] [lindex $item 0]]
        }
        if {$insertion > $insertion_limit} {
            fault [format "%s %s %s: insertion %.3f ns over %.2f ns at %s" $corner $mode $clock $insertion $insertion_limit $last]
        }
        if {$skew > $skew_limit} {
            fault [format "%s %s %s: skew %.3f ns over %.2f ns (%s to %s)" $corner $mode $clock $skew $skew_limit $first $last]
        }

        # the timer's own latency report must not reach past the pins measured here
        with_output_to_variable latency_text {report_clock_latency -clock $clock -digits 3}
        note "report_clock_latency $mode $clock:\n$latency_text"
        with_output_to_variable skew_text {report_clock_skew -clock $clock -digits 3}
        note "report_clock_skew $mode $clock:\n$skew_text"
        if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $latency_text -> tool_early tool_late]} {
            fault "$mode $clock: report_clock_latency not read"
        } elseif {$tool_late > $insertion + 0.002} {
            fault "$mode $clock: report_clock_latency gives $tool_late ns, later than every pin measured here"
        }

        set worst 0.0
        set worst_pin ""
        set over {}
        foreach pin $tree_pins {
            set slew [figure $pin slew_max]
            if {$slew eq ""} {
                lappend over "$pin (no slew)"
                continue
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $pin
            }
            if {$slew > $slew_limit} {
                lappend over [format "%s %.3f" $pin $slew]
            }
        }
        note [format "%s %s %s: clock slew at most %.3f ns at %s over %d pins" $corner $mode $clock $worst $worst_pin [llength $tree_pins]]

        # the edge that the registers and macros see
        set edge 0.0
        set edge_pin ""
        set clock_pins 0
        foreach sink $sinks {
            if {[lindex $sink 1] ni {register macro}} continue
            incr clock_pins
            set slew [figure [lindex $sink 0] slew_max]
            if {$slew ne "" && $slew > $edge} {
                set edge $slew
                set edge_pin [lindex $sink 0]
            }
        }
        note [format "%s %s %s: clock pin slew at most %.3f ns at %s over %d register and macro clock pins" $corner $mode $clock $edge $edge_pin $clock_pins]
        if {[llength $over]} {
            fault "$corner $mode $clock: [llength $over] tree pins over $slew_limit ns: [lrange $over 0 9]"
        }
    }
}

# trunk nets: the rule on the net, and its routed paths on the trunk layers at the rule's width
set rule_name [lindex [regexp -inline -- {-name\s+(\S+)} [read [open $tech_dir/clock_trunk_ndr.tcl]]] 1]
set trunk [concat [lindex [dict get $trees clk] 2] [lindex [dict get $trees reg_clk] 2]]
set decoder [odb::dbWireDecoder]
set length [dict create]
set faults_before [llength $faults]
set off_layer [dict create]
set narrow_nets {}
set narrow_counts [dict create]
set narrow_segments {}
set narrow_steps {}
set off_steps {}
foreach net $trunk {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $rule_name} {
        fault "trunk net [$net getName] does not carry the rule $rule_name"
        continue
    }
    foreach layer $trunk_layers {
        set layer_rule [$rule getLayerRule [[ord::get_db_tech] findLayer $layer]]
        if {$layer_rule eq "NULL" || [microns [$layer_rule getWidth]] < $trunk_width - 1e-6} {
            fault "rule $rule_name is narrower than $trunk_width um on $layer"
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        fault "trunk net [$net getName] is not routed"
        continue
    }
    $decoder begin $wire
    set layer ""
    set ruled 0
    set point ""
    set narrow 0
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
            set layer [[$decoder getLayer] getName]
            set ruled 0
            set point ""
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            set ruled 1
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set next [lrange [$decoder getPoint] 0 1]
            if {$point ne ""} {
                set step [microns [expr {abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]]
                dict set length $layer [expr {[dict exists $length $layer] ? [dict get $length $layer] + $step : $step}]
                if {$layer in $trunk_layers && !$ruled && $step > $::env(CLOCK_TRUNK_STUB)} {
                    incr narrow
                    lappend narrow_segments [list $net $layer {*}$point {*}$next]
                    lappend narrow_steps [list $step [$net getName]]
                }
                if {$layer ni $trunk_layers && $step > $::env(CLOCK_TRUNK_STUB)} {
                    lappend off_steps [list $step [$net getName]]
                    dict set off_layer [$net getName] [expr {[dict exists $off_layer [$net getName]] ? [dict get $off_layer [$net getName]] + $step : $step}]
                }
            }
            set point $next
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getLayer] getName]
        }
    }
    if {$narrow} {
        lappend narrow_nets "[$net getName] ($narrow)"
        dict set narrow_counts [$net getName] $narrow
    }
}
if {[llength $narrow_nets]} {
    fault "[llength $narrow_nets] trunk nets have segments on [join $trunk_layers { and }] at the default width over $::env(CLOCK_TRUNK_STUB) um: [lrange $narrow_nets 0 9]"
} else {
    note "PASS 0 trunk nets have segments on [join $trunk_layers { and }] at the default width over $::env(CLOCK_TRUNK_STUB) um"
}
if {[dict size $off_layer]} {
    set worst [lsort -real -decreasing -stride 2 -index 1 $off_layer]
    fault [format "%d of %d trunk nets run %.0f um off %s in segments over %s um, longest %s" [dict size $off_layer] [llength $trunk] \
        [tcl::mathop::+ {*}[dict values $off_layer]] [join $trunk_layers { and }] $::env(CLOCK_TRUNK_STUB) \
        [join [lmap {name microns} [lrange $worst 0 9] {format "%s %.1f um" $name $microns}] ", "]]
} else {
    note "PASS 0 of [llength $trunk] trunk nets run 0 um off [join $trunk_layers { and }] in segments over $::env(CLOCK_TRUNK_STUB) um, longest none 0.0 um"
}
foreach {kind steps} [list "default-width segments on [join $trunk_layers { and }]" $narrow_steps "segments off [join $trunk_layers { and }]" $off_steps] {
    set longest [lindex [lsort -real -decreasing -index 0 $steps] 0]
    note [format "trunk: %d %s over %s um, %.1f um in all, longest %.1f um (%s)" [llength $steps] $kind $::env(CLOCK_TRUNK_STUB) \
        [tcl::mathop::+ 0.0 {*}[lmap step $steps {lindex $step 0}]] [expr {[llength $longest] ? [lindex $longest 0] : 0.0}] [lindex $longest 1]]
}

# The rule's spacing: shapes of other nets on met3 and met4 (wires, vias, supply straps) closer to a
# trunk segment than the rule allows. The routing check holds the rule's nets to the layer's own
# spacing only, so this is counted here. Each shape counts once, with the longest run beside one segment.
set rule [$block findNonDefaultRule $rule_name]
set rule_spacing [dict create]
foreach layer $trunk_layers {
    dict set rule_spacing $layer [[$rule getLayerRule [[ord::get_db_tech] findLayer $layer]] getSpacing]
}
set bin [expr {10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set shapes {}
set bins [dict create]
proc add_shape {layer net kind x0 y0 x1 y1} {
    global shapes bins bin
    set index [llength $shapes]
    lappend shapes [list $net $kind $x0 $y0 $x1 $y1]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            dict lappend bins "$layer,$bx,$by" $index
        }
    }
}
set clock_names [dict create]
foreach clock $clocks {
    foreach pin [lindex [dict get $trees $clock] 0] {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set clock_names [[$iterm getNet] getName] 1
        }
    }
}
set trunk_names [dict create]
foreach net $trunk {
    dict set trunk_names [$net getName] 1
}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set segments {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    set kind [expr {[dict exists $clock_names $name] ? "clock" : "signal"}]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set boxes [expr {$via eq "NULL" ? [[[$shape getVia] getBlockVia] getBoxes] : [$via getBoxes]}]
            lassign [$shape getViaXY] vx vy
            foreach box $boxes {
                set layer [[$box getTechLayer] getName]
                if {$layer in $trunk_layers} {
                    add_shape $layer $name $kind [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]
                }
            }
            continue
        }
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $trunk_layers} continue
        add_shape $layer $name $kind [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        if {[dict exists $trunk_names $name]} {
            lappend segments [list $name $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set parts [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
            foreach part $parts {
                set layer [[$part getTechLayer] getName]
                if {$layer in $trunk_layers} {
                    add_shape $layer [$net getName] supply [$part xMin] [$part yMin] [$part xMax] [$part yMax]
                }
            }
        }
    }
}
set near [dict create]
set near_nets [dict create]
set longest 0
set longest_pair ""
foreach segment $segments {
    lassign $segment name layer x0 y0 x1 y1
    set space [dict get $rule_spacing $layer]
    set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
    for {set bx [expr {($x0 - $space) / $bin}]} {$bx <= ($x1 + $space) / $bin} {incr bx} {
        for {set by [expr {($y0 - $space) / $bin}]} {$by <= ($y1 + $space) / $bin} {incr by} {
            if {![dict exists $bins "$layer,$bx,$by"]} continue
            foreach index [dict get $bins "$layer,$bx,$by"] {
                lassign [lindex $shapes $index] other kind ox0 oy0 ox1 oy1
                if {$other eq $name} continue
                set gap [expr {hypot(max($ox0 - $x1, $x0 - $ox1, 0), max($oy0 - $y1, $y0 - $oy1, 0))}]
                if {$gap >= $space} continue
                dict set near $index $kind
                dict set near_nets $name 1
                set run [expr {$along_x ? min($x1, $ox1) - max($x0, $ox0) : min($y1, $oy1) - max($y0, $oy0)}]
                if {$run > $longest} {
                    set longest $run
                    set longest_pair [format "%s beside %s on %s at (%.2f, %.2f)" $other $name $layer [microns $ox0] [microns $oy0]]
                }
            }
        }
    }
}
set by_kind [dict create signal 0 clock 0 supply 0]
foreach kind [dict values $near] {
    dict incr by_kind $kind
}
set spacing_line [format "%d shapes of other nets lie within the rule's spacing (%s) of trunk wire on %s (%d signal, %d clock, %d supply), beside %d of %d trunk nets, longest run %.2f um (%s)" \
    [dict size $near] [join [lmap {layer space} $rule_spacing {format "%s %.2f um" $layer [microns $space]}] ", "] [join $trunk_layers { and }] \
    [dict get $by_kind signal] [dict get $by_kind clock] [dict get $by_kind supply] [dict size $near_nets] [llength $trunk] [microns $longest] \
    [expr {$longest_pair eq "" ? "none" : $longest_pair}]]
if {[dict size $near]} {
    fault $spacing_line
} else {
    note "PASS $spacing_line"
}
note [format "trunk: %d segments on %s checked against %d shapes of every net" [llength $segments] [join $trunk_layers { and }] [llength $shapes]]

# every net outside the allowance, one line each, for the record
foreach name [lsort -unique [concat [dict keys $narrow_counts] [dict keys $off_layer]]] {
    note [format "trunk net outside the allowance: %s, %d default-width segments, %.1f um off %s" $name \
        [expr {[dict exists $narrow_counts $name] ? [dict get $narrow_counts $name] : 0}] \
        [expr {[dict exists $off_layer $name] ? [dict get $off_layer $name] : 0.0}] [join $trunk_layers { and }]]
}

# The router narrows a ruled net inside a box of three track pitches round each pin. A narrow segment
# with either end more than 250 um of routing from the root inverter is counted by whether it lies
# wholly inside such a box round a pin of its own net.
set root_reach 250.0
set root [$block findInst clock_trunk_root]
if {$root ne "NULL"} {
    set root_box [$root getBBox]
    set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
    set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2}]
    set margins [dict create]
    foreach layer $trunk_layers {
        dict set margins $layer [expr {3 * [[[ord::get_db_tech] findLayer $layer] getPitch]}]
    }
    set away 0
    set boxed 0
    foreach segment $narrow_segments {
        lassign $segment net layer x0 y0 x1 y1
        set reach [microns [expr {max(abs($x0 - $root_x) + abs($y0 - $root_y), abs($x1 - $root_x) + abs($y1 - $root_y))}]]
        if {$reach <= $root_reach} continue
        incr away

        set pin_boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                lappend pin_boxes {*}[$bpin getBoxes]
            }
        }
        set margin [dict get $margins $layer]
        foreach box $pin_boxes {
            if {min($x0, $x1) >= [$box xMin] - $margin && max($x0, $x1) <= [$box xMax] + $margin
                && min($y0, $y1) >= [$box yMin] - $margin && max($y0, $y1) <= [$box yMax] + $margin} {
                incr boxed
                break
            }
        }
    }
    note [format "trunk: %d of %d default-width segments lie more than %.0f um from the root inverter; %d of them lie wholly inside three track pitches of a pin of their net (%s), %d do not" \
        $away [llength $narrow_segments] $root_reach $boxed \
        [join [lmap {layer margin} $margins {format "%s %.2f um" $layer [microns $margin]}] ", "] [expr {$away - $boxed}]]
}

set total [tcl::mathop::+ 0.0 {*}[dict values $length]]
note [format "trunk: %d nets, %.0f um of wire: %s" [llength $trunk] $total \
    [join [lmap {layer microns} $length {format "%s %.0f um" $layer $microns}] ", "]]
if {[llength $faults] == $faults_before} {
    note "trunk: every net carries $rule_name ([join $trunk_layers { and }] at $trunk_width um or more), off those layers only stubs of $::env(CLOCK_TRUNK_STUB) um or less"
}

set file [open $report w]
puts $file [join $lines "\n"]
close $file
if {[llength $faults]} {
    stop "[llength $faults] clock faults at $corner, see $report"
}
puts "PASS clocks at $corner: skew, insertion and slew in [join $modes { and }], trunk rule"
