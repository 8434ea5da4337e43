source flow/common.tcl
set_thread_count 4

set kind $::env(VIEW_KIND)
set views $::env(VIEW_DIR)
set logs $views/logs
file mkdir $logs
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set extraction [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]

proc corner_lib {corner} {
    global kit_dir
    return $kit_dir/lib/sky130_fd_sc_hd__$corner.lib
}

proc corner_spef {corner} {
    global views top
    return $views/${top}_$corner.spef
}

proc require {paths} {
    foreach path $paths {
        if {![file exists $path]} {
            stop "missing $path"
        }
    }
}

proc written {path} {
    if {![file exists $path] || [file size $path] == 0} {
        stop "$path was not written"
    }
    puts "view [file tail $path]: [file size $path] bytes"
}

# the final layout, timed by the cell libraries of the corners given; the srams have a typical view only.
# With VIEW_FROM_DEF set it is read as DEF, for a tool that reads no database of the layout tool.
proc load_final {{timing_corners {}}} {
    global tech_lef cell_lef tech_dir results
    set srams [lsort [glob $tech_dir/sky130_sram_*.lib]]
    require [concat [list $results/final.odb $results/final.def] [lmap corner $timing_corners {corner_lib $corner}]]
    if {[llength $timing_corners] > 1} {
        define_corners {*}$timing_corners
    }
    read_lef $tech_lef
    read_lef $cell_lef
    foreach view [lsort [glob $tech_dir/sky130_sram_*.lef]] {
        read_lef $view
    }
    foreach corner $timing_corners {
        set only [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
        foreach lib [concat [list [corner_lib $corner]] $srams] {
            read_liberty {*}$only $lib
        }
    }
    if {[info exists ::env(VIEW_FROM_DEF)]} {
        read_def $results/final.def
    } else {
        read_db $results/final.odb
    }
    rename_nets
}

# A net that bears an instance's name is legal in the database but not in Verilog. Such nets are
# renamed in every session, in the same order, so that the netlist and the parasitics agree.
proc rename_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} continue
        set new ${name}_net
        while {[$block findNet $new] ne "NULL"} {
            append new _
        }
        $net rename $new
        incr renamed
    }
    puts "nets renamed apart from instances: $renamed"
}

switch $kind {
    lef {
        load_final
        set lef $views/$top.lef
        write_abstract_lef -bloat_occupied_layers $lef
        written $lef
    }
    netlist {
        # antenna diodes stay, since the parasitics name their pins
        load_final
        set physical {}
        foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
            if {[regexp {__(tap|fill|decap)} $master]} {
                lappend physical $master
            }
        }
        puts "left out of the netlist: [join $physical { }]"
        set netlist $views/$top.v
        write_verilog -remove_cells $physical $netlist
        written $netlist
    }
    spef {
        set corner $::env(VIEW_CORNER)
        set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $extraction $corner].calibre
        require [list $rules]
        load_final
        set_cut_resistances
        extract_parasitics -ext_model_file $rules
        write_spef [corner_spef $corner]
        written [corner_spef $corner]
    }
    model {
        # One corner a session: with several loaded, the fast model takes the slow clock-to-output.
        set corner $::env(VIEW_CORNER)
        require [list [corner_spef $corner]]
        load_final [list $corner]
        read_spef [corner_spef $corner]

        # The buffer that the SDC drives each input with would count into every arc of the model,
        # so the model is timed from a copy without it.
        set in [open constraints/func.sdc]
        set lines [split [read $in] "\n"]
        close $in
        set sdc $logs/func_model_$corner.sdc
        set out [open $sdc w]
        puts -nonewline $out [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
        close $out
        set ::clock_tree_built 1
        read_sdc $sdc
        set_propagated_clock [all_clocks]

        set model $views/${top}_$corner.lib
        write_timing_model -library_name ${top}_$corner -cell_name $top $model
        written $model
    }
    sdc {
        # the mode as handed over, its port budgets taken on the extracted wires of every corner
        set mode $::env(VIEW_MODE)
        require [lmap corner $corners {corner_spef $corner}]
        load_final $corners
        foreach corner $corners {
            read_spef -corner $corner [corner_spef $corner]
        }
        set ::clock_tree_built 1
        read_sdc constraints/$mode.sdc
        set_propagated_clock [all_clocks]
        write_sdc $logs/${top}_$mode.sdc

        # The writer ties each driving cell to the first corner's library, which a session of
        # another corner lacks, so the library is dropped and every corner takes its own buffer.
        set in [open $logs/${top}_$mode.sdc]
        set text [read $in]
        close $in
        set constraints $views/${top}_$mode.sdc
        set out [open $constraints w]
        puts -nonewline $out [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
        close $out
        written $constraints
    }
    default {
        stop "unknown view kind $kind"
    }
}
