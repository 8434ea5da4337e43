source flow/common.tcl
set stage $::env(NETLIST_STAGE)
load_stage $stage

# the netlist for the equivalence check leaves out the scan outputs, which the RTL ties off, and the taps
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells [list $tap_cell] $results/${stage}_functional.v
