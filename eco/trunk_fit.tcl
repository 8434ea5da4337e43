source flow/route_common.tcl
set_thread_count 4

set stage $::env(TRUNK_STAGE)
set out $::env(TRUNK_FIT_OUT)
set stub 2.0
set layers {met3 met4}
load_libraries
read_db $results/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set rule [[$block findNet [[[$block findBTerm $clock_port] getNet] getName]] getNonDefaultRule]
if {$rule eq "NULL"} {
    stop "the clock port's net carries no rule"
}
set width [dict create]
set spacing [dict create]
set own_spacing [dict create]
foreach layer $layers {
    dict set own_spacing $layer [[$tech findLayer $layer] getSpacing]
    set layer_rule [$rule getLayerRule [$tech findLayer $layer]]
    dict set width $layer [$layer_rule getWidth]
    dict set spacing $layer [$layer_rule getSpacing]
}

# every shape on met3 and met4, binned by 10 um squares
set bin [expr {10 * $dbu}]
set shapes {}
proc add_shape {layer net x0 y0 x1 y1} {
    global shapes bins bin
    set index [llength $shapes]
    lappend shapes [list $net $x0 $y0 $x1 $y1]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            dict lappend bins "$layer,$bx,$by" $index
        }
    }
}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set boxes [[[$shape getVia] getBlockVia] getBoxes]
            } else {
                set boxes [$via getBoxes]
            }
            lassign [$shape getViaXY] vx vy
            foreach box $boxes {
                set layer [[$box getTechLayer] getName]
                if {$layer in $layers} {
                    add_shape $layer $name [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]
                }
            }
        } else {
            set layer [[$shape getTechLayer] getName]
            if {$layer in $layers} {
                add_shape $layer $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set parts [$box getViaBoxes]
            } else {
                set parts [list $box]
            }
            foreach part $parts {
                set layer [[$part getTechLayer] getName]
                if {$layer in $layers} {
                    add_shape $layer [$net getName] [$part xMin] [$part yMin] [$part xMax] [$part yMax]
                }
            }
        }
    }
}
# macros block both layers over their whole outline
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        foreach layer $layers {
            add_shape $layer "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}
puts "trunk fit: [llength $shapes] shapes on [join $layers { and }]"

# A narrow segment takes the rule's width where the rule's wire, with its end extensions, keeps the
# rule's spacing from every shape of every other net, from the supply grid and from the macros, and
# the layer's own spacing from pieces of its own net that it does not join. Each segment taken counts
# as a shape for those after it.
proc fits {layer name x0 y0 x1 y1} {
    global shapes bins bin spacing own_spacing kept coupling_reach
    set space [dict get $spacing $layer]
    set reach [expr {max($space, $coupling_reach)}]
    for {set bx [expr {($x0 - $reach) / $bin}]} {$bx <= ($x1 + $reach) / $bin} {incr bx} {
        for {set by [expr {($y0 - $reach) / $bin}]} {$by <= ($y1 + $reach) / $bin} {incr by} {
            if {![dict exists $bins "$layer,$bx,$by"]} continue
            foreach index [dict get $bins "$layer,$bx,$by"] {
                lassign [lindex $shapes $index] other ox0 oy0 ox1 oy1
                set gap_x [expr {max($ox0 - $x1, $x0 - $ox1)}]
                set gap_y [expr {max($oy0 - $y1, $y0 - $oy1)}]
                if {$other ne $name} {
                    if {$gap_x < $space && $gap_y < $space} {
                        return [list 0 $other]
                    }
                    if {[dict exists $kept $other] && $gap_x < $coupling_reach && $gap_y < $coupling_reach} {
                        return [list 0 $other]
                    }
                    continue
                }
                # shapes of the same net either join the wire or keep the layer's own spacing
                if {$gap_x > 0 || $gap_y > 0} {
                    set gap [expr {hypot(max($gap_x, 0), max($gap_y, 0))}]
                    if {$gap < [dict get $own_spacing $layer]} {
                        return [list 0 $other]
                    }
                }
            }
        }
    }
    return [list 1 ""]
}

# the trunk: nets that feed only tree cells, as the clock check finds them; nets on the ways that set
# insertion and skew keep their wires, since a wider wire there loads its driver more
set trunk [concat [lindex [clock_network $clock_port] 1] [lindex [clock_network reg_clk] 1]]
set kept [dict create]
foreach path $::env(TRUNK_KEEP) {
    set listed [open $path]
    foreach name [split [string trim [read $listed]] "\n"] {
        dict set kept $name 1
    }
    close $listed
}
puts "trunk fit: [dict size $kept] nets on the ways that set insertion and skew are kept as they are"
# a wider wire beside those nets would add to their coupling, so it keeps this far from them
set coupling_reach [expr {round(1.5 * $dbu)}]
set trunk [lmap net $trunk {expr {[dict exists $kept [$net getName]] ? [continue] : $net}}]
# a trial takes the segments within a reach of the root inverter alone
set reach_limit [expr {[info exists ::env(TRUNK_REACH)] ? $::env(TRUNK_REACH) : 1e9}]
set root_box [[$block findInst clock_trunk_root] getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2}]
set decoder [odb::dbWireDecoder]
set file [open $out w]
set blocked [open [file rootname $out]_blocked.tsv w]
set taken 0
set left 0
foreach net $trunk {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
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
            if {$point ne "" && $layer in $layers && !$ruled} {
                lassign $point px py
                lassign $next nx ny
                set length [expr {abs($nx - $px) + abs($ny - $py)}]
                set reach [expr {max(abs($px - $root_x) + abs($py - $root_y), abs($nx - $root_x) + abs($ny - $root_y)) / double($dbu)}]
                if {$length > $stub * $dbu && $reach <= $reach_limit} {
                    set half [expr {[dict get $width $layer] / 2}]
                    set x0 [expr {min($px, $nx) - $half}]
                    set y0 [expr {min($py, $ny) - $half}]
                    set x1 [expr {max($px, $nx) + $half}]
                    set y1 [expr {max($py, $ny) + $half}]
                    lassign [fits $layer $name $x0 $y0 $x1 $y1] fit blocker
                    if {$fit} {
                        add_shape $layer $name $x0 $y0 $x1 $y1
                        puts $file [join [list $name $layer $px $py $nx $ny] "\t"]
                        incr taken
                    } else {
                        puts $blocked [join [list $name $layer $px $py $nx $ny [expr {$blocker eq "" ? "macro" : $blocker}]] "\t"]
                        incr left
                    }
                }
            }
            set point $next
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getLayer] getName]
        }
    }
}
close $file
close $blocked
puts "trunk fit: $taken narrow segments over $stub um take the rule's width as they lie, $left do not"
