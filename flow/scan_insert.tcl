source flow/common.tcl
load_stage 2_3_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [$block findNet $scan_enable]

# each plain flop becomes its scan twin (df* to sdf*, edf* to sedf*) under the same name and place
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} $name -> prefix kind]} continue
    set twin [$db findMaster ${prefix}s$kind]
    if {$twin eq "NULL"} {
        stop "flop [$inst getName] ($name) has no scan twin"
    }
    set old_name [$inst getName]
    set scan [odb::dbInst_create $block $twin "${old_name}__scan"]
    $scan setOrient [$inst getOrient]
    lassign [$inst getLocation] x y
    $scan setLocation $x $y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan findITerm SCE] connect $scan_enable_net
    odb::dbInst_destroy $inst
    $scan rename $old_name
    incr swapped
}

# clock gates made by synthesis open in shift too, like those of the RTL
set opened 0
foreach inst [$block getInsts] {
    if {![string match $scan_gate_pattern [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SCE]
    if {[$test_enable getNet] eq $scan_enable_net} continue
    $test_enable disconnect
    $test_enable connect $scan_enable_net
    incr opened
}

global_connect
puts "scan: $swapped flops swapped, $opened clock gates opened by $scan_enable, [remove_idle_ties] idle tie cells removed"
check_supplies
save_stage 2_4_scan
