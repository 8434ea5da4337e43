source flow/common.tcl
set_thread_count 4
load_stage $::env(CHECK_STAGE)
set block [ord::get_db_block]

# cells without logic stay out of the simulated netlist
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {__(tap|fill|decap|diode)} $master]} {
        lappend physical $master
    }
}

# a net named as an instance is legal in the database but not in Verilog, so it is renamed in this copy
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        set new ${name}_net
        while {[$block findNet $new] ne "NULL"} {
            append new _
        }
        $net rename $new
        incr renamed
    }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
puts "netlist of $::env(CHECK_STAGE): [llength [$block getInsts]] instances, $renamed nets renamed, physical cells left out: [join $physical { }]"
