# the clock tree by hand: below each unit gate a head buffer, two levels of inverters and the leaf
# drivers, so the branches balance by construction; far groups get repeaters on the way

proc pin_point {iterm} {
    set inst [$iterm getInst]
    set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

proc centroid {items} {
    set count [llength $items]
    list [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / double($count))}] \
        [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double($count))}]
}

# input capacitance of a pin in pF, from the slow library
proc pin_capacitance {iterm} {
    global pin_capacitances
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![info exists pin_capacitances($key)]} {
        set pin_capacitances($key) [get_property [lindex [get_lib_pins -quiet */$key] 0] capacitance]
    }
    return $pin_capacitances($key)
}

# load on a driver inside the group: the pins, and a Steiner tree estimated from the bounding box, which
# grows with the square root of the pin count (about 1.45 times the half perimeter for 10 pins, 2.5 for 40)
proc load_of {items} {
    global wire_load
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set count [llength $items]
    set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set length [expr {$half_perimeter * max(1.0, 0.35 * (1.0 + sqrt($count)))}]
    set pins [tcl::mathop::+ {*}[lmap item $items {pin_capacitance [lindex $item 2]}]]
    expr {$pins + [microns $length] * $wire_load}
}

# groups whose load stays within the limit, cut in halves across the longer side; far from the branch's
# source the limit is cut, so that the latest ways get the faster stages
proc clusters_of {items limit} {
    if {[llength $items] == 1 || [load_of $items] <= [near_limit $items $limit]} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
    set half [expr {[llength $items] / 2}]
    concat [clusters_of [lrange $items 0 $half-1] $limit] [clusters_of [lrange $items $half end] $limit]
}

proc near_limit {items limit} {
    global far_distance far_share
    if {![info exists ::tree_source]} {
        return $limit
    }
    lassign [centroid $items] x y
    lassign $::tree_source source_x source_y
    expr {[microns [expr {abs($x - $source_x) + abs($y - $source_y)}]] > $far_distance ? $limit * $far_share : $limit}
}

# a cell at x y that drives the given pins from its output; returns it as an item by its input pin
proc drive_pins {name master x y iterms {input A} {output X}} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    # the net gets its own name: netlist readers refuse a net named like a cell
    set net [odb::dbNet_create $block ${name}_out]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm $output] connect $net
    lappend ::clock_tree_cells $inst
    list $x $y [$inst findITerm $input]
}

proc leaf_master {load} {
    global leaf_buffers
    foreach {most name} $leaf_buffers {
        if {$load <= $most} {
            return [[ord::get_db] findMaster $name]
        }
    }
    [ord::get_db] findMaster [lindex $leaf_buffers end]
}

# a row gate drives its registers straight from copies of itself, one for each group of registers near
# each other; the copies share the gate's enable and test enable. Returns the gates' clock pins.
proc build_gate_copies {gate} {
    global gate_load
    set net [[$gate findITerm GCLK] getNet]
    set items [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [pin_point $iterm] : [continue]}}]
    set clocks {}
    set index 0
    foreach group [clusters_of $items $gate_load] {
        lassign [centroid $group] x y
        if {$index == 0} {
            $gate setLocation $x $y
            set copy $gate
        } else {
            set copy [[lindex [drive_pins [$gate getName]_copy_$index [$gate getMaster] $x $y [lmap item $group {lindex $item 2}] CLK GCLK] 2] getInst]
            [$copy findITerm GATE] connect [[$gate findITerm GATE] getNet]
            [$copy findITerm SCE] connect [[$gate findITerm SCE] getNet]
        }
        lappend clocks [pin_point [$copy findITerm CLK]]
        incr index
    }
    return $clocks
}

# load on a spoke at the source that drives the items: a wire to their centroid, then one to each
proc spoke_load {items x y} {
    global wire_load
    lassign [centroid $items] centre_x centre_y
    expr {[load_of $items] + [microns [expr {abs($centre_x - $x) + abs($centre_y - $y)}]] * $wire_load}
}

# groups for spokes at the source, halved until each spoke's load is within the limit
proc spoke_groups {items x y limit} {
    if {[llength $items] == 1 || [spoke_load $items $x $y] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
    set half [expr {[llength $items] / 2}]
    concat [spoke_groups [lrange $items 0 $half-1] $x $y $limit] [spoke_groups [lrange $items $half end] $x $y $limit]
}

# one branch below a source at x y: region inverters over groups of leaf drivers, upper inverters over
# groups of regions, and head buffers beside the source, each sized by load; a group that no head can
# reach gets repeaters on the way. Clock pins given as bare get region inverters of their own, so that no
# net drives both clock pins and tree cells. Returns the heads' input pins.
proc build_branch {prefix items x y {bare {}}} {
    global region_load upper_load tree_inverter head_cell
    set inverter [[ord::get_db] findMaster $tree_inverter]
    set ::tree_source [list $x $y]
    set level $items
    foreach {name limit} [list region $region_load upper $upper_load] {
        set next {}
        set index 0
        set groups [expr {[llength $level] ? [clusters_of $level $limit] : {}}]
        if {$name eq "region" && [llength $bare]} {
            if {[info exists ::bare_region_load]} {
                # one limit for bare groups wherever they lie
                set source $::tree_source
                unset ::tree_source
                lappend groups {*}[clusters_of $bare $::bare_region_load]
                set ::tree_source $source
            } else {
                lappend groups {*}[clusters_of $bare $limit]
            }
        }
        foreach group $groups {
            lassign [centroid $group] group_x group_y
            lappend next [drive_pins ${prefix}_${name}_$index $inverter $group_x $group_y [lmap item $group {lindex $item 2}] A Y]
            incr index
        }
        set level $next
    }
    unset ::tree_source
    set index 0
    set heads {}
    foreach group [reach_groups $prefix $level $x $y] {
        lappend heads [lindex [drive_pins ${prefix}_head_$index [[ord::get_db] findMaster $head_cell] $x [expr {$y + ($index % 2 ? -1 : 1) * [database_units 2.72]}] [lmap item $group {lindex $item 2}]] 2]
        incr index
    }
    return $heads
}

# groups for the heads at x y. Items beyond a head's reach are grouped by place, so that neighbours
# share one chain of inverters, spaced evenly toward the group and in pairs, which are faster than
# buffers over the same reach; the chain's last inverter drives the group.
proc reach_groups {prefix items x y} {
    global head_load repeater_load tree_inverter
    set near {}
    set far {}
    foreach item $items {
        if {[spoke_load [list $item] $x $y] <= $head_load} {
            lappend near $item
        } else {
            lappend far $item
        }
    }
    set groups [expr {[llength $near] ? [spoke_groups $near $x $y $head_load] : {}}]
    foreach group [expr {[llength $far] ? [clusters_of $far $repeater_load] : {}}] {
        lassign [centroid $group] group_x group_y
        set count [expr {int(ceil([spoke_load $group $x $y] / $repeater_load)) - 1}]
        set count [expr {max(2, $count + $count % 2)}]
        set targets [lmap item $group {lindex $item 2}]
        for {set step $count} {$step >= 1} {incr step -1} {
            set fraction [expr {double($step) / ($count + 1)}]
            set repeater_x [expr {round($x + ($group_x - $x) * $fraction)}]
            set repeater_y [expr {round($y + ($group_y - $y) * $fraction)}]
            set cell [drive_pins ${prefix}_repeater_[incr ::repeater_count] [[ord::get_db] findMaster $tree_inverter] $repeater_x $repeater_y $targets A Y]
            set targets [list [lindex $cell 2]]
        }
        lappend groups [list $cell]
    }
    return $groups
}

# late arrival of a pin's rising clock edge at one corner, in ns
proc clock_arrival {pin corner port} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $pin]]
    if {![regexp "\\($port \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        return ""
    }
    return $late
}

# the tree below a net, as {cell {clock input pin} children} with the latest sink arrival under each cell
proc subtree_latest {net corner port} {
    upvar latest latest children children
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[regexp {__(clkbuf|clkinv|clkdlybuf4s[0-9]+|buf|sdlclkp|dlclkp)_} [[$inst getMaster] getName]]} {
            set below [subtree_latest [[output_of $inst] getNet] $corner $port]
            dict set latest $name $below
            dict lappend children [$net getName] $iterm
        } else {
            set below [clock_arrival $name/[[$iterm getMTerm] getName] $corner $port]
            if {$below eq ""} continue
        }
        set worst [expr {max($worst, $below)}]
    }
    return $worst
}

# latest sink arrival below a net
proc latest_arrival {net corner port} {
    set latest [dict create]
    set children [dict create]
    subtree_latest $net $corner $port
}

# delay cells before the cells whose whole subtree arrives before the floor, from the top down, up to
# the target; returns the count. The target lies a gap below the tree's own latest arrival, so the
# latest way gets no delay cell and an estimate that proves a little short after routing makes no new
# latest way; subtrees within the skew aim of the latest get none.
proc balance_tree {net corner port target floor} {
    global balance_cells balance_cells_heavy
    set latest [dict create]
    set children [dict create]
    subtree_latest $net $corner $port
    set added 0
    set pending [list [list $net 0.0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net shift
        set pending [lrange $pending 1 end]
        if {![dict exists $children [$net getName]]} continue
        foreach iterm [dict get $children [$net getName]] {
            set inst [$iterm getInst]
            set late [expr {[dict get $latest [$inst getName]] + $shift}]
            set extra 0.0
            set previous [$iterm getNet]
            # a delay cell that drives an inverter's large input is slower, and has its own table
            set cells [expr {[pin_capacitance $iterm] > 0.02 ? $balance_cells_heavy : $balance_cells}]
            foreach {master delay} [expr {$late < $floor ? $cells : {}}] {
                while {$target - $late - $extra >= $delay} {
                    lassign [$inst getLocation] x y
                    set cell [drive_pins [$inst getName]_balance_[incr added] [[ord::get_db] findMaster $master] $x $y [list $iterm]]
                    [lindex $cell 2] connect $previous
                    set previous [[[[lindex $cell 2] getInst] findITerm X] getNet]
                    set extra [expr {$extra + $delay}]
                }
            }
            lappend pending [list [[output_of $inst] getNet] [expr {$shift + $extra}]]
        }
    }
    return $added
}

proc output_of {inst} {
    set master [[$inst getMaster] getName]
    $inst findITerm [expr {[string match *clkp* $master] ? "GCLK" : [string match *inv* $master] ? "Y" : "X"}]
}

proc pin_slew {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max
}

# a tree buffer or gate whose loads see too slow an edge gets a twin, fed from the same net, for half
# of them; registers and macros are held to a tighter edge than the tree's own cells. The output nets
# that lost loads are kept in ::split_nets, since a routed net's wires still reach them
proc split_slow_drivers {cells upper_limit sink_limit {tag split}} {
    set added 0
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        set gate [string match *clkp* $master]
        set inverter [string match *clkinv* $master]
        if {!$gate && !$inverter && ![string match *clkbuf* $master]} continue
        lassign [expr {$gate ? {CLK GCLK} : $inverter ? {A Y} : {A X}}] input output
        set loads [lmap iterm [[[$inst findITerm $output] getNet] getITerms] {expr {[$iterm isInputSignal] ? [pin_point $iterm] : [continue]}}]
        set sinks [lmap item $loads {
            expr {[regexp {__(clkbuf|clkinv|clkdlybuf4s[0-9]+|buf|sdlclkp|dlclkp)_} [[[[lindex $item 2] getInst] getMaster] getName]] ? [continue] : $item}
        }]
        set limit [expr {[llength $sinks] ? $sink_limit : $upper_limit}]
        if {[llength $loads] < 2 || [tcl::mathfunc::max {*}[lmap item $loads {pin_slew [lindex $item 2]}]] <= $limit} continue
        set xs [lmap item $loads {lindex $item 0}]
        set ys [lmap item $loads {lindex $item 1}]
        set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set loads [lsort -integer -index [expr {$wide ? 0 : 1}] $loads]
        set half [lrange $loads [expr {[llength $loads] / 2}] end]
        lassign [$inst getLocation] x y
        lappend ::split_nets [[$inst findITerm $output] getNet]
        set twin [[lindex [drive_pins [$inst getName]_${tag}_[incr ::split_count] [$inst getMaster] $x $y [lmap item $half {lindex $item 2}] $input $output] 2] getInst]
        [$twin findITerm $input] connect [[$inst findITerm $input] getNet]
        if {$gate} {
            [$twin findITerm GATE] connect [[$inst findITerm GATE] getNet]
            [$twin findITerm SCE] connect [[$inst findITerm SCE] getNet]
        }
        incr added
    }
    return $added
}
