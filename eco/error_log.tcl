source flow/route_common.tcl
load_corners 7_0_start
read_constraints 1
set block [ord::get_db_block]
set report $reports/7_1_error_log.txt
file delete $report

# timing of release 1.1 on its extracted wires
extract_corners 7_1_before
report_corners 7_1_before $report

proc inst_named {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        stop "no cell $name"
    }
    return $inst
}

# registers by their rtl names, without the suffix that synthesis gave them or the escapes of the
# netlist's bus names
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set end [string first "\$_" $name]
    if {$end > 0 && [[$inst getMaster] isSequential]} {
        dict lappend registers [string range $name 0 [expr {$end - 1}]] $inst
    }
}

proc register_of {name} {
    global registers
    if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
        stop "register $name is not one cell"
    }
    return [lindex [dict get $registers $name] 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        stop "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# a net followed back through buffers and inverters: its first other driver's net and the inversions
proc source_of {net} {
    set inverted 0
    while {[set driver [driver_of $net]] ne "NULL"} {
        set master [[$driver getMaster] getName]
        if {[regexp {__(clk)?buf_\d+$} $master]} {
        } elseif {[regexp {__(clk)?inv_\d+$} $master]} {
            set inverted [expr {!$inverted}]
        } else {
            break
        }
        set net [pin_net $driver A]
    }
    return [list $net $inverted]
}

# a register's output, taken from its strongest buffer where it has one, so that the new loads
# leave the register's own edge as it was; and the net that drives its data pin, without buffers
proc register_output {name} {
    set output [pin_net [register_of $name] Q]
    set best 0
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal] || ![regexp {__buf_(\d+)$} [[[$iterm getInst] getMaster] getName] -> drive]} continue
        if {$drive > $best} {
            set best $drive
            set buffered [pin_net [$iterm getInst] X]
        }
    }
    expr {$best ? $buffered : $output}
}

proc register_input {name} {
    lassign [source_of [pin_net [register_of $name] D]] net inverted
    if {$inverted} {
        stop "$name takes its data inverted"
    }
    return $net
}

proc gate_of {net pattern} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match $pattern [[$driver getMaster] getName]]} {
        stop "[$net getName] is not driven by a $pattern cell"
    }
    return $driver
}

# the new cells: each is connected and then placed at the middle of the cells on its nets
set added {}
set changed_nets {}

proc add_cell {name master pins} {
    global added changed_nets
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] eco_$name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
        lappend changed_nets $net
    }
    set output [odb::dbNet_create $block eco_${name}_out]
    [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $output
    lappend added $inst
    lappend changed_nets $output
    return $output
}

proc move_loads {from to} {
    global changed_nets
    set moved 0
    foreach iterm [$from getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq [[driver_of $to] getName]} continue
        $iterm disconnect
        $iterm connect $to
        incr moved
    }
    lappend changed_nets $from $to
    return $moved
}

# fill leaves the rows until the end, and the global routes are kept for the new cells' nets
remove_fillers
global_route -start_incremental

# held log: the error log's clock gates take their enable from one net, which the hold now masks
set gates {}
foreach inst [concat {*}[dict values [dict filter $registers key {u_regs.err_addr\[*}]] {*}[dict values [dict filter $registers key {u_regs.err_info\[*}]]] {
    set gate [gate_of [pin_net $inst CLK] *sdlclkp*]
    dict set gates [$gate getName] $gate
}
set enables [lsort -unique [lmap gate [dict values $gates] {lindex [source_of [pin_net $gate GATE]] 0}]]
if {[llength $enables] != 1 || [lindex [source_of [pin_net [lindex [dict values $gates] 0] GATE]] 1]} {
    stop "the error log's [dict size $gates] clock gates have enables [lmap net $enables {$net getName}]"
}
set log_enable [lindex $enables 0]

# the enable feeds nothing but those gates, through buffers
set pending [list $log_enable]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {__buf_\d+$} [[$load getMaster] getName]]} {
            lappend pending [pin_net $load X]
        } elseif {![dict exists $gates [$load getName]] || [[$iterm getMTerm] getName] ne "GATE"} {
            stop "the error log's enable [$log_enable getName] also feeds [$load getName]"
        }
    }
}
puts "eco: error log enable [$log_enable getName] on [dict size $gates] clock gates"

# the write strobe of IRQ_STATUS: the nand of a data bit with it clears that bit
proc clear_of {bit} {
    set data [pin_net [register_of u_regs.access_wdata\[$bit\]] Q]
    set status [register_of u_regs.irq_status\[$bit\]]
    set pending [list [pin_net $status D]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $pending {
            set driver [driver_of $net]
            if {$driver eq "NULL"} continue
            set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
            if {[string match *__nand2_* [[$driver getMaster] getName]]} {
                set sources [lmap input $inputs {source_of $input}]
                set index [lsearch -exact $sources [list $data 0]]
                if {$index >= 0} {
                    return [list $net [lindex $inputs [expr {1 - $index}]]]
                }
            }
            lappend next {*}$inputs
        }
        set pending $next
    }
    stop "no clear of IRQ_STATUS bit $bit found"
}
lassign [clear_of 1] keep_uncorrected strobe
lassign [clear_of 2] keep_dram strobe_dram
if {$strobe ne $strobe_dram} {
    stop "IRQ_STATUS bits 1 and 2 have different write strobes"
}
puts "eco: the clears of IRQ_STATUS bits 1 and 2 are [$keep_uncorrected getName] and [$keep_dram getName] (inverted)"

# held while the record is uncorrectable and bit 1 stays set, or a dram error and bit 2 stays set
set info_uncorrected [register_output u_regs.err_info\[8\]]
set info_dram [register_output u_regs.err_info\[9\]]
set hold_dram [add_cell log_hold_dram and3_1 [list A $info_dram B [register_output u_regs.irq_status\[2\]] C $keep_dram]]
set hold [add_cell log_hold a31o_1 [list A1 $info_uncorrected A2 [register_output u_regs.irq_status\[1\]] A3 $keep_uncorrected B1 $hold_dram]]
set enable [add_cell log_enable and2b_1 [list A_N $hold B $log_enable]]
puts "eco: [move_loads $log_enable $enable] loads moved to the held enable"

# word of a beat: word 1 is logged if it is uncorrectable, or corrected while word 0 is not
# uncorrectable. The old select (word 1 has any error) stays on the log's valid flag, whose path is
# the slowest of the read path, and the log's data muxes take the new one.
set corrected_1 [register_input u_read_path.log_corrected\[1\]]
set uncorrected_1 [register_input u_read_path.log_uncorrected\[1\]]
set uncorrected_0 [pin_net [register_of u_read_path.log_uncorrected\[0\]] D]
set select_net [register_input u_read_path.log_addr\[3\]]
set select [gate_of $select_net *__or2_*]
set select_pins [lmap pin {A B} {lindex [source_of [pin_net $select $pin]] 0}]
if {[lsort $select_pins] ne [lsort [list $corrected_1 $uncorrected_1]]} {
    stop "the select of word 1 [$select getName] is not the or of its two error flags"
}
set log_data [lmap name [dict keys $registers u_read_path.log_*] {
    expr {[regexp {log_(addr|syndrome|ue)} $name] ? [register_of $name] : [continue]}
}]

# the registers that a cell's output reaches through logic; a cone deeper than eight cells stops
proc registers_reached {inst} {
    if {[[$inst getMaster] isSequential]} {
        return [list $inst]
    }
    set reached {}
    set pending [list $inst]
    for {set depth 0} {$depth < 8 && [llength $pending]} {incr depth} {
        set next {}
        foreach cell $pending {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set other [$load getInst]
                    if {[[$other getMaster] isSequential]} {
                        lappend reached $other
                    } else {
                        lappend next $other
                    }
                }
            }
        }
        set pending [lsort -unique $next]
    }
    if {[llength $pending]} {
        stop "the cone of [$inst getName] is deeper than eight cells"
    }
    lsort -unique $reached
}

# each load of the old select feeds either the valid flag alone or the log's data alone
set log_valid [register_of u_read_path.log_valid]
set moved {}
foreach iterm [$select_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set reached [registers_reached [$iterm getInst]]
    if {$reached eq [list $log_valid]} continue
    foreach register $reached {
        if {[lsearch -exact $log_data $register] < 0} {
            stop "[[$iterm getInst] getName] on the select of word 1 also reaches [$register getName]"
        }
    }
    lappend moved $iterm
}
set corrected_only [add_cell log_word_corrected and2b_1 [list A_N $uncorrected_0 B [pin_net $select [lindex {A B} [lsearch -exact $select_pins $corrected_1]]]]]
set word_select [add_cell log_word_select or2_1 [list A $corrected_only B [pin_net $select [lindex {A B} [lsearch -exact $select_pins $uncorrected_1]]]]]
foreach iterm $moved {
    $iterm disconnect
    $iterm connect $word_select
}
lappend changed_nets $select_net
puts "eco: [llength $moved] pins of [$select_net getName] moved to [$word_select getName], [llength [$select_net getITerms]] left on it"

# version 0x0102: read data bit 1 is set for address 0 on a control read. The read data mux of a bit
# is an a2bb2o whose A pins are the control read's select, shared by every bit, and the bit's own
# control data, inverted. The address decode stays by the address register and sends one strong
# wire to the mux.
proc read_mux {bit} {
    gate_of [register_input u_regs.rdata\[$bit\]] *__a2bb2o_*
}
set mux [read_mux 1]
set shared [lmap pin {A1_N A2_N} {source_of [pin_net [read_mux 8] $pin]}]
set data_pin ""
foreach pin {A1_N A2_N} {
    if {[lsearch -exact $shared [source_of [pin_net $mux $pin]]] < 0} {
        lappend data_pin $pin
    }
}
if {[llength $data_pin] != 1} {
    stop "the read data mux of bit 1 [$mux getName] has no single pin of its own"
}
set nibbles {}
foreach nibble {0 1 2} {
    set pins {}
    foreach pin {A B C D} bit [lmap index {0 1 2 3} {expr {4 * $nibble + $index}}] {
        lappend pins $pin [register_output u_regs.access_addr\[$bit\]]
    }
    lappend nibbles [add_cell id_address_$nibble or4_1 $pins]
}
set nonzero [add_cell id_address or3_1 [list A [lindex $nibbles 0] B [lindex $nibbles 1] C [lindex $nibbles 2]]]
set nonzero [add_cell id_address_drive buf_8 [list A $nonzero]]
set data_iterm [$mux findITerm $data_pin]
lappend changed_nets [$data_iterm getNet]
set version [add_cell id_version and2_1 [list A [$data_iterm getNet] B $nonzero]]
$data_iterm disconnect
$data_iterm connect $version
puts "eco: read data bit 1 of [$mux getName]/$data_pin set for address 0 through [$version getName]"

# places: the middle of the cells that drive a new cell's inputs and take its output, in the order
# of the cells, so that each new driver counts once it is placed; the version gate sits by its mux
set placed {}
foreach inst $added {
    set near {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] == [$iterm isOutputSignal]} continue
            set cell [$other getInst]
            if {[lsearch -exact $added $cell] < 0 || [lsearch -exact $placed $cell] >= 0} {
                lappend near [$cell getLocation]
            }
        }
    }
    if {[$inst getName] eq "eco_id_version"} {
        set near [list [$mux getLocation]]
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap point $near {lindex $point 0}]] / double([llength $near]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $near {lindex $point 1}]] / double([llength $near]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend placed $inst
}

# only the new cells move into legal sites
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_connect
save_stage 7_1_error_log_placed
foreach inst $added {
    lassign [$inst getLocation] x y
    puts "eco: [$inst getName] [[$inst getMaster] getName] at [format {%.2f %.2f} [microns $x] [microns $y]]"
}

# the changed nets lose their wires and are routed again
set rerouted [lsort -unique [lmap net $changed_nets {$net getName}]]
foreach name $rerouted {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $added] cells added, [llength $rerouted] nets routed again: $rerouted"
global_route -end_incremental -congestion_report_file $reports/7_1_congestion.rpt

set route_options [list -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
    -or_seed $route_seed -verbose 1]
detailed_route -output_drc $reports/7_1_route_drc.rpt {*}$route_options
for {set round 0} {$round < $antenna_rounds} {incr round} {
    if {![check_antennas]} {
        break
    }
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $reports/7_1_route_drc.rpt {*}$route_options
}
check_antennas -report_file $reports/7_1_antennas.txt

filler_placement $filler_cells
global_connect
check_placement -verbose
check_macros
check_supplies
save_stage 7_1_error_log
write_db $results/final.odb
write_def $results/final.def

# the layout with the kit's cell and sram views
set sram_gds [lmap lef [lsort [glob $tech_dir/sky130_sram_*.lef]] {
    file join $::env(PDK_ROOT) sky130A/libs.ref/sky130_sram_macros/gds [file rootname [file tail $lef]].gds
}]
set lefs [concat [list $tech_lef $cell_lef] [lsort [glob $tech_dir/sky130_sram_*.lef]]]
set gds [concat [list $platform_dir/gds/sky130_fd_sc_hd.gds] $sram_gds]
exec klayout -zz -r flow/merge_gds.py -rd def=$results/final.def -rd out=$results/final.gds \
    -rd tech=$platform_dir/sky130hd.lyt -rd lefs=$lefs -rd gds=$gds >@ stdout 2>@ stderr

# timing after the change, and the worst paths through each new cell
extract_corners 7_1_error_log
report_corners 7_1_error_log $report
measure_clock $clock_port $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_1_electrical.txt
set paths $reports/7_1_new_cells.txt
file delete $paths
foreach scene {ss_100C_1v60 ff_n40C_1v95} {
    foreach inst $added {
        foreach check {max min} {
            report_checks -scenes $scene -path_delay $check -through [get_pins [$inst getName]/*] -format full_clock_expanded \
                -fields {slew cap fanout} -digits 3 >> $paths
        }
    }
}
