source flow/common.tcl
load_stage 3_1_place_global

set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inputs [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set clock_inputs [lmap iterm $inputs {expr {[[$iterm getMTerm] getName] eq "CLK" ? $iterm : [continue]}}]
        if {[llength $clock_inputs] == 1} {
            set net [[lindex $clock_inputs 0] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
    if {![regexp {__s(e)?df} [[$inst getMaster] getName]]} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        stop "scan flop [$inst getName] has no clock port behind it"
    }
    dict lappend domains $clock $inst
}

# a flop whose output feeds only the data pin of another flop of its clock (a synchronizer stage)
# is followed by that flop in the chain, so no chain ends on it and its output gains no other reader
proc units_of {flops} {
    set member [dict create]
    foreach flop $flops {
        dict set member $flop 1
    }
    set next [dict create]
    set previous [dict create]
    foreach flop $flops {
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set readers [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $readers] != 1} continue
        set reader [lindex $readers 0]
        set follower [$reader getInst]
        if {[[$reader getMTerm] getName] ne "D" || ![dict exists $member $follower] || $follower eq $flop} continue
        if {[dict exists $previous $follower]} continue
        dict set next $flop $follower
        dict set previous $follower $flop
    }
    set units {}
    set seen [dict create]
    foreach flop [concat [lmap flop $flops {expr {[dict exists $previous $flop] ? [continue] : $flop}}] $flops] {
        if {[dict exists $seen $flop]} continue
        set unit {}
        while {$flop ne "" && ![dict exists $seen $flop]} {
            dict set seen $flop 1
            lappend unit $flop
            set flop [expr {[dict exists $next $flop] ? [dict get $next $flop] : ""}]
        }
        lappend units $unit
    }
    return $units
}

# chains take equal shares of the flops in stripes from west to east; each runs north along
# the west half of its stripe and back south along the east half, so both ends lie to the south
proc order_chains {units count} {
    set placed [lmap unit $units {list {*}[centre [lindex $unit 0]] $unit}]
    set placed [lsort -integer -index 0 $placed]
    set total [tcl::mathop::+ {*}[lmap unit $units {llength $unit}]]
    set chains {}
    set stripe {}
    set taken 0
    foreach item $placed {
        lappend stripe $item
        incr taken [llength [lindex $item 2]]
        if {$taken >= $total * ([llength $chains] + 1) / double($count) && [llength $chains] < $count - 1} {
            lappend chains $stripe
            set stripe {}
        }
    }
    lappend chains $stripe
    set ordered {}
    foreach stripe $chains {
        set middle [lindex [lsort -integer [lmap item $stripe {lindex $item 0}]] [expr {[llength $stripe] / 2}]]
        set west [snake [lmap item $stripe {expr {[lindex $item 0] < $middle ? $item : [continue]}}] north]
        set east [snake [lmap item $stripe {expr {[lindex $item 0] >= $middle ? $item : [continue]}}] south]
        lappend ordered [concat {*}[lmap item [concat $west $east] {lindex $item 2}]]
    }
    return $ordered
}

# along one half stripe in bands about as high as the mean spacing of its flops, across each band
# in turn from the other side, so that each step of the chain is short
proc snake {items direction} {
    if {[llength $items] < 2} {
        return $items
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set area [expr {max(1.0, double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])) * max(1.0, double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]))}]
    set band [expr {max(1.0, sqrt(2.0 * $area / [llength $items]))}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set banded [lmap item $items {list [expr {int(([lindex $item 1] - $bottom) / $band)}] {*}$item}]
    set banded [lsort -integer -index 1 $banded]
    set banded [lsort -integer -index 0 [expr {$direction eq "north" ? "-increasing" : "-decreasing"}] $banded]
    set order {}
    set turn 0
    set current ""
    set row {}
    foreach item [concat $banded [list {end}]] {
        if {[lindex $item 0] ne $current} {
            lappend order {*}[expr {$turn % 2 ? [lreverse $row] : $row}]
            incr turn [expr {$current ne ""}]
            set current [lindex $item 0]
            set row {}
        }
        lappend row [lrange $item 1 end]
    }
    return $order
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        stop "scan port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# a south edge place for a port, moved into the nearest channel where a south macro stands above it
proc clear_of_macros {x} {
    global south_macros macro_gap
    set x [microns $x]
    set core [[ord::get_db_block] getCoreArea]
    foreach path $south_macros {
        set box [[find_macro $path] getBBox]
        set west [expr {[microns [$box xMin]] - $macro_gap / 2}]
        set east [expr {[microns [$box xMax]] + $macro_gap / 2}]
        if {$x > $west && $x < $east} {
            # a channel that would lie outside the core, west of the first macro, is not taken
            set x [expr {$x - $west < $east - $x && $west > [microns [$core xMin]] ? $west : $east}]
        }
    }
    return $x
}

set chain_file [open $reports/scan_chains.tsv w]
puts $chain_file "chain\tclock\tscan_in\tscan_out\tlength\tflops"
set chain 0
set output_buffer [$db findMaster sky130_fd_sc_hd__buf_2]
foreach {clock count} $scan_chains {
    if {![dict exists $domains $clock]} {
        stop "no scan flop is clocked by $clock"
    }
    foreach flops [order_chains [units_of [dict get $domains $clock]] $count] {
        set scan_in "scan_in\[$chain\]"
        set scan_out "scan_out\[$chain\]"
        set net [port_net $scan_in]
        foreach flop $flops {
            set scan_data [$flop findITerm SCD]
            $scan_data disconnect
            $scan_data connect $net
            set net [[$flop findITerm Q] getNet]
        }

        # the chain's output port is driven by its own buffer beside the last flop
        set port [port_net $scan_out]
        foreach iterm [$port getITerms] {
            $iterm disconnect
        }
        set buffer [odb::dbInst_create $block $output_buffer "scan_out_buffer_$chain"]
        lassign [[lindex $flops end] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $port

        # the chain's ports move along the south edge to its ends, out from under the south macros
        place_pin -pin_name $scan_in -layer $pin_layer_vertical -location [list [clear_of_macros [lindex [centre [lindex $flops 0]] 0]] 0] -force_to_die_boundary
        place_pin -pin_name $scan_out -layer $pin_layer_vertical -location [list [clear_of_macros $x] 0] -force_to_die_boundary

        puts $chain_file "$chain\t$clock\t$scan_in\t$scan_out\t[llength $flops]\t[join [lmap flop $flops {$flop getName}] { }]"
        puts "scan chain $chain on $clock: [llength $flops] flops"
        incr chain
    }
}
close $chain_file

puts "scan: [remove_idle_ties] idle tie cells removed"

# buffer tree on the scan enable: loads are cut into groups by place, level after level, each group behind one buffer
proc groups_of {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
    set half [expr {[llength $items] / 2}]
    return [concat [groups_of [lrange $items 0 $half-1] $size] [groups_of [lrange $items $half end] $size]]
}

set scan_enable_net [$block findNet $scan_enable]
$scan_enable_net setDoNotTouch 0
set level 0
set tree_buffers 0
while {1} {
    set loads [lmap iterm [$scan_enable_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= $scan_fanout} break
    set master [$db findMaster [expr {$level ? $scan_upper_buffer : $scan_leaf_buffer}]]
    set index 0
    foreach group [groups_of [lmap iterm $loads {list {*}[centre [$iterm getInst]] $iterm}] $scan_fanout] {
        set name "${scan_enable}_tree_${level}_$index"
        set buffer [odb::dbInst_create $block $master $name]
        # the net gets its own name: netlist readers refuse a net named like a cell
        set net [odb::dbNet_create $block ${name}_out]
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $scan_enable_net
        incr index
        incr tree_buffers
    }
    incr level
}
puts "scan enable: $tree_buffers buffers in $level levels"

global_connect
check_supplies unlegalized
save_stage 3_2_scan_chains
