source flow/common.tcl
set stage $::env(CHECK_STAGE)
set sdc $::env(CHECK_SDC)
load_stage $stage
read_sdc $sdc

# every endpoint timed, every port with its delay, every register clocked
if {![check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks]} {
    stop "$sdc leaves parts of $stage untimed"
}
puts "constraints: $sdc times all of $stage"
