Long-life grade evidence
========================

Written by ``scripts/long_life_excerpt.py`` from the whole sign-off of the layout built from
a clean checkout of commit a891761 (folders ``timing/func`` and ``timing/shift`` of that
run, which hold for each corner the constraints as the timer applied them and the setup and
hold reports), and from the project's clock check on the same layout. Do not edit by hand.

Derates, limits and uncertainty in force
----------------------------------------

Functional mode at ss_100C_1v60, ``effective.sdc``; the lines are the same in both modes at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95.

.. code-block:: text

   set_clock_uncertainty -setup 0.375000 clk
   set_clock_uncertainty -hold 0.050000 clk
   set_clock_uncertainty -setup 0.375000 reg_clk
   set_clock_uncertainty -hold 0.050000 reg_clk
   set_timing_derate -early 0.950000
   set_timing_derate -cell_delay -late 1.113000
   set_timing_derate -net_delay -late 1.050000
   set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C_lib/sky130_sram_1kbyte_1rw1r_8x1024_8}]
   set_timing_derate -cell_delay -late 1.166000 [get_lib_cells {sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C_lib/sky130_sram_1kbyte_1rw1r_8x1024_8}]
   set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_lib/sky130_sram_1kbyte_1rw1r_32x256_8}]
   set_timing_derate -cell_delay -late 1.166000 [get_lib_cells {sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_lib/sky130_sram_1kbyte_1rw1r_32x256_8}]
   set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib/sky130_sram_2kbyte_1rw1r_32x512_8}]
   set_timing_derate -cell_delay -late 1.166000 [get_lib_cells {sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib/sky130_sram_2kbyte_1rw1r_32x512_8}]
   set_max_transition 0.750000 [current_design]
   set_max_transition -clock_path 0.400000 [get_clocks {clk}]
   set_max_transition -data_path 0.750000 [get_clocks {clk}]
   set_max_transition -clock_path 0.400000 [get_clocks {reg_clk}]
   set_max_transition -data_path 0.750000 [get_clocks {reg_clk}]

The grade's constraints (``constraints/grade.sdc``) give these: the late cell derate of 1.113
is 5% on-chip variation times a 6% aging derate, and the SRAMs' typical-only views take 10%
under the same aging derate.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Path
     - Slack
   * - func, ss, setup
     - ``rst_n`` to ``u_core_reset.released`` (group asynchronous); the worst path in group clk is ``u_write_path.row_select[30]`` to ``u_write_path.w1_data[115]`` at +0.705 ns
     - +0.204 ns
   * - func, ss, hold
     - ``reg_rst_n`` to ``u_port_reset.released`` (group asynchronous)
     - +0.250 ns
   * - func, ff, hold
     - ``reg_wdata[26]`` to ``u_reg_port.wdata[26]`` (group reg_clk)
     - +0.098 ns
   * - shift, ss, setup
     - ``u_regs.busy`` to ``u_reg_port.u_busy_sync.meta`` (group path delay); the worst path in group clk is ``u_check_cache.u_check_data0.u_macro`` to ``u_check_cache.u_check_data0.p1_rdata[0]`` at +17.323 ns
     - +9.553 ns
   * - shift, ss, hold
     - ``reg_rst_n`` to ``u_port_reset.released`` (group asynchronous)
     - +0.250 ns
   * - shift, ff, hold
     - ``reg_wdata[26]`` to ``u_reg_port.wdata[26]`` (group reg_clk)
     - +0.098 ns

Summary lines of the worst setup path at ss and hold paths at ss and ff in functional mode,
from ``setup.rpt`` and ``hold.rpt``:

.. code-block:: text

   setup at ss_100C_1v60
   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_core_reset.released$_DFF_PN0_
   Path Group: asynchronous
                                -0.3750   15.0493   clock uncertainty
                                 0.0000   15.0493   clock reconvergence pessimism
                                 0.4206   15.4698   library recovery time
                                          15.4698   data required time
                                         -15.2654   data arrival time
                                           0.2044   slack (MET)

   hold at ss_100C_1v60
   Startpoint: reg_rst_n (input port clocked by reg_clk)
   Endpoint: u_port_reset.released$_DFF_PN0_
   Path Group: asynchronous
                                 0.0500    0.6081   clock uncertainty
                                 0.0000    0.6081   clock reconvergence pessimism
                                 0.6256    1.2337   library removal time
                                           1.2337   data required time
                                          -1.4833   data arrival time
                                           0.2496   slack (MET)

   hold at ff_n40C_1v95
   Startpoint: reg_wdata[26] (input port clocked by reg_clk)
   Endpoint: u_reg_port.wdata[26]$_DFFE_PP_
   Path Group: reg_clk
                                 0.0500    0.2737   clock uncertainty
                                 0.0000    0.2737   clock reconvergence pessimism
                                -0.1032    0.1705   library hold time
                                           0.1705   data required time
                                          -0.2680   data arrival time
                                           0.0975   slack (MET)

Trunk rule
----------

The project's clock check (``scripts/check_clocks.tcl``) read the same layout at ss_100C_1v60.
Trunk nets, the clock nets above the leaf nets, carry the rule ``clock_trunk``: met3 and met4 at
0.6 and 0.6 um width and 0.6 and 0.6 um spacing.
The allowance is a single segment of up to 2 um off the rule's width or off met3 and met4, for
the router's way into a pin. The check's lines:

.. code-block:: text

   trunk: 7100 nets, 581183 um of wire: met4 235396 um, met3 338002 um, met2 5396 um, met1 2388 um
   FAIL 910 trunk nets have segments on met3 and met4 at the default width over 2.0 um: {clk (2)} {clock_trunk_root_out (32)} {clock_trunk_root_1_out (16)} {clock_trunk_root_2_out (16)} {clock_trunk_root_3_out (8)} {clock_trunk_root_4_out (2)} {clock_trunk_root_5_out (4)} {u_sub_gate.u_cell_copy_1_out ...
   FAIL 112 of 7100 trunk nets run 441 um off met3 and met4 in segments over 2.0 um, longest u_lookup_gate.u_cell_copy_3_out 10.5 um, clock_branch0_head_14_balance_43_out 9.7 um, clock_branch3_head_35_out 9.0 um, u_tracker_gate.u_cell_copy_6_balance_14_out 8.8 um, clock_branch8_head_42_balance_50_out ...
   FAIL 8722 shapes of other nets lie within the rule's spacing (met3 0.60 um, met4 0.60 um) of trunk wire on met3 and met4 (2204 signal, 4952 clock, 1566 supply), beside 860 of 7100 trunk nets, longest run 26.82 um (u_tracker_gate.u_cell_copy_4_out beside clock_branch1_head_7_out on met4 at (1579.03, ...

Nets outside the allowance, by the stage of the tree that drives them:

.. list-table::
   :header-rows: 1

   * - Driven by
     - Nets
     - Default-width segments over 2 um
     - Wire off met3 and met4
   * - pin, trunk and root
     - 7
     - 80
     - 3.0 um
   * - balancing cells
     - 377
     - 366
     - 201.0 um
   * - head buffers
     - 235
     - 2299
     - 113.3 um
   * - repeaters
     - 165
     - 355
     - 6.5 um
   * - upper inverters
     - 22
     - 47
     - 4.1 um
   * - region inverters
     - 86
     - 220
     - 22.1 um
   * - other tree nets (unit gates, gate copies, free branch)
     - 78
     - 385
     - 90.6 um

Every such net, with its default-width segments and its wire off met3 and met4 in um:

.. code-block:: text

   _000401_ 4 0.0; _000402_ 7 0.0; _000403_ 1 0.0; _000404_ 2 0.0; _000405_ 7 0.0; _000406_ 4 0.0
   _000407_ 7 0.0; _000408_ 2 0.0; clk 2 0.0; clock_branch0_head_0_out 1 0.0
   clock_branch0_head_10_out 11 0.0; clock_branch0_head_11_balance_98_out 1 0.0
   clock_branch0_head_11_out 3 0.0; clock_branch0_head_12_out 17 0.0
   clock_branch0_head_14_balance_43_out 0 9.7; clock_branch0_head_14_out 17 0.0
   clock_branch0_head_15_balance_84_out 1 0.0; clock_branch0_head_15_out 1 0.0
   clock_branch0_head_16_out 2 0.0; clock_branch0_head_17_out 3 0.0
   clock_branch0_head_18_balance_91_out 3 0.0; clock_branch0_head_18_out 2 0.0
   clock_branch0_head_1_out 2 0.0; clock_branch0_head_20_out 3 0.0
   clock_branch0_head_21_out 2 0.0; clock_branch0_head_22_out 5 0.0
   clock_branch0_head_24_out 1 0.0; clock_branch0_head_26_out 5 0.0
   clock_branch0_head_2_out 1 0.0; clock_branch0_head_30_out 1 0.0
   clock_branch0_head_31_out 7 3.9; clock_branch0_head_32_out 15 0.0
   clock_branch0_head_33_out 8 0.0; clock_branch0_head_35_out 6 3.2
   clock_branch0_head_36_out 4 0.0; clock_branch0_head_37_out 9 0.0
   clock_branch0_head_7_out 20 0.0; clock_branch0_head_8_out 3 0.0
   clock_branch0_leaf_79_balance_205_out 1 0.0; clock_branch0_region_110_out 1 0.0
   clock_branch0_region_13_out 1 0.0; clock_branch0_region_25_out 4 0.0
   clock_branch0_region_26_out 6 0.0; clock_branch0_region_28_out 0 4.6
   clock_branch0_region_29_out 6 0.0; clock_branch0_region_30_out 2 0.0
   clock_branch0_region_32_out 1 0.0; clock_branch0_region_36_out 11 6.7
   clock_branch0_region_37_out 3 0.0; clock_branch0_region_45_out 1 0.0
   clock_branch0_region_53_out 1 0.0; clock_branch0_region_67_out 2 0.0
   clock_branch0_region_69_out 8 0.0; clock_branch0_region_70_out 3 0.0
   clock_branch0_region_73_out 8 0.0; clock_branch0_region_74_out 2 0.0
   clock_branch0_region_89_out 1 0.0; clock_branch0_repeater_24_out 1 0.0
   clock_branch0_repeater_30_out 1 0.0; clock_branch0_repeater_33_out 3 0.0
   clock_branch0_repeater_39_out 3 0.0; clock_branch0_repeater_42_out 1 0.0
   clock_branch0_repeater_43_out 4 0.0; clock_branch0_repeater_46_out 1 0.0
   clock_branch0_repeater_56_out 4 2.1; clock_branch0_upper_12_out 4 2.1
   clock_branch0_upper_13_out 4 0.0; clock_branch0_upper_14_out 5 0.0
   clock_branch0_upper_36_out 3 0.0; clock_branch0_upper_5_out 3 0.0
   clock_branch1_head_0_out 18 0.0; clock_branch1_head_10_out 14 0.0
   clock_branch1_head_1_out 10 0.0; clock_branch1_head_2_out 2 0.0
   clock_branch1_head_3_balance_62_out 1 0.0; clock_branch1_head_3_out 6 0.0
   clock_branch1_head_4_balance_63_out 0 6.7; clock_branch1_head_4_out 5 0.0
   clock_branch1_head_5_out 3 0.0; clock_branch1_head_6_balance_71_out 0 8.3
   clock_branch1_head_6_out 3 0.0; clock_branch1_head_7_out 2 0.0
   clock_branch1_head_8_balance_74_out 1 0.0; clock_branch1_head_8_out 4 0.0
   clock_branch1_head_9_out 6 0.0; clock_branch1_repeater_59_out 1 0.0
   clock_branch1_repeater_64_out 1 0.0; clock_branch1_repeater_86_out 1 0.0
   clock_branch2_head_0_out 8 0.0; clock_branch2_head_10_out 20 0.0
   clock_branch2_head_11_out 1 0.0; clock_branch2_head_1_balance_133_out 2 0.0
   clock_branch2_head_1_out 16 0.0; clock_branch2_head_2_out 2 0.0
   clock_branch2_head_3_balance_127_balance_17_out 1 0.0; clock_branch2_head_3_out 5 0.0
   clock_branch2_head_4_out 2 0.0; clock_branch2_head_5_balance_131_out 0 2.1
   clock_branch2_head_5_out 1 0.0; clock_branch2_head_6_out 4 0.0; clock_branch2_head_7_out 15 0.0
   clock_branch2_head_8_out 2 0.0; clock_branch2_head_9_out 9 0.0
   clock_branch2_region_14_out 1 0.0; clock_branch2_region_15_out 1 0.0
   clock_branch2_region_3_out 1 0.0; clock_branch2_repeater_101_out 2 0.0
   clock_branch2_repeater_103_out 2 0.0; clock_branch2_repeater_105_out 1 0.0
   clock_branch2_repeater_108_out 1 0.0; clock_branch2_repeater_110_out 7 0.0
   clock_branch2_repeater_111_out 1 0.0; clock_branch2_repeater_114_out 3 2.4
   clock_branch2_repeater_118_out 2 0.0; clock_branch2_repeater_120_out 1 0.0
   clock_branch3_head_0_out 5 0.0; clock_branch3_head_10_out 11 0.0
   clock_branch3_head_11_out 15 0.0; clock_branch3_head_12_balance_107_out 0 2.5
   clock_branch3_head_12_out 12 0.0; clock_branch3_head_13_out 14 0.0
   clock_branch3_head_14_out 12 0.0; clock_branch3_head_15_out 5 0.0
   clock_branch3_head_16_out 2 0.0; clock_branch3_head_17_out 11 0.0
   clock_branch3_head_19_out 15 0.0; clock_branch3_head_1_out 1 0.0
   clock_branch3_head_20_out 27 0.0; clock_branch3_head_21_out 11 0.0
   clock_branch3_head_22_out 11 4.1; clock_branch3_head_25_out 4 2.4
   clock_branch3_head_28_out 10 0.0; clock_branch3_head_29_out 12 0.0
   clock_branch3_head_2_out 4 0.0; clock_branch3_head_30_out 7 3.7
   clock_branch3_head_31_out 12 0.0; clock_branch3_head_32_out 13 0.0
   clock_branch3_head_33_out 19 0.0; clock_branch3_head_34_out 10 0.0
   clock_branch3_head_35_out 7 9.0; clock_branch3_head_36_out 8 0.0
   clock_branch3_head_37_out 7 0.0; clock_branch3_head_38_out 2 0.0
   clock_branch3_head_39_out 3 0.0; clock_branch3_head_3_out 5 0.0
   clock_branch3_head_40_out 2 0.0; clock_branch3_head_41_out 8 0.0
   clock_branch3_head_42_out 5 0.0; clock_branch3_head_44_out 8 0.0
   clock_branch3_head_45_out 9 0.0; clock_branch3_head_46_out 2 0.0
   clock_branch3_head_47_out 13 4.1; clock_branch3_head_48_out 14 2.5
   clock_branch3_head_49_out 1 0.0; clock_branch3_head_4_out 12 0.0
   clock_branch3_head_50_out 16 0.0; clock_branch3_head_51_out 15 0.0
   clock_branch3_head_52_out 14 0.0; clock_branch3_head_53_out 8 0.0
   clock_branch3_head_54_balance_120_out 0 4.3; clock_branch3_head_54_out 11 0.0
   clock_branch3_head_55_out 17 0.0; clock_branch3_head_56_out 10 2.5
   clock_branch3_head_57_out 19 0.0; clock_branch3_head_58_out 17 2.4
   clock_branch3_head_59_out 15 0.0; clock_branch3_head_5_balance_118_out 0 2.5
   clock_branch3_head_5_out 12 0.0; clock_branch3_head_60_out 19 4.6
   clock_branch3_head_61_out 8 0.0; clock_branch3_head_62_out 12 0.0
   clock_branch3_head_63_out 4 0.0; clock_branch3_head_64_out 14 0.0
   clock_branch3_head_65_out 2 0.0; clock_branch3_head_66_out 10 0.0
   clock_branch3_head_67_out 14 0.0; clock_branch3_head_68_out 8 3.7
   clock_branch3_head_69_out 11 0.0; clock_branch3_head_70_out 16 0.0
   clock_branch3_head_71_out 1 0.0; clock_branch3_head_73_out 4 0.0
   clock_branch3_head_74_out 2 0.0; clock_branch3_head_7_balance_95_out 1 0.0
   clock_branch3_head_8_balance_94_out 2 0.0; clock_branch3_head_8_out 4 0.0
   clock_branch3_head_9_out 3 0.0; clock_branch3_region_112_out 1 0.0
   clock_branch3_region_11_out 5 0.0; clock_branch3_region_162_out 1 0.0
   clock_branch3_region_16_out 1 0.0; clock_branch3_region_17_out 2 0.0
   clock_branch3_region_21_out 8 0.0; clock_branch3_region_22_out 1 0.0
   clock_branch3_region_233_out 2 0.0; clock_branch3_region_23_out 5 0.0
   clock_branch3_region_26_out 1 0.0; clock_branch3_region_27_out 2 0.0
   clock_branch3_region_38_out 1 0.0; clock_branch3_region_39_out 2 0.0
   clock_branch3_region_44_out 1 0.0; clock_branch3_region_56_out 1 0.0
   clock_branch3_region_6_out 1 0.0; clock_branch3_region_93_out 1 0.0
   clock_branch3_repeater_122_out 1 0.0; clock_branch3_repeater_129_out 6 0.0
   clock_branch3_repeater_130_out 4 0.0; clock_branch3_repeater_132_out 6 0.0
   clock_branch3_repeater_138_out 1 0.0; clock_branch3_repeater_140_out 3 0.0
   clock_branch3_repeater_142_out 1 0.0; clock_branch3_repeater_148_out 2 0.0
   clock_branch3_repeater_149_out 3 0.0; clock_branch3_repeater_150_out 2 0.0
   clock_branch3_repeater_151_out 1 0.0; clock_branch3_repeater_154_out 2 0.0
   clock_branch3_repeater_155_out 2 0.0; clock_branch3_repeater_161_out 4 0.0
   clock_branch3_repeater_174_out 1 0.0; clock_branch3_repeater_179_out 1 0.0
   clock_branch3_repeater_181_out 2 0.0; clock_branch3_repeater_182_out 3 0.0
   clock_branch3_repeater_183_out 2 0.0; clock_branch3_repeater_186_out 2 0.0
   clock_branch3_repeater_187_out 1 0.0; clock_branch3_repeater_188_out 1 0.0
   clock_branch3_repeater_191_out 1 0.0; clock_branch3_repeater_192_out 2 0.0
   clock_branch3_repeater_194_out 3 0.0; clock_branch3_repeater_206_out 1 0.0
   clock_branch3_repeater_218_out 9 0.0; clock_branch3_repeater_221_out 1 0.0
   clock_branch3_repeater_228_out 1 0.0; clock_branch3_repeater_230_out 2 0.0
   clock_branch3_repeater_232_out 4 0.0; clock_branch3_repeater_236_out 2 0.0
   clock_branch3_repeater_240_out 2 0.0; clock_branch3_repeater_242_out 1 0.0
   clock_branch3_repeater_243_out 4 0.0; clock_branch3_repeater_244_out 3 0.0
   clock_branch3_repeater_248_out 1 0.0; clock_branch3_repeater_250_out 1 0.0
   clock_branch3_repeater_255_out 1 0.0; clock_branch3_repeater_261_out 2 0.0
   clock_branch3_repeater_262_out 1 0.0; clock_branch3_repeater_266_out 1 0.0
   clock_branch3_repeater_270_out 1 0.0; clock_branch3_repeater_272_out 2 0.0
   clock_branch3_repeater_273_out 2 0.0; clock_branch3_repeater_274_out 5 0.0
   clock_branch3_repeater_278_out 1 0.0; clock_branch3_repeater_282_out 5 0.0
   clock_branch3_repeater_285_out 2 0.0; clock_branch3_repeater_286_out 2 0.0
   clock_branch3_repeater_290_out 2 0.0; clock_branch3_repeater_295_out 1 0.0
   clock_branch3_repeater_297_out 1 0.0; clock_branch3_repeater_298_out 7 0.0
   clock_branch3_repeater_310_out 3 0.0; clock_branch3_repeater_318_out 1 0.0
   clock_branch3_upper_19_out 1 0.0; clock_branch3_upper_1_out 2 0.0
   clock_branch3_upper_51_out 1 0.0; clock_branch3_upper_6_out 1 0.0
   clock_branch4_head_0_balance_5_out 3 0.0; clock_branch4_head_0_out 3 0.0
   clock_branch4_head_1_out 3 0.0; clock_branch4_head_2_out 3 0.0; clock_branch4_head_3_out 3 0.0
   clock_branch4_head_4_out 5 0.0; clock_branch4_head_5_balance_6_out 2 0.0
   clock_branch4_head_5_out 4 0.0; clock_branch4_head_6_out 5 0.0; clock_branch4_head_7_out 3 0.0
   clock_branch4_leaf_3_balance_668_out 1 0.0; clock_branch4_region_5_out 2 0.0
   clock_branch4_repeater_322_out 2 0.0; clock_branch4_repeater_332_out 1 0.0
   clock_branch5_head_0_out 15 0.0; clock_branch5_head_1_out 20 0.0
   clock_branch5_head_2_out 12 0.0; clock_branch5_head_3_balance_57_out 1 0.0
   clock_branch5_head_3_out 19 0.0; clock_branch5_head_4_out 27 0.0
   clock_branch5_region_20_out 0 2.1; clock_branch5_repeater_342_out 1 0.0
   clock_branch5_repeater_344_out 7 0.0; clock_branch5_repeater_348_out 1 0.0
   clock_branch5_repeater_354_out 6 0.0; clock_branch5_repeater_355_out 2 0.0
   clock_branch5_repeater_356_out 2 0.0; clock_branch5_upper_10_out 1 0.0
   clock_branch5_upper_11_out 1 0.0; clock_branch6_head_1_out 4 0.0
   clock_branch6_head_2_out 4 0.0; clock_branch6_head_3_out 1 0.0; clock_branch6_head_4_out 8 0.0
   clock_branch6_head_6_out 3 0.0; clock_branch6_head_7_out 2 0.0
   clock_branch6_region_0_out 1 0.0; clock_branch6_repeater_357_out 1 0.0
   clock_branch6_repeater_363_out 1 0.0; clock_branch6_repeater_364_out 3 0.0
   clock_branch6_repeater_369_out 3 0.0; clock_branch6_upper_4_out 2 0.0
   clock_branch7_head_0_balance_66_out 1 0.0; clock_branch7_head_0_out 4 0.0
   clock_branch7_head_10_out 4 0.0; clock_branch7_head_11_out 5 0.0
   clock_branch7_head_12_balance_73_out 1 0.0; clock_branch7_head_12_out 7 0.0
   clock_branch7_head_14_out 7 0.0; clock_branch7_head_15_balance_10_out 1 0.0
   clock_branch7_head_16_out 2 0.0; clock_branch7_head_17_out 5 0.0
   clock_branch7_head_19_out 3 0.0; clock_branch7_head_1_balance_75_out 1 0.0
   clock_branch7_head_1_out 4 0.0; clock_branch7_head_20_out 1 0.0
   clock_branch7_head_21_out 12 0.0; clock_branch7_head_22_out 2 0.0
   clock_branch7_head_23_out 9 0.0; clock_branch7_head_24_out 2 0.0
   clock_branch7_head_4_out 12 0.0; clock_branch7_head_5_out 8 2.8; clock_branch7_head_6_out 5 0.0
   clock_branch7_head_7_balance_58_out 1 0.0; clock_branch7_head_7_out 10 0.0
   clock_branch7_head_8_out 6 0.0; clock_branch7_head_9_out 9 0.0
   clock_branch7_leaf_20_balance_435_out 1 0.0; clock_branch7_leaf_24_balance_454_out 1 0.0
   clock_branch7_region_103_out 1 0.0; clock_branch7_region_14_out 1 0.0
   clock_branch7_region_15_out 1 0.0; clock_branch7_region_21_out 1 0.0
   clock_branch7_region_23_out 1 0.0; clock_branch7_region_30_out 2 0.0
   clock_branch7_region_48_out 1 0.0; clock_branch7_region_49_out 3 0.0
   clock_branch7_region_56_out 1 0.0; clock_branch7_region_61_out 1 0.0
   clock_branch7_region_76_out 5 0.0; clock_branch7_region_82_out 1 0.0
   clock_branch7_region_83_out 1 0.0; clock_branch7_region_89_out 3 0.0
   clock_branch7_region_8_out 1 0.0; clock_branch7_repeater_372_out 1 0.0
   clock_branch7_repeater_380_out 2 0.0; clock_branch7_repeater_389_out 1 0.0
   clock_branch7_repeater_413_out 2 0.0; clock_branch7_repeater_414_out 2 0.0
   clock_branch7_upper_46_out 2 0.0; clock_branch7_upper_9_out 1 0.0
   clock_branch8_head_0_balance_56_out 1 0.0; clock_branch8_head_0_out 27 0.0
   clock_branch8_head_11_balance_48_out 0 2.5; clock_branch8_head_11_out 16 0.0
   clock_branch8_head_12_out 24 0.0; clock_branch8_head_13_out 9 0.0
   clock_branch8_head_14_out 22 5.9; clock_branch8_head_15_out 12 3.2
   clock_branch8_head_16_out 19 0.0; clock_branch8_head_17_out 18 0.0
   clock_branch8_head_18_out 17 7.8; clock_branch8_head_19_balance_49_out 0 3.9
   clock_branch8_head_19_out 19 3.7; clock_branch8_head_1_balance_51_out 3 0.0
   clock_branch8_head_1_out 4 0.0; clock_branch8_head_20_out 19 0.0
   clock_branch8_head_21_out 19 4.8; clock_branch8_head_22_out 11 0.0
   clock_branch8_head_23_out 22 0.0; clock_branch8_head_24_balance_54_out 2 0.0
   clock_branch8_head_24_out 16 0.0; clock_branch8_head_25_out 12 0.0
   clock_branch8_head_26_out 17 4.6; clock_branch8_head_27_out 8 0.0
   clock_branch8_head_28_out 16 0.0; clock_branch8_head_29_out 16 0.0
   clock_branch8_head_2_balance_129_out 0 4.4; clock_branch8_head_2_out 1 0.0
   clock_branch8_head_30_out 18 0.0; clock_branch8_head_31_out 25 0.0
   clock_branch8_head_32_out 20 0.0; clock_branch8_head_33_balance_65_out 0 3.9
   clock_branch8_head_33_out 13 0.0; clock_branch8_head_34_out 16 0.0
   clock_branch8_head_35_out 9 0.0; clock_branch8_head_36_out 23 0.0
   clock_branch8_head_37_out 10 0.0; clock_branch8_head_38_balance_45_out 0 2.1
   clock_branch8_head_38_out 22 0.0; clock_branch8_head_39_balance_47_out 0 4.4
   clock_branch8_head_39_out 23 4.1; clock_branch8_head_3_out 16 0.0
   clock_branch8_head_40_out 26 0.0; clock_branch8_head_41_out 24 0.0
   clock_branch8_head_42_balance_50_out 0 8.3; clock_branch8_head_42_out 11 2.5
   clock_branch8_head_43_balance_55_out 0 4.6; clock_branch8_head_43_out 21 0.0
   clock_branch8_head_44_balance_60_out 0 7.8; clock_branch8_head_44_out 20 0.0
   clock_branch8_head_45_out 20 0.0; clock_branch8_head_46_balance_64_out 1 0.0
   clock_branch8_head_46_out 17 0.0; clock_branch8_head_47_out 9 0.0
   clock_branch8_head_48_out 8 0.0; clock_branch8_head_49_out 5 0.0
   clock_branch8_head_4_out 9 3.2; clock_branch8_head_50_out 3 0.0
   clock_branch8_head_51_out 13 8.1; clock_branch8_head_52_out 13 0.0
   clock_branch8_head_53_out 9 0.0; clock_branch8_head_54_out 17 0.0
   clock_branch8_head_55_out 3 2.8; clock_branch8_head_56_out 3 0.0
   clock_branch8_head_57_out 4 0.0; clock_branch8_head_58_out 6 0.0
   clock_branch8_head_59_out 5 0.0; clock_branch8_head_60_out 8 0.0
   clock_branch8_head_61_out 9 0.0; clock_branch8_head_62_balance_67_out 0 3.9
   clock_branch8_head_62_out 3 0.0; clock_branch8_head_63_out 14 4.1
   clock_branch8_head_64_out 14 0.0; clock_branch8_head_65_out 18 0.0
   clock_branch8_head_66_out 11 0.0; clock_branch8_head_67_out 6 0.0
   clock_branch8_head_68_out 8 0.0; clock_branch8_head_6_out 13 0.0
   clock_branch8_head_7_out 19 0.0; clock_branch8_head_8_out 18 0.0
   clock_branch8_head_9_out 9 0.0; clock_branch8_leaf_13_balance_250_balance_287_out 1 0.0
   clock_branch8_leaf_17_balance_253_out 0 3.2; clock_branch8_leaf_18_balance_252_out 1 0.0
   clock_branch8_leaf_22_split_4_balance_256_balance_39_out 1 0.0
   clock_branch8_leaf_22_split_4_balance_256_out 0 2.5; clock_branch8_region_147_out 1 0.0
   clock_branch8_region_150_out 1 0.0; clock_branch8_region_178_out 1 0.0
   clock_branch8_region_190_out 2 0.0; clock_branch8_region_191_out 1 0.0
   clock_branch8_region_208_out 1 0.0; clock_branch8_region_237_out 2 0.0
   clock_branch8_region_246_out 2 0.0; clock_branch8_region_260_out 1 0.0
   clock_branch8_region_261_out 6 0.0; clock_branch8_region_262_out 6 0.0
   clock_branch8_region_263_out 7 0.0; clock_branch8_region_264_out 8 0.0
   clock_branch8_region_266_out 11 0.0; clock_branch8_region_267_out 2 0.0
   clock_branch8_region_268_out 13 0.0; clock_branch8_region_269_out 4 3.9
   clock_branch8_region_270_out 7 0.0; clock_branch8_region_279_out 1 0.0
   clock_branch8_region_282_out 1 0.0; clock_branch8_region_283_out 1 0.0
   clock_branch8_region_57_out 1 0.0; clock_branch8_region_62_out 2 0.0
   clock_branch8_region_63_out 1 0.0; clock_branch8_region_64_out 2 0.0
   clock_branch8_repeater_419_out 1 0.0; clock_branch8_repeater_425_out 1 0.0
   clock_branch8_repeater_427_out 2 0.0; clock_branch8_repeater_430_out 2 0.0
   clock_branch8_repeater_448_out 1 0.0; clock_branch8_repeater_451_out 6 0.0
   clock_branch8_repeater_453_out 4 0.0; clock_branch8_repeater_456_out 2 0.0
   clock_branch8_repeater_459_out 1 0.0; clock_branch8_repeater_460_out 1 0.0
   clock_branch8_repeater_461_out 1 0.0; clock_branch8_repeater_462_out 3 0.0
   clock_branch8_repeater_464_out 1 0.0; clock_branch8_repeater_467_out 3 0.0
   clock_branch8_repeater_470_out 2 0.0; clock_branch8_repeater_471_out 2 0.0
   clock_branch8_repeater_472_out 1 0.0; clock_branch8_repeater_474_out 2 0.0
   clock_branch8_repeater_478_out 3 0.0; clock_branch8_repeater_480_out 3 0.0
   clock_branch8_repeater_481_out 1 0.0; clock_branch8_repeater_485_out 1 0.0
   clock_branch8_repeater_490_out 1 0.0; clock_branch8_repeater_492_out 2 0.0
   clock_branch8_repeater_495_out 1 0.0; clock_branch8_repeater_498_out 2 0.0
   clock_branch8_repeater_500_out 2 0.0; clock_branch8_repeater_502_out 5 0.0
   clock_branch8_repeater_503_out 1 0.0; clock_branch8_repeater_504_out 2 0.0
   clock_branch8_repeater_510_out 2 0.0; clock_branch8_repeater_518_out 5 0.0
   clock_branch8_repeater_521_out 1 0.0; clock_branch8_repeater_524_out 1 0.0
   clock_branch8_repeater_525_out 2 0.0; clock_branch8_repeater_528_out 1 0.0
   clock_branch8_repeater_529_out 3 2.0; clock_branch8_repeater_530_out 4 0.0
   clock_branch8_repeater_531_out 2 0.0; clock_branch8_repeater_533_out 3 0.0
   clock_branch8_repeater_542_out 1 0.0; clock_branch8_repeater_545_out 2 0.0
   clock_branch8_repeater_548_out 3 0.0; clock_branch8_repeater_552_out 1 0.0
   clock_branch8_repeater_556_out 1 0.0; clock_branch8_repeater_561_out 1 0.0
   clock_branch8_repeater_562_out 1 0.0; clock_branch8_repeater_563_out 2 0.0
   clock_branch8_repeater_564_out 1 0.0; clock_branch8_repeater_570_out 2 0.0
   clock_branch8_repeater_572_out 3 0.0; clock_branch8_repeater_574_out 4 0.0
   clock_branch8_repeater_575_out 1 0.0; clock_branch8_repeater_576_out 3 0.0
   clock_branch8_repeater_580_out 5 0.0; clock_branch8_repeater_581_out 1 0.0
   clock_branch8_repeater_582_out 1 0.0; clock_branch8_repeater_583_out 3 0.0
   clock_branch8_repeater_584_out 3 0.0; clock_branch8_repeater_585_out 3 0.0
   clock_branch8_repeater_587_out 1 0.0; clock_branch8_repeater_588_out 2 0.0
   clock_branch8_upper_126_out 1 0.0; clock_branch8_upper_140_out 4 0.0
   clock_branch8_upper_142_out 7 0.0; clock_branch8_upper_37_out 1 0.0
   clock_branch8_upper_75_out 1 0.0; clock_branch8_upper_97_out 1 0.0
   clock_branch9_head_0_balance_136_out 0 6.0; clock_branch9_head_0_balance_137_out 4 0.0
   clock_branch9_head_0_out 8 0.0; clock_branch9_head_10_out 1 0.0
   clock_branch9_head_11_balance_88_out 1 0.0; clock_branch9_head_12_balance_87_out 3 0.0
   clock_branch9_head_12_out 16 0.0; clock_branch9_head_13_out 4 0.0
   clock_branch9_head_14_out 19 0.0; clock_branch9_head_15_out 19 0.0
   clock_branch9_head_1_out 15 0.0; clock_branch9_head_2_out 1 2.7
   clock_branch9_head_3_out 17 0.0; clock_branch9_head_4_out 13 0.0
   clock_branch9_head_5_out 9 0.0; clock_branch9_head_6_out 4 0.0
   clock_branch9_head_7_balance_78_out 2 0.0; clock_branch9_head_7_out 23 0.0
   clock_branch9_head_8_out 12 3.2; clock_branch9_head_9_balance_90_out 1 0.0
   clock_branch9_head_9_out 0 3.7; clock_branch9_region_12_out 2 2.4
   clock_branch9_region_14_out 0 2.4; clock_branch9_region_17_out 1 0.0
   clock_branch9_region_24_out 4 0.0; clock_branch9_region_25_out 1 0.0
   clock_branch9_repeater_589_out 1 0.0; clock_branch9_repeater_590_out 3 0.0
   clock_branch9_repeater_591_out 2 0.0; clock_branch9_repeater_601_out 1 0.0
   clock_branch9_repeater_606_out 1 0.0; clock_branch9_repeater_612_out 1 0.0
   clock_branch9_repeater_614_out 2 0.0; clock_branch9_repeater_617_out 3 0.0
   clock_branch9_repeater_620_out 2 0.0; clock_branch9_repeater_621_out 2 0.0
   clock_branch9_upper_10_out 1 0.0; clock_branch9_upper_16_out 0 2.0
   clock_free_head_copy_1_out 3 0.0; clock_free_head_copy_2_out 0 2.5
   clock_free_head_copy_3_out 2 0.0; clock_free_head_out 10 0.0; clock_trunk_root_1_out 16 0.0
   clock_trunk_root_2_out 16 3.0; clock_trunk_root_3_out 8 0.0; clock_trunk_root_4_out 2 0.0
   clock_trunk_root_5_out 4 0.0; clock_trunk_root_out 32 0.0
   clockgate$_103_copy_7_balance_1568_out 1 0.0; clockgate$_106_copy_7_balance_1570_out 1 0.0
   clockgate$_110_balance_440_out 2 0.0; clockgate$_110_copy_1_balance_1509_out 1 0.0
   clockgate$_110_copy_5_balance_1535_out 1 0.0; clockgate$_111_copy_3_balance_319_out 1 0.0
   clockgate$_111_copy_4_balance_1356_out 2 0.0
   clockgate$_111_copy_4_split_5_balance_1365_out 1 0.0; clockgate$_113_balance_64_out 1 0.0
   clockgate$_116_copy_2_balance_687_balance_149_out 1 0.0
   clockgate$_119_copy_4_balance_1544_out 1 0.0; clockgate$_120_copy_3_balance_351_out 1 0.0
   clockgate$_121_copy_2_balance_378_out 1 0.0; clockgate$_122_balance_444_out 1 0.0
   clockgate$_126_balance_1351_out 1 0.0; clockgate$_128_copy_5_balance_1538_out 1 0.0
   clockgate$_134_copy_1_balance_1716_out 1 0.0; clockgate$_135_copy_2_balance_516_out 1 0.0
   clockgate$_136_copy_3_balance_2793_out 1 0.0; clockgate$_138_copy_4_balance_52_out 1 0.0
   clockgate$_163_balance_310_out 0 2.0; clockgate$_167_copy_4_balance_2711_out 1 0.0
   clockgate$_169_copy_5_balance_870_out 1 0.0; clockgate$_172_copy_10_balance_248_out 0 2.5
   clockgate$_174_copy_1_balance_1139_out 1 0.0; clockgate$_176_balance_1118_out 1 0.0
   clockgate$_176_copy_1_balance_1116_out 0 3.7; clockgate$_178_copy_2_balance_1167_out 1 0.0
   clockgate$_183_balance_1132_out 1 0.0; clockgate$_183_copy_1_balance_1163_balance_654_out 1 0.0
   clockgate$_183_copy_1_balance_1163_out 2 0.0; clockgate$_183_split_18_balance_1134_out 1 0.0
   clockgate$_189_split_21_balance_1137_out 1 0.0; clockgate$_192_balance_2268_out 0 2.0
   clockgate$_192_copy_3_balance_683_out 1 0.0; clockgate$_193_balance_2293_out 1 0.0
   clockgate$_194_balance_2271_out 0 2.1; clockgate$_195_split_22_balance_2277_out 1 0.0
   clockgate$_197_copy_1_balance_2304_out 0 4.4; clockgate$_201_copy_1_balance_2307_out 0 3.7
   clockgate$_204_copy_1_balance_2297_out 1 0.0; clockgate$_205_copy_1_balance_2313_out 0 2.1
   clockgate$_207_copy_1_balance_669_out 1 0.0; clockgate$_208_copy_1_balance_666_out 1 0.0
   clockgate$_208_copy_2_balance_673_out 1 0.0; clockgate$_209_copy_2_balance_1182_out 1 0.0
   clockgate$_211_copy_1_balance_1177_out 1 0.0; clockgate$_212_balance_2254_out 1 0.0
   clockgate$_213_copy_1_balance_664_out 1 0.0; clockgate$_218_copy_1_balance_1151_out 1 0.0
   clockgate$_21_copy_1_balance_1206_out 1 0.0; clockgate$_222_split_27_balance_2278_out 1 0.0
   clockgate$_224_balance_2261_out 1 0.0; clockgate$_224_copy_1_balance_2298_out 1 0.0
   clockgate$_226_copy_1_balance_1202_out 2 0.0; clockgate$_228_copy_3_balance_1178_out 1 0.0
   clockgate$_229_copy_1_balance_1204_out 1 0.0; clockgate$_229_copy_4_balance_1200_out 1 0.0
   clockgate$_22_copy_5_balance_1208_out 1 0.0; clockgate$_231_copy_9_balance_716_out 1 0.0
   clockgate$_232_copy_2_balance_38_out 1 0.0; clockgate$_233_balance_249_out 0 2.9
   clockgate$_233_copy_5_balance_718_out 1 0.0; clockgate$_233_copy_6_balance_729_out 1 0.0
   clockgate$_249_copy_8_balance_600_out 1 0.0; clockgate$_257_copy_1_balance_401_out 2 0.0
   clockgate$_259_copy_3_balance_2648_out 1 0.0; clockgate$_261_balance_923_out 1 0.0
   clockgate$_262_copy_7_balance_795_out 2 0.0; clockgate$_265_copy_8_balance_340_out 1 0.0
   clockgate$_26_copy_1_balance_733_out 1 0.0; clockgate$_277_copy_1_balance_402_out 2 0.0
   clockgate$_278_copy_7_balance_450_out 1 0.0; clockgate$_281_copy_9_balance_336_out 1 0.0
   clockgate$_282_copy_3_balance_2588_out 1 0.0; clockgate$_282_copy_5_balance_1082_out 1 0.0
   clockgate$_286_copy_10_balance_1201_out 1 0.0; clockgate$_286_copy_3_balance_2587_out 1 0.0
   clockgate$_287_copy_4_balance_1023_out 1 0.0; clockgate$_289_copy_4_balance_558_out 1 0.0
   clockgate$_28_copy_3_balance_889_balance_2125_out 1 0.0
   clockgate$_28_copy_3_balance_889_out 2 0.0; clockgate$_297_balance_2566_out 1 0.0
   clockgate$_298_balance_995_out 1 0.0; clockgate$_305_balance_2571_out 1 0.0
   clockgate$_306_copy_3_balance_2586_out 1 0.0; clockgate$_306_copy_8_balance_447_out 1 0.0
   clockgate$_312_copy_2_balance_552_out 1 0.0; clockgate$_318_copy_8_balance_1195_out 1 0.0
   clockgate$_322_copy_7_balance_1198_out 1 0.0; clockgate$_325_copy_6_balance_1247_out 1 0.0
   clockgate$_32_copy_7_balance_2107_out 1 0.0; clockgate$_330_balance_782_out 1 0.0
   clockgate$_333_balance_850_out 1 0.0; clockgate$_333_copy_3_balance_960_out 1 0.0
   clockgate$_346_copy_9_balance_1073_out 1 0.0; clockgate$_34_copy_2_balance_1678_out 1 0.0
   clockgate$_350_copy_1_balance_1108_out 1 0.0; clockgate$_353_copy_7_balance_1452_out 1 0.0
   clockgate$_359_copy_3_balance_2649_out 1 0.0; clockgate$_361_copy_1_balance_845_out 1 0.0
   clockgate$_365_copy_1_balance_846_out 1 0.0; clockgate$_365_copy_7_balance_1449_out 1 0.0
   clockgate$_36_copy_3_balance_1677_out 1 0.0; clockgate$_373_copy_1_balance_844_out 1 0.0
   clockgate$_377_copy_5_balance_1230_out 1 0.0; clockgate$_377_copy_7_balance_1263_out 0 2.2
   clockgate$_378_copy_1_balance_1005_out 1 0.0; clockgate$_393_copy_10_balance_121_out 1 0.0
   clockgate$_394_copy_5_balance_786_out 1 0.0; clockgate$_395_copy_3_balance_2641_out 1 0.0
   clockgate$_398_copy_5_balance_787_out 1 0.0; clockgate$_39_balance_1798_out 1 0.0
   clockgate$_39_copy_9_balance_1782_out 1 0.0; clockgate$_401_copy_7_balance_1229_out 1 0.0
   clockgate$_409_copy_5_balance_387_out 1 0.0; clockgate$_417_copy_5_balance_383_out 1 0.0
   clockgate$_419_copy_9_balance_2716_out 1 0.0; clockgate$_41_copy_4_balance_2086_out 1 0.0
   clockgate$_421_copy_8_balance_1260_out 1 0.0; clockgate$_423_copy_7_balance_2665_out 1 0.0
   clockgate$_423_copy_9_balance_2714_out 1 0.0; clockgate$_425_copy_6_balance_601_out 1 0.0
   clockgate$_429_copy_5_balance_380_out 1 0.0; clockgate$_42_copy_8_balance_1784_out 1 0.0
   clockgate$_431_copy_9_balance_2715_out 1 0.0; clockgate$_434_balance_997_out 1 0.0
   clockgate$_437_copy_6_balance_602_out 0 2.1; clockgate$_438_copy_9_balance_109_out 1 0.0
   clockgate$_43_copy_2_balance_1704_out 1 0.0; clockgate$_442_copy_2_balance_1054_out 1 0.0
   clockgate$_449_copy_5_balance_1216_out 1 0.0; clockgate$_44_copy_1_balance_914_out 1 0.0
   clockgate$_44_copy_4_balance_1755_out 1 0.0; clockgate$_44_copy_5_balance_2084_out 1 0.0
   clockgate$_450_copy_5_balance_1177_out 1 0.0; clockgate$_453_copy_7_balance_1317_out 1 0.0
   clockgate$_454_copy_7_balance_1057_out 1 0.0; clockgate$_465_balance_863_out 1 0.0
   clockgate$_469_copy_6_balance_1312_out 1 0.0; clockgate$_46_copy_4_balance_200_out 1 0.0
   clockgate$_470_copy_2_balance_1051_out 1 0.0; clockgate$_474_copy_1_balance_230_out 1 0.0
   clockgate$_477_balance_1854_out 1 0.0; clockgate$_48_copy_6_balance_759_out 1 0.0
   clockgate$_49_copy_3_balance_900_out 1 0.0; clockgate$_49_copy_3_split_75_balance_907_out 1 0.0
   clockgate$_4_copy_5_balance_2539_out 1 0.0; clockgate$_509_copy_1_balance_573_out 1 0.0
   clockgate$_50_copy_3_balance_1795_out 1 0.0; clockgate$_50_copy_4_balance_899_out 1 0.0
   clockgate$_50_copy_8_balance_2104_out 1 0.0; clockgate$_510_copy_5_balance_258_out 1 0.0
   clockgate$_510_copy_6_balance_569_out 0 3.7; clockgate$_513_balance_578_out 0 3.7
   clockgate$_513_copy_3_split_83_balance_475_out 1 0.0
   clockgate$_514_copy_8_balance_571_out 0 3.7; clockgate$_514_copy_9_balance_371_out 0 3.7
   clockgate$_516_copy_1_balance_474_out 1 0.0; clockgate$_517_copy_3_balance_465_out 2 0.0
   clockgate$_517_copy_4_balance_463_out 1 0.0; clockgate$_518_copy_8_balance_572_out 1 0.0
   clockgate$_520_balance_471_out 1 0.0; clockgate$_522_copy_5_balance_369_out 1 0.0
   clockgate$_535_copy_6_split_88_balance_166_out 1 0.0
   clockgate$_537_copy_5_balance_2382_out 1 0.0; clockgate$_538_copy_5_balance_287_out 1 0.0
   clockgate$_539_copy_6_balance_226_out 1 0.0; clockgate$_539_copy_9_balance_153_out 1 0.0
   clockgate$_541_copy_2_balance_2043_out 1 0.0; clockgate$_542_copy_1_balance_41_out 1 0.0
   clockgate$_546_copy_6_balance_182_out 1 0.0; clockgate$_552_copy_3_balance_2409_out 1 0.0
   clockgate$_555_copy_9_balance_542_out 1 0.0; clockgate$_559_copy_9_balance_157_out 1 0.0
   clockgate$_565_copy_3_balance_2051_out 1 0.0; clockgate$_566_copy_3_balance_207_out 1 0.0
   clockgate$_567_copy_3_balance_234_out 1 0.0; clockgate$_571_copy_2_balance_273_out 1 0.0
   clockgate$_574_copy_3_balance_289_out 1 0.0; clockgate$_574_copy_4_balance_296_out 1 0.0
   clockgate$_575_balance_31_out 1 0.0; clockgate$_575_copy_1_balance_29_out 1 0.0
   clockgate$_578_copy_6_balance_298_out 1 0.0; clockgate$_579_copy_5_balance_222_out 1 0.0
   clockgate$_57_copy_4_balance_766_out 1 0.0; clockgate$_581_balance_2045_out 1 0.0
   clockgate$_581_copy_5_balance_2371_out 1 0.0; clockgate$_582_balance_203_out 1 0.0
   clockgate$_583_balance_26_out 1 0.0; clockgate$_583_copy_4_balance_183_out 1 0.0
   clockgate$_586_balance_83_out 1 0.0; clockgate$_587_copy_6_balance_543_out 1 0.0
   clockgate$_589_copy_2_balance_2350_out 2 0.0; clockgate$_58_balance_897_out 1 0.0
   clockgate$_591_copy_1_balance_173_out 1 0.0; clockgate$_591_copy_3_balance_224_out 1 0.0
   clockgate$_593_balance_251_out 1 0.0; clockgate$_595_copy_5_balance_115_out 0 3.7
   clockgate$_603_balance_2362_out 1 0.0; clockgate$_603_copy_7_balance_828_out 1 0.0
   clockgate$_604_copy_2_balance_2405_out 1 0.0; clockgate$_60_copy_1_balance_184_out 1 0.0
   clockgate$_60_copy_3_balance_1667_out 1 0.0; clockgate$_610_copy_3_balance_1614_out 1 0.0
   clockgate$_612_copy_6_balance_1638_out 1 0.0; clockgate$_613_copy_5_balance_1651_out 1 0.0
   clockgate$_616_copy_1_balance_426_out 1 0.0
   clockgate$_620_copy_1_split_108_balance_1988_out 1 0.0
   clockgate$_621_copy_3_balance_2011_out 1 0.0; clockgate$_622_copy_3_balance_2017_out 1 0.0
   clockgate$_625_copy_3_balance_2007_out 1 0.0; clockgate$_629_copy_2_balance_1991_out 1 0.0
   clockgate$_629_copy_4_balance_2014_out 1 0.0; clockgate$_62_balance_1731_out 1 0.0
   clockgate$_631_copy_1_balance_1989_out 1 0.0; clockgate$_631_copy_2_balance_225_out 1 0.0
   clockgate$_635_copy_4_balance_1467_out 1 0.0; clockgate$_648_copy_3_balance_2617_out 1 0.0
   clockgate$_661_copy_3_balance_1485_out 1 0.0; clockgate$_669_copy_7_balance_1478_out 1 0.0
   clockgate$_679_copy_7_balance_1367_out 1 0.0; clockgate$_67_balance_896_out 1 0.0
   clockgate$_69_copy_1_balance_1376_out 1 0.0; clockgate$_70_copy_1_balance_1386_out 1 0.0
   clockgate$_715_copy_1_balance_888_out 1 0.0; clockgate$_716_copy_5_balance_240_out 1 0.0
   clockgate$_71_balance_1299_out 1 0.0; clockgate$_721_copy_11_balance_192_out 0 2.1
   clockgate$_722_balance_138_out 1 0.0; clockgate$_722_copy_1_balance_139_out 1 0.0
   clockgate$_723_copy_5_split_131_balance_892_out 1 0.0
   clockgate$_725_copy_1_balance_4_out 1 0.0; clockgate$_731_copy_14_balance_1902_out 1 0.0
   clockgate$_735_copy_10_balance_978_out 1 0.0; clockgate$_735_copy_5_balance_2873_out 1 0.0
   clockgate$_736_copy_4_balance_193_out 1 0.0; clockgate$_75_copy_4_balance_1430_out 1 0.0
   clockgate$_761_copy_1_balance_868_out 1 0.0; clockgate$_761_copy_2_balance_408_out 1 0.0
   clockgate$_764_copy_3_balance_249_out 1 0.0; clockgate$_765_balance_1894_out 1 0.0
   clockgate$_76_copy_5_balance_1438_out 1 0.0; clockgate$_771_balance_2465_out 1 0.0
   clockgate$_783_copy_3_balance_2915_out 1 0.0; clockgate$_787_copy_7_balance_983_out 1 0.0
   clockgate$_789_balance_1942_out 1 0.0; clockgate$_78_copy_5_balance_1426_out 1 0.0
   clockgate$_793_copy_4_balance_2827_out 1 0.0; clockgate$_805_copy_1_balance_506_out 2 0.0
   clockgate$_819_copy_5_balance_1977_out 1 0.0; clockgate$_81_copy_5_balance_1396_out 1 0.0
   clockgate$_835_copy_6_balance_1968_out 1 0.0; clockgate$_83_balance_1402_out 1 0.0
   clockgate$_847_copy_5_balance_2185_out 1 0.0; clockgate$_849_copy_3_balance_794_out 1 0.0
   clockgate$_851_copy_7_balance_977_out 1 0.0; clockgate$_859_copy_2_balance_241_out 1 0.0
   clockgate$_871_copy_3_balance_972_out 1 0.0; clockgate$_871_copy_5_balance_2884_out 1 0.0
   clockgate$_875_copy_6_balance_2162_out 1 0.0; clockgate$_877_balance_1915_out 1 0.0
   clockgate$_881_balance_1897_out 1 0.0; clockgate$_888_copy_7_balance_2509_out 1 0.0
   clockgate$_903_copy_7_balance_965_balance_522_out 1 0.0
   clockgate$_904_copy_8_balance_2172_out 1 0.0; clockgate$_905_copy_1_balance_410_out 1 0.0
   clockgate$_939_copy_6_balance_2882_out 1 0.0; clockgate$_943_copy_2_balance_243_out 1 0.0
   clockgate$_945_copy_5_balance_404_out 1 0.0; clockgate$_951_copy_2_balance_955_out 1 0.0
   clockgate$_955_copy_5_balance_2518_out 1 0.0; clockgate$_961_copy_2_balance_278_out 1 0.0
   clockgate$_961_copy_4_balance_1086_out 2 0.0; clockgate$_962_copy_2_balance_335_out 1 0.0
   clockgate$_962_copy_4_balance_244_out 2 0.0; clockgate$_962_copy_6_balance_1077_out 1 0.0
   clockgate$_963_copy_8_balance_1026_out 1 0.0
   clockgate$_964_copy_3_split_160_balance_343_out 1 0.0
   clockgate$_964_copy_7_balance_2492_out 1 0.0; clockgate$_965_copy_3_balance_361_out 3 0.0
   clockgate$_966_copy_6_balance_243_out 1 0.0; clockgate$_967_copy_2_balance_238_out 1 0.0
   clockgate$_967_copy_5_balance_1012_out 1 0.0; clockgate$_968_copy_5_balance_1061_out 1 0.0
   clockgate$_969_copy_3_balance_358_out 1 0.0; clockgate$_969_copy_4_balance_998_out 1 0.0
   clockgate$_970_copy_5_balance_1062_out 1 0.0; clockgate$_971_copy_1_balance_298_out 1 0.0
   clockgate$_973_balance_274_out 1 0.0; clockgate$_974_copy_4_balance_241_out 3 0.0
   clockgate$_975_copy_6_balance_1038_out 1 0.0; clockgate$_976_balance_214_out 1 0.0
   clockgate$_981_copy_4_balance_1001_out 1 0.0; clockgate$_982_copy_5_balance_1056_out 1 0.0
   clockgate$_982_copy_7_balance_1093_out 1 0.0; clockgate$_986_copy_3_balance_338_out 1 0.0
   clockgate$_987_copy_2_balance_232_out 1 0.0
   clockgate$_988_copy_3_balance_337_balance_28_out 1 0.0
   clockgate$_988_copy_3_balance_337_out 0 2.2; clockgate$_988_copy_7_balance_1081_out 1 0.0
   clockgate$_988_copy_8_balance_1083_out 1 0.0; clockgate$_98_copy_5_balance_315_out 1 0.0
   u_cache_gate.u_cell_copy_10_out 0 5.7; u_cache_gate.u_cell_copy_11_balance_23_out 1 0.0
   u_cache_gate.u_cell_copy_11_out 8 0.0; u_cache_gate.u_cell_copy_12_out 3 2.8
   u_cache_gate.u_cell_copy_1_balance_3_out 1 0.0; u_cache_gate.u_cell_copy_1_out 1 0.0
   u_cache_gate.u_cell_copy_6_balance_32_out 1 0.0; u_cache_gate.u_cell_copy_6_out 4 4.1
   u_cache_gate.u_cell_copy_7_out 6 0.0; u_lookup_gate.u_cell_copy_1_out 4 0.0
   u_lookup_gate.u_cell_copy_2_out 7 0.0; u_lookup_gate.u_cell_copy_3_out 0 10.5
   u_mgr_gate.u_cell_copy_2_out 7 0.0; u_mgr_gate.u_cell_copy_3_balance_40_out 1 0.0
   u_mgr_gate.u_cell_copy_3_out 5 0.0; u_read_gate.u_cell_copy_10_out 8 2.8
   u_read_gate.u_cell_copy_11_out 1 0.0; u_read_gate.u_cell_copy_12_out 4 0.0
   u_read_gate.u_cell_copy_13_out 10 0.0; u_read_gate.u_cell_copy_14_out 4 2.8
   u_read_gate.u_cell_copy_15_out 10 4.9; u_read_gate.u_cell_copy_16_out 6 0.0
   u_read_gate.u_cell_copy_17_out 10 2.1; u_read_gate.u_cell_copy_18_out 9 0.0
   u_read_gate.u_cell_copy_19_out 12 0.0; u_read_gate.u_cell_copy_1_out 0 2.1
   u_read_gate.u_cell_copy_20_out 5 0.0; u_read_gate.u_cell_copy_21_out 1 5.0
   u_read_gate.u_cell_copy_22_out 4 4.2; u_read_gate.u_cell_copy_23_out 1 3.7
   u_read_gate.u_cell_copy_24_balance_5_out 0 6.9; u_read_gate.u_cell_copy_24_out 15 0.0
   u_read_gate.u_cell_copy_4_out 2 3.5; u_read_gate.u_cell_copy_5_balance_39_out 1 0.0
   u_read_gate.u_cell_copy_5_out 1 0.0; u_read_gate.u_cell_copy_6_out 6 0.0
   u_read_gate.u_cell_copy_7_out 0 2.3; u_read_gate.u_cell_copy_8_out 4 0.0
   u_read_gate.u_cell_copy_9_out 4 0.0; u_regs_gate.u_cell_copy_1_balance_18_out 0 3.7
   u_regs_gate.u_cell_copy_1_out 4 0.0; u_regs_gate.u_cell_copy_2_balance_17_out 1 0.0
   u_regs_gate.u_cell_copy_2_out 5 0.0; u_sub_gate.u_cell_copy_1_out 1 0.0
   u_sweep_gate.u_cell_copy_1_balance_24_out 0 3.0; u_sweep_gate.u_cell_copy_2_out 5 0.0
   u_tracker_gate.u_cell_balance_33_out 1 0.0; u_tracker_gate.u_cell_copy_1_out 3 0.0
   u_tracker_gate.u_cell_copy_3_out 3 5.4; u_tracker_gate.u_cell_copy_4_balance_20_out 0 2.2
   u_tracker_gate.u_cell_copy_4_out 9 0.0; u_tracker_gate.u_cell_copy_5_out 13 0.0
   u_tracker_gate.u_cell_copy_6_balance_14_out 0 8.8; u_tracker_gate.u_cell_copy_6_out 5 0.0
   u_tracker_gate.u_cell_copy_7_balance_13_out 0 4.6; u_tracker_gate.u_cell_copy_7_out 1 8.2
   u_tracker_gate.u_cell_copy_8_balance_6_out 0 8.1; u_tracker_gate.u_cell_copy_8_out 3 2.5
   u_write_gate.u_cell_balance_2_out 0 4.6; u_write_gate.u_cell_copy_10_out 3 0.0
   u_write_gate.u_cell_copy_11_out 4 0.0; u_write_gate.u_cell_copy_12_out 5 3.6
   u_write_gate.u_cell_copy_13_out 11 2.5; u_write_gate.u_cell_copy_14_out 13 0.0
   u_write_gate.u_cell_copy_15_out 12 0.0; u_write_gate.u_cell_copy_16_out 5 3.1
   u_write_gate.u_cell_copy_17_balance_12_out 2 0.0; u_write_gate.u_cell_copy_17_out 12 0.0
   u_write_gate.u_cell_copy_18_out 6 0.0; u_write_gate.u_cell_copy_19_out 6 0.0
   u_write_gate.u_cell_copy_1_out 6 0.0; u_write_gate.u_cell_copy_20_balance_9_out 4 0.0
   u_write_gate.u_cell_copy_20_out 8 0.0; u_write_gate.u_cell_copy_21_balance_10_out 0 3.9
   u_write_gate.u_cell_copy_21_out 7 0.0; u_write_gate.u_cell_copy_22_balance_11_out 0 4.5
   u_write_gate.u_cell_copy_22_out 2 4.1; u_write_gate.u_cell_copy_2_out 2 0.0
   u_write_gate.u_cell_copy_3_balance_8_out 0 4.6; u_write_gate.u_cell_copy_3_out 1 0.0
   u_write_gate.u_cell_copy_4_out 0 2.2; u_write_gate.u_cell_copy_5_out 3 0.0
   u_write_gate.u_cell_copy_6_out 3 0.0; u_write_gate.u_cell_copy_7_out 5 0.0
   u_write_gate.u_cell_copy_8_balance_15_out 2 0.0; u_write_gate.u_cell_copy_8_out 3 0.0
   u_write_gate.u_cell_copy_9_out 5 0.0
