source flow/common.tcl
set stage $::env(CHECK_STAGE)
load_stage $stage

# a fault case of the tests changes the design here
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
    source $::env(CHECK_FAULT)
}

check_macros
check_supplies [expr {[string match 3_1* $stage] || [string match 3_2* $stage] ? "unlegalized" : "placed"}]
puts "stage $stage: macros and supplies hold"
