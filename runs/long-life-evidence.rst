Long-life grade evidence
========================

The excerpts below come from the sign-off's timing output of the whole
sign-off of *Third whole sign-off* (layout built from a clean checkout of
commit 3a5fc66), folders ``timing/func`` and ``timing/shift`` of that run.
Each folder holds, for each corner, the constraints as the timer applied
them (``effective.sdc``) and the setup and hold reports.

Derates, limits and uncertainty in force
----------------------------------------

Both modes at ss_100C_1v60, ``effective.sdc``; the lines at tt_025C_1v80 and
ff_n40C_1v95 are the same.

.. code-block:: text

   set_clock_uncertainty -setup 0.375000 clk
   set_clock_uncertainty -hold 0.050000 clk
   set_clock_uncertainty -setup 0.375000 reg_clk
   set_clock_uncertainty -hold 0.050000 reg_clk
   set_timing_derate -early 0.950000
   set_timing_derate -cell_delay -late 1.113000
   set_timing_derate -net_delay -late 1.050000
   set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib/sky130_sram_2kbyte_1rw1r_32x512_8}]
   set_timing_derate -cell_delay -late 1.166000 [get_lib_cells {sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib/sky130_sram_2kbyte_1rw1r_32x512_8}]
   set_max_transition 0.750000 [current_design]
   set_max_transition -clock_path 0.400000 [get_clocks {clk}]
   set_max_transition -data_path 0.750000 [get_clocks {clk}]
   set_max_transition -clock_path 0.400000 [get_clocks {reg_clk}]
   set_max_transition -data_path 0.750000 [get_clocks {reg_clk}]

The late cell derate of 1.113 is the 5% OCV times the grade's 6% aging
derate; the two smaller SRAMs carry the same 0.900 and 1.166 lines as the
32x512 one shown.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Path
     - Slack
   * - func, ss, setup
     - ``rst_n`` to ``u_core_reset.meta`` (recovery, group asynchronous);
       the worst register to register path is ``u_tracker.write_deps[103]``
       to ``u_write_path.row_select[22]`` at +0.901 ns
     - +0.103 ns
   * - func, ss, hold
     - ``u_check_cache.p0_mask[13]`` to ``u_check_data3`` macro
     - +0.450 ns
   * - func, ff, hold
     - ``u_lookup.s3_addr[26]`` to ``u_lookup.s4_addr[26]``
     - +0.099 ns
   * - shift, ss, setup
     - ``u_reg_port.req`` to ``u_regs.u_req_sync.meta`` (bounded crossing)
     - +8.999 ns
   * - shift, ss, hold
     - ``u_check_cache.p0_mask[13]`` to ``u_check_data3`` macro
     - +0.450 ns
   * - shift, ff, hold
     - ``u_lookup.s3_addr[26]`` to ``u_lookup.s4_addr[26]``
     - +0.099 ns

Summary lines of the worst setup path at ss and hold paths at ss and ff in
functional mode, from ``setup.rpt`` and ``hold.rpt``:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_core_reset.meta$_DFF_PN0_
   Path Group: asynchronous
                             -0.3750   14.8981   clock uncertainty
                              0.4146   15.3127   library recovery time
                                       15.3127   data required time
                                      -15.2102   data arrival time
                                        0.1026   slack (MET)

   Startpoint: u_check_cache.p0_mask[13]$_DFFE_PP_
   Endpoint: u_check_cache.u_check_data3.u_macro
   Path Group: clk
                              0.0500    3.4288   clock uncertainty
                             -0.0560    2.9881   library hold time
                                        2.9881   data required time
                                       -3.4380   data arrival time
                                        0.4499   slack (MET)

   Startpoint: u_lookup.s3_addr[26]$_DFFE_PP_
   Endpoint: u_lookup.s4_addr[26]$_DFFE_PP_
   Path Group: clk
                              0.0500    1.2881   clock uncertainty
                             -0.0409    1.1056   library hold time
                                        1.1056   data required time
                                       -1.2043   data arrival time
                                        0.0987   slack (MET)

Trunk rule
----------

The project's clock check (``scripts/check_clocks.tcl``) read the same
layout. It finds 6,130 trunk nets, every one carrying the rule
``clock_trunk`` (met3 and met4 at 0.6 um width and 0.6 um spacing), with
551,853 um of wire: 227,038 um on met4, 319,042 um on met3, 3,824 um on
met2 and 1,949 um on met1. The allowance is a
single segment of up to 2 um off the rule's width or off met3 and met4, for
the router's way into a pin.

.. code-block:: text

   FAIL 632 trunk nets have segments on met3 and met4 at the default width over 2.0 um
   FAIL 101 of 6130 trunk nets run 407 um off met3 and met4 in segments over 2.0 um,
        longest clock_branch1_head_8_balance_65_out 12.9 um, clock_branch0_region_41_out 11.2 um

A reading of the routed wires (every default-width segment over 2 um on
met3 and met4, with its distance to the nearest pin of its net) found
2,649 such segments: 610 within 5 um of a pin, 444 within 20 um, and 1,595
farther. Of those farther, 1,370 lie in the 800 by 400 um square above the
gap between ``u_check_data2`` and ``u_check_data3`` that holds the root, the
ring of gate copies and their heads; there the router gave up the rule's
width where it could not fit it. The rule is not met, and stays open in the
pending list.
