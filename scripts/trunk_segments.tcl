source flow/route_common.tcl
set_thread_count 4

# every segment of the clock trunk that breaks the rule, by class, with what lies beside it
set stage $::env(TRUNK_STAGE)
set out $::env(TRUNK_OUT)
set stub 2.0
set reach_limit 250.0
set trunk_layers {met3 met4}
load_libraries
read_db $results/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set rule_width 0.6
set rule_spacing 0.6

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

lassign [clock_network $clock_port] clock_pins trunk sinks clock_nets
set trunk_names [dict create]
foreach net $trunk {
    dict set trunk_names [$net getName] 1
}
set leaf_names [dict create]
foreach net $clock_nets {
    if {![dict exists $trunk_names [$net getName]]} {
        dict set leaf_names [$net getName] 1
    }
}
set root [$block findInst clock_trunk_root]
set root_box [$root getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2}]
set file [open [file rootname $out].root w]
puts $file "[microns $root_x] [microns $root_y]"
close $file

# wire segments of every net on met1 to met4, binned by 10 um squares of each layer
set bin [expr {10 * $dbu}]
set layers {met1 met2 met3 met4}
set decoder [odb::dbWireDecoder]
set segments {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    set kind [expr {[dict exists $trunk_names $name] ? "trunk" : ([dict exists $leaf_names $name] ? "leaf" : "signal")}]
    $decoder begin $wire
    set layer ""
    set ruled 0
    set point ""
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
            if {$point ne "" && $next ne $point && $layer in $layers} {
                lassign $point x0 y0
                lassign $next x1 y1
                set index [llength $segments]
                lappend segments [list $name $kind $layer $ruled [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
                for {set bx [expr {min($x0, $x1) / $bin}]} {$bx <= max($x0, $x1) / $bin} {incr bx} {
                    for {set by [expr {min($y0, $y1) / $bin}]} {$by <= max($y0, $y1) / $bin} {incr by} {
                        dict lappend bins "$layer,$bx,$by" $index
                    }
                }
            }
            set point $next
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getLayer] getName]
        }
    }
}
puts "trunk segments: [llength $segments] wire segments on met1 to met4 read"

# supply straps on met4, and the macros' outlines
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in $layers} {
                lappend straps [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc near {box x0 y0 x1 y1 margin} {
    lassign $box bx0 by0 bx1 by1
    return [expr {$bx0 <= $x1 + $margin && $bx1 >= $x0 - $margin && $by0 <= $y1 + $margin && $by1 >= $y0 - $margin}]
}

# pin boxes of the router's taper: three pitches of the pin's own layer round each pin of the net
set pin_margin [expr {3 * [[$tech findLayer met1] getPitch]}]

# what lies within the rule's reach of a segment: half its width and the rule's spacing
set reach [expr {round(($rule_width / 2 + $rule_spacing) * $dbu)}]
set file [open $out w]
puts $file [join {net class layer x0 y0 x1 y1 length_um root_um pin_um in_pin_box in_guide beside_trunk beside_leaf beside_signal beside_strap beside_macro} "\t"]
set counts [dict create]
foreach segment $segments {
    lassign $segment name kind layer ruled x0 y0 x1 y1
    if {$kind ne "trunk"} continue
    set length [microns [expr {$x1 - $x0 + $y1 - $y0}]]
    if {$length <= $stub} continue
    set distance [microns [expr {max(abs($x0 - $root_x) + abs($y0 - $root_y), abs($x1 - $root_x) + abs($y1 - $root_y))}]]
    set net [$block findNet $name]
    set boxed 0
    set to_pin 1e12
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {$x0 >= [$box xMin] - $pin_margin && $x1 <= [$box xMax] + $pin_margin && $y0 >= [$box yMin] - $pin_margin && $y1 <= [$box yMax] + $pin_margin} {
            set boxed 1
        }
        set gap [expr {max([$box xMin] - $x1, $x0 - [$box xMax], 0) + max([$box yMin] - $y1, $y0 - [$box yMax], 0)}]
        set to_pin [expr {min($to_pin, $gap)}]
    }
    # whether the global route's guide put the net on this layer here
    set guided 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[[$guide getLayer] getName] eq $layer && $x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
            set guided 1
            break
        }
    }
    if {$layer in $trunk_layers && $ruled} {
        set class ruled
    } elseif {$layer ni $trunk_layers} {
        set class off_layer
    } elseif {$distance <= $reach_limit} {
        set class near_root
    } elseif {$boxed} {
        set class pin_box
    } else {
        set class away
    }
    set beside [dict create trunk {} leaf {} signal {}]
    if {$class eq "ruled"} {
        puts $file [join [list $name $class $layer [microns $x0] [microns $y0] [microns $x1] [microns $y1] [format %.2f $length] [format %.1f $distance] [format %.1f [microns $to_pin]] $boxed $guided - - - - -] "\t"]
        dict incr counts $class
        continue
    }
    for {set bx [expr {($x0 - $reach) / $bin}]} {$bx <= ($x1 + $reach) / $bin} {incr bx} {
        for {set by [expr {($y0 - $reach) / $bin}]} {$by <= ($y1 + $reach) / $bin} {incr by} {
            if {![dict exists $bins "$layer,$bx,$by"]} continue
            foreach index [dict get $bins "$layer,$bx,$by"] {
                lassign [lindex $segments $index] other other_kind other_layer other_ruled ox0 oy0 ox1 oy1
                if {$other eq $name} continue
                if {[near [list $ox0 $oy0 $ox1 $oy1] $x0 $y0 $x1 $y1 $reach]} {
                    dict set beside $other_kind [lsort -unique [concat [dict get $beside $other_kind] [list $other]]]
                }
            }
        }
    }
    set strap 0
    foreach box $straps {
        if {[lindex $box 0] eq $layer && [near [lrange $box 1 4] $x0 $y0 $x1 $y1 $reach]} {
            set strap 1
            break
        }
    }
    set macro ""
    foreach box $macros {
        if {[near [lrange $box 1 4] $x0 $y0 $x1 $y1 [expr {5 * $dbu}]]} {
            set macro [lindex $box 0]
            break
        }
    }
    puts $file [join [list $name $class $layer [microns $x0] [microns $y0] [microns $x1] [microns $y1] [format %.2f $length] [format %.1f $distance] [format %.1f [microns $to_pin]] $boxed $guided \
        [llength [dict get $beside trunk]] [llength [dict get $beside leaf]] [llength [dict get $beside signal]] $strap $macro] "\t"]
    dict incr counts $class
}
close $file
puts "trunk segments of $stage: $counts"
