# far ways without a leaf stage, for the tree stage: the listed clock pins are driven by their region
# inverter directly. Their row gate copy goes, and a flip-flop that it served loads through a data
# enable on the gate's enable net; the tree is built again until no copy or leaf buffer stands on a
# unit-gated way above the aim.

set leafless_file $::env(LEAFLESS_LIST)
set leafless_aim $::env(LEAFLESS_AIM)
set leafless_round $::env(LEAFLESS_ROUND)
set leafless_rounds $::env(LEAFLESS_ROUNDS)
set root_ring $::env(LEAFLESS_ROOT_RING)
if {[info exists ::env(LEAFLESS_BARE_LOAD)]} {
    set ::bare_region_load $::env(LEAFLESS_BARE_LOAD)
}

proc connect_like {new old term {new_term ""}} {
    set net [[$old findITerm $term] getNet]
    if {$net ne "NULL"} {
        [$new findITerm [expr {$new_term eq "" ? $term : $new_term}]] connect $net
    }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# the conversions of earlier rounds, made on the placed design before the tree is built
proc convert_leafless {file} {
    global unit_gate_pattern
    set block [ord::get_db_block]
    set db [ord::get_db]
    set leafless [dict create]
    if {![file exists $file]} {
        return $leafless
    }
    set channel [open $file]
    set pins [split [string trim [read $channel]] "\n"]
    close $channel
    set flops 0
    set held 0
    set gates {}
    foreach pin $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            stop "leafless pin $pin not found on a net"
        }
        set inst [$iterm getInst]
        set driver [net_driver [$iterm getNet]]
        set gate [expr {$driver ne "" && [string match *clkp* [[$driver getMaster] getName]] && ![string match $unit_gate_pattern.* [$driver getName]]}]
        if {$gate} {
            set source [[$driver findITerm CLK] getNet]
            set enable [[$driver findITerm GATE] getNet]
            set master [[$inst getMaster] getName]
            set name [$inst getName]
            if {[regexp {__sdfxtp_([0-9]+)$} $master -> size]} {
                # a scan flip-flop with a data enable in its place, under the same name
                set new [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__sedfxtp_$size] ${name}_enable]
                foreach term {D SCD SCE Q} {
                    connect_like $new $inst $term
                }
                [$new findITerm DE] connect $enable
                [$new findITerm CLK] connect $source
                $new setLocation {*}[$inst getLocation]
                $new setPlacementStatus PLACED
                odb::dbInst_destroy $inst
                $new rename $name
                incr flops
            } elseif {[regexp {__sdf[rs]tp_[0-9]+$} $master]} {
                # a reset flip-flop keeps its cell and holds through a multiplexer ahead of D
                set mux [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__mux2_1] ${name}_hold]
                set data [odb::dbNet_create $block ${name}_hold_out]
                connect_like $mux $inst D A1
                connect_like $mux $inst Q A0
                [$mux findITerm S] connect $enable
                [$inst findITerm D] disconnect
                [$inst findITerm D] connect $data
                [$mux findITerm X] connect $data
                $mux setLocation {*}[$inst getLocation]
                $mux setPlacementStatus PLACED
                $iterm disconnect
                $iterm connect $source
                incr held
            } else {
                stop "no data-enable form for $name ($master)"
            }
            lappend gates $driver
        }
        dict set leafless $pin 1
    }

    # row gates left without a load go
    set removed 0
    foreach gate [lsort -unique $gates] {
        set net [[$gate findITerm GCLK] getNet]
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $gate
            odb::dbNet_destroy $net
            incr removed
        }
    }
    puts "leafless round $::leafless_round: [dict size $leafless] clock pins without a leaf stage, $flops flip-flops with a data enable, $held with a hold multiplexer, $removed row gates removed"
    return $leafless
}

# after the tree is built: nets with both sinks and tree cells, and the row gate copies and leaf
# buffers on unit-gated ways whose latest sink arrives above the aim
proc judge_leafless {} {
    global clock_port unit_gate_pattern leafless_file leafless_aim leafless_round leafless_rounds
    read_constraints 1
    estimate_parasitics -placement
    lassign [clock_network $clock_port] pins trunk sinks nets
    set gated [dict create]
    set mixed {}
    set above [dict create]
    set latest_by [dict create copies 0.0 leaves 0.0 bare 0.0]
    set drivers {}
    foreach net $nets {
        set loads {}
        set tree 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match *clkp* $master] || [regexp {__(clk)?(buf|inv|bufbuf|bufinv|dlygate|dlymetal|clkdlybuf)} $master]} {
                set tree 1
            } else {
                lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {![llength $loads]} continue
        if {$tree} {
            lappend mixed [$net getName]
            continue
        }
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set master [[$driver getMaster] getName]
        set latest [tcl::mathfunc::max {*}[lmap pin $loads {get_property [get_pins $pin] arrival_max_rise}]]
        set copy [expr {[string match *clkp* $master] && ![string match $unit_gate_pattern.* [$driver getName]]}]
        set kind [expr {$copy ? "copies" : [string match *_leaf_* [$driver getName]] ? "leaves" : "bare"}]
        dict set latest_by $kind [expr {max([dict get $latest_by $kind], $latest)}]
        lassign [way_of $driver] gate repeaters
        lappend drivers [list [$driver getName] $kind $gate $repeaters [format %.4f $latest] [llength $loads]]
        if {$kind eq "bare" || $gate eq ""} continue
        if {$latest > $leafless_aim} {
            dict set above [$driver getName] $loads
        }
    }
    puts "leafless round $leafless_round: [llength $mixed] nets with both sinks and tree cells, [dict size $above] row gate copies and leaf buffers on unit-gated ways above [format %.2f $leafless_aim] ns"
    puts [format "leafless round %d: latest clock pin %.3f ns below a copy, %.3f ns below a leaf buffer, %.3f ns on a region inverter; %d repeaters" $leafless_round \
        [dict get $latest_by copies] [dict get $latest_by leaves] [dict get $latest_by bare] [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] *_repeater_*]]]
    set gate_clocks {}
    set root_edges {}
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp {__(clkinv_16|sdlclkp_[0-9]+|sedfxtp_[0-9]+)$} [[$inst getMaster] getName] -> cell]} {
            dict incr cells [regsub {_[0-9]+$} $cell {}]
        }
        if {[string match $unit_gate_pattern.* $name] && [string match *clkp* [[$inst getMaster] getName]]} {
            lappend gate_clocks [get_property [get_pins $name/CLK] arrival_max_rise]
        } elseif {[string match clock_trunk_root* $name]} {
            lappend root_edges [get_property [get_pins $name/A] slew_max]
        }
    }
    puts [format "leafless round %d: %d unit gate copies at the root, clock at their pins %.3f to %.3f ns; %d root inverters, input edge at most %.3f ns" $leafless_round \
        [llength $gate_clocks] [tcl::mathfunc::min {*}$gate_clocks] [tcl::mathfunc::max {*}$gate_clocks] [llength $root_edges] [tcl::mathfunc::max {*}$root_edges]]
    puts "leafless round $leafless_round: cells [dict get $cells]"
    set channel [open [file rootname $leafless_file]_$leafless_round.tsv w]
    puts $channel "driver\tkind\tunit_gate\trepeaters\tlatest_ns\tclock_pins"
    foreach driver $drivers {
        puts $channel [join $driver "\t"]
    }
    close $channel
    if {[llength $mixed]} {
        stop "[llength $mixed] clock nets carry both sinks and tree cells: [lrange $mixed 0 4]"
    }
    if {![dict size $above]} {
        return
    }
    if {$leafless_round >= $leafless_rounds} {
        stop "[dict size $above] row gate copies and leaf buffers still stand on ways above the aim after $leafless_round rounds"
    }
    set channel [open $leafless_file a]
    foreach name [dict keys $above] {
        puts $channel [join [dict get $above $name] "\n"]
    }
    close $channel
    puts "leafless round $leafless_round: [llength [concat {*}[dict values $above]]] more clock pins for the next round"
    exit 3
}

# the unit gate on a tree cell's way, if any, and the count of repeaters on it
proc way_of {inst} {
    global unit_gate_pattern
    set gate ""
    set repeaters 0
    set steps 0
    while {$inst ne ""} {
        if {$gate eq "" && [string match $unit_gate_pattern.* [$inst getName]] && [string match *clkp* [[$inst getMaster] getName]]} {
            set gate [$inst getName]
        }
        if {[string match *_repeater_* [$inst getName]]} {
            incr repeaters
        }
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [incr steps] > 64} break
        set inst [net_driver [$input getNet]]
    }
    return [list $gate $repeaters]
}
