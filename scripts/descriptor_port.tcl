source flow/settings.tcl
read_liberty $slow_lib
foreach view [lsort [glob $tech_dir/sky130_sram_*.lib]] {
    read_liberty $view
}
read_verilog $::env(PORT_NETLIST)
link_design iecc

# The descriptor macro's port 0 address and write data must come from flops without reset. A core
# reset asserted during a table write may then only take the macro's enables away.
set macro [get_cells -quiet *u_descriptor.u_macro]
if {[llength $macro] != 1} {
    puts "FAIL no single descriptor macro in $::env(PORT_NETLIST)"
    exit 1
}
set pins [concat [get_pins -of_objects $macro -filter "name =~ addr0*"] [get_pins -of_objects $macro -filter "name =~ din0*"]]
if {[llength $pins] != 40} {
    puts "FAIL descriptor port 0: [llength $pins] address and data pins, 40 expected"
    exit 1
}
set starts [get_fanin -to $pins -startpoints_only -flat]
set flops 0
set faults {}
foreach start $starts {
    if {[get_property $start is_port]} {
        lappend faults "port [get_full_name $start]"
        continue
    }
    set cell [get_cells -of_objects $start]
    set master [get_property $cell ref_name]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
        continue
    }
    incr flops
    if {[llength [get_pins -quiet -of_objects $cell -filter "name == RESET_B || name == SET_B"]]} {
        lappend faults "[get_full_name $cell] ($master)"
    }
}
puts "descriptor port 0: [llength $pins] address and data pins from [llength $starts] start points, $flops flops"
if {[llength $faults]} {
    puts "FAIL descriptor port 0 address or data from [llength $faults] starts with a reset: [lrange [lsort $faults] 0 9]"
    exit 1
}
puts "PASS descriptor port 0 address and data come from flops without reset"
