# the clock tree by hand: the same number of cells on every way from the root to a register, so the
# branches balance by construction, and the levels are found by halving groups of loads by place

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

# load on a spoke at the source that drives the items: a wire to their centroid, then one to each
proc spoke_load {items x y} {
    global wire_load
    lassign [centroid $items] centre_x centre_y
    expr {[load_of $items] + [microns [expr {abs($centre_x - $x) + abs($centre_y - $y)}]] * $wire_load}
}

# groups for spokes at the source, halved until each spoke's load is within the limit
proc spoke_groups {items x y} {
    global spoke_limit
    if {[llength $items] == 1 || [spoke_load $items $x $y] <= $spoke_limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
    set half [expr {[llength $items] / 2}]
    concat [spoke_groups [lrange $items 0 $half-1] $x $y] [spoke_groups [lrange $items $half end] $x $y]
}

# upper levels of one branch, bottom up, each buffer drawn a share of the way toward the source,
# until a few spokes at the source can drive what is left; returns the level count and the spokes' groups
proc build_levels {prefix items source_x source_y} {
    global upper_load spoke_limit top_fanout tree_master pull
    set level 0
    while {1} {
        set spokes [spoke_groups $items $source_x $source_y]
        if {[llength $spokes] <= $top_fanout && [tcl::mathfunc::max {*}[lmap group $spokes {spoke_load $group $source_x $source_y}]] <= $spoke_limit} {
            return [list $level $spokes]
        }
        set groups [clusters_of $items $upper_load]
        set next {}
        set index 0
        foreach group $groups {
            lassign [centroid $group] x y
            set x [expr {round($x + ($source_x - $x) * $pull)}]
            set y [expr {round($y + ($source_y - $y) * $pull)}]
            lappend next [drive_pins ${prefix}_level${level}_$index $tree_master $x $y [lmap item $group {lindex $item 2}]]
            incr index
        }
        set items $next
        incr level
    }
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
        set output [expr {[string match *clkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]
        if {[regexp {__(clkbuf|clkdlybuf4s[0-9]+|buf|sdlclkp|dlclkp)_} [[$inst getMaster] getName]]} {
            set below [subtree_latest [[$inst findITerm $output] getNet] $corner $port]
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

# delay cells before the cells whose whole subtree is early, from the top down; returns the count
proc balance_tree {net corner port} {
    global balance_cells balance_tolerance
    set latest [dict create]
    set children [dict create]
    set target [subtree_latest $net $corner $port]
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
            foreach {master delay} $balance_cells {
                while {$target - $late - $extra >= $delay + $balance_tolerance / 2} {
                    lassign [$inst getLocation] x y
                    set cell [drive_pins [$inst getName]_balance_[incr added] [[ord::get_db] findMaster $master] $x $y [list $iterm]]
                    [lindex $cell 2] connect $previous
                    set previous [[[[lindex $cell 2] getInst] findITerm X] getNet]
                    set extra [expr {$extra + $delay}]
                }
            }
            set output [expr {[string match *clkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]
            lappend pending [list [[$inst findITerm $output] getNet] [expr {$shift + $extra}]]
        }
    }
    return $added
}

proc output_of {inst} {
    $inst findITerm [expr {[string match *clkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]
}

proc pin_slew {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max
}

# a tree buffer or gate whose loads see too slow an edge gets a twin, fed from the same net, for half
# of them; registers and macros are held to a tighter edge than the tree's own cells
proc split_slow_drivers {cells upper_limit sink_limit} {
    set added 0
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        set gate [string match *clkp* $master]
        if {!$gate && ![string match *clkbuf* $master]} continue
        lassign [expr {$gate ? {CLK GCLK} : {A X}}] input output
        set loads [lmap iterm [[[$inst findITerm $output] getNet] getITerms] {expr {[$iterm isInputSignal] ? [pin_point $iterm] : [continue]}}]
        set sinks [lmap item $loads {
            expr {[regexp {__(clkbuf|clkdlybuf4s[0-9]+|buf|sdlclkp|dlclkp)_} [[[[lindex $item 2] getInst] getMaster] getName]] ? [continue] : $item}
        }]
        set limit [expr {[llength $sinks] ? $sink_limit : $upper_limit}]
        if {[llength $loads] < 2 || [tcl::mathfunc::max {*}[lmap item $loads {pin_slew [lindex $item 2]}]] <= $limit} continue
        set xs [lmap item $loads {lindex $item 0}]
        set ys [lmap item $loads {lindex $item 1}]
        set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set loads [lsort -integer -index [expr {$wide ? 0 : 1}] $loads]
        set half [lrange $loads [expr {[llength $loads] / 2}] end]
        lassign [$inst getLocation] x y
        set twin [[lindex [drive_pins [$inst getName]_split_[incr ::split_count] [$inst getMaster] $x $y [lmap item $half {lindex $item 2}] $input $output] 2] getInst]
        [$twin findITerm $input] connect [[$inst findITerm $input] getNet]
        if {$gate} {
            [$twin findITerm GATE] connect [[$inst findITerm GATE] getNet]
            [$twin findITerm SCE] connect [[$inst findITerm SCE] getNet]
        }
        incr added
    }
    return $added
}
