# the clock tree by hand: a shared distribution of inverters to taps over the sinks, copies of the unit
# gates at the taps, two levels of inverters and the leaf drivers, so the ways balance by construction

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

# groups whose load stays within the limit, cut in halves across the longer side
proc clusters_of {items limit} {
    if {[llength $items] == 1 || [load_of $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
    set half [expr {[llength $items] / 2}]
    concat [clusters_of [lrange $items 0 $half-1] $limit] [clusters_of [lrange $items $half end] $limit]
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

# items split into parts by halving across the longer side, each part a list of items
proc split_parts {items parts} {
    if {$parts <= 1 || [llength $items] <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
    set half [expr {[llength $items] / 2}]
    concat [split_parts [lrange $items 0 $half-1] [expr {$parts / 2}]] [split_parts [lrange $items $half end] [expr {$parts / 2}]]
}

# The levels above a source's leaf drivers, each a list of name, load limit and cell, from the leaves
# up; returns the top level's input pins as items.
proc build_levels {prefix items levels} {
    set level $items
    foreach {name limit master} $levels {
        set next {}
        set index 0
        foreach group [clusters_of $level $limit] {
            lassign [centroid $group] group_x group_y
            set output [expr {[string match *inv* $master] ? "Y" : "X"}]
            lappend next [drive_pins ${prefix}_${name}_$index [[ord::get_db] findMaster $master] $group_x $group_y [lmap item $group {lindex $item 2}] A $output]
            incr index
        }
        set level $next
    }
    return $level
}

# items grouped by place, halved across the longer side until each lies within reach of its group's
# centre
proc reach_groups {items reach} {
    lassign [centroid $items] x y
    set far [tcl::mathfunc::max {*}[lmap item $items {expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}}]]
    if {[llength $items] == 1 || $far <= $reach} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
    set half [expr {[llength $items] / 2}]
    concat [reach_groups [lrange $items 0 $half-1] $reach] [reach_groups [lrange $items $half end] $reach]
}

# The shared distribution from the root at x y down to the loads. Every level splits each group of
# loads into the level's count of parts and puts an inverter at each part's centre; the last level's
# inverters are the taps and drive the loads. Each level gets the same count of repeater inverters on
# every one of its ways, evenly spaced, so that every way from the root passes the same count of
# inverters. Returns the count of inversions on a way and the input pins of the first level's ways, one for each root driver.
proc build_distribution {items x y fanouts reach} {
    global distribution_cell
    set inverter [[ord::get_db] findMaster $distribution_cell]
    set output [expr {[string match *inv* $distribution_cell] ? "Y" : "X"}]

    # the groups of each level, with the point of their parent
    set groups [list [list $items $x $y -1]]
    set levels {}
    foreach parts $fanouts {
        set next {}
        set index 0
        foreach group $groups {
            lassign $group group_items parent_x parent_y
            lassign [centroid $group_items] centre_x centre_y
            foreach part [split_parts $group_items $parts] {
                lassign [centroid $part] part_x part_y
                lappend next [list $part $part_x $part_y [lindex $group 3] $centre_x $centre_y]
            }
        }
        set groups [lmap group $next {list [lindex $group 0] [lindex $group 1] [lindex $group 2] [incr index] [lindex $group 3] [lindex $group 4] [lindex $group 5]}]
        lappend levels $groups
    }

    # repeaters per level from the longest way between a part's centre and its parent's centre; the
    # first level's parent is the root
    set repeaters {}
    set level_index 0
    foreach groups $levels {
        set longest 0
        foreach group $groups {
            lassign $group part part_x part_y index parent parent_x parent_y
            if {$level_index == 0} {
                set parent_x $x
                set parent_y $y
            }
            set longest [expr {max($longest, abs($part_x - $parent_x) + abs($part_y - $parent_y))}]
        }
        lappend repeaters [expr {max(0, int(ceil([microns $longest] / $reach)) - 1)}]
        incr level_index
    }
    puts "clock distribution: [llength $fanouts] levels of [join $fanouts {, }] parts, repeaters [join $repeaters {, }]"

    # taps first, then each level up, so that a level's inverters exist before their parents drive them
    set inputs [dict create]
    for {set level [expr {[llength $levels] - 1}]} {$level >= 0} {incr level -1} {
        set count [lindex $repeaters $level]
        foreach group [lindex $levels $level] {
            lassign $group part part_x part_y index parent parent_x parent_y
            if {$level == 0} {
                set parent_x $x
                set parent_y $y
            }
            set name clock_trunk_level${level}_$index
            set targets [expr {$level == [llength $levels] - 1 ? [lmap item $part {lindex $item 2}] : [dict get $inputs $level,$index]}]
            set cell [drive_pins $name $inverter $part_x $part_y $targets A $output]
            set targets [list [lindex $cell 2]]
            for {set step 1} {$step <= $count} {incr step} {
                set fraction [expr {double($step) / ($count + 1)}]
                set repeater_x [expr {round($part_x + ($parent_x - $part_x) * $fraction)}]
                set repeater_y [expr {round($part_y + ($parent_y - $part_y) * $fraction)}]
                set cell [drive_pins ${name}_repeater_$step $inverter $repeater_x $repeater_y $targets A $output]
                set targets [list [lindex $cell 2]]
            }
            dict lappend inputs [expr {$level - 1}],$parent {*}$targets
        }
    }
    list [expr {[string match *inv* $distribution_cell] ? [llength $fanouts] + [tcl::mathop::+ {*}$repeaters] : 0}] [dict get $inputs -1,-1]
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
