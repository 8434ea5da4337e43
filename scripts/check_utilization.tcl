source flow/common.tcl
set_thread_count 4
set stage $::env(CHECK_STAGE)
if {![file exists $results/$stage.odb]} {
    stop "no database $results/$stage.odb"
}
load_stage $stage
set block [ord::get_db_block]
if {[info exists ::env(CHECK_FAULT)]} {
    source $::env(CHECK_FAULT)
}

# cell and macro area over the core; filler cells are left out, taps count
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {$core_area <= 0 || !$cells || !$macros} {
    stop "nothing to measure in $stage: core $core_area um2, $cells cells, $macros macros"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report_design_area

set target $::env(UTILIZATION_TARGET)
set tolerance $::env(UTILIZATION_TOLERANCE)
puts [format "%s: core %.1f x %.1f um (%.0f um2), %d cells %.0f um2, %d macros %.0f um2" $stage \
    [microns [$core dx]] [microns [$core dy]] $core_area $cells $cell_area $macros $macro_area]
if {abs($utilization - $target) > $tolerance} {
    stop [format "FAIL utilization %.2f%% at %s, planned %.1f%% within %.1f points" $utilization $stage $target $tolerance]
}
puts [format "PASS utilization %.2f%% at %s, planned %.1f%% within %.1f points" $utilization $stage $target $tolerance]
