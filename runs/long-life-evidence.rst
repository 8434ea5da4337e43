Long-life grade evidence
========================

Written by ``scripts/long_life_excerpt.py`` from the whole sign-off of the layout built from
a clean checkout of commit 84f313a (folders ``timing/func`` and ``timing/shift`` of that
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
     - ``rst_n`` to ``u_core_reset.released`` (group asynchronous); the worst path in group clk is ``u_core_reset.released`` to ``u_read_gate.u_cell_copy_23`` at +0.265 ns
     - +0.137 ns
   * - func, ss, hold
     - ``reg_rst_n`` to ``u_port_reset.meta`` (group asynchronous)
     - +0.280 ns
   * - func, ff, hold
     - ``reg_wdata[11]`` to ``u_reg_port.wdata[11]`` (group reg_clk)
     - +0.097 ns
   * - shift, ss, setup
     - ``u_reg_port.req`` to ``u_regs.u_req_sync.meta`` (group path delay); the worst path in group clk is ``rst_n`` to ``u_read_gate.u_cell_copy_23`` at +16.116 ns
     - +9.730 ns
   * - shift, ss, hold
     - ``reg_rst_n`` to ``u_port_reset.meta`` (group asynchronous)
     - +0.280 ns
   * - shift, ff, hold
     - ``reg_wdata[11]`` to ``u_reg_port.wdata[11]`` (group reg_clk)
     - +0.097 ns

Summary lines of the worst setup path at ss and hold paths at ss and ff in functional mode,
from ``setup.rpt`` and ``hold.rpt``:

.. code-block:: text

   setup at ss_100C_1v60
   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_core_reset.released$_DFF_PN0_
   Path Group: asynchronous
                                -0.3750   14.9307   clock uncertainty
                                 0.0000   14.9307   clock reconvergence pessimism
                                 0.4494   15.3801   library recovery time
                                          15.3801   data required time
                                         -15.2435   data arrival time
                                           0.1366   slack (MET)

   hold at ss_100C_1v60
   Startpoint: reg_rst_n (input port clocked by reg_clk)
   Endpoint: u_port_reset.meta$_DFF_PN0_
   Path Group: asynchronous
                                 0.0500    0.5905   clock uncertainty
                                 0.0000    0.5905   clock reconvergence pessimism
                                 0.6535    1.2440   library removal time
                                           1.2440   data required time
                                          -1.5240   data arrival time
                                           0.2800   slack (MET)

   hold at ff_n40C_1v95
   Startpoint: reg_wdata[11] (input port clocked by reg_clk)
   Endpoint: u_reg_port.wdata[11]$_DFFE_PP_
   Path Group: reg_clk
                                 0.0500    0.2647   clock uncertainty
                                 0.0000    0.2647   clock reconvergence pessimism
                                -0.1029    0.1618   library hold time
                                           0.1618   data required time
                                          -0.2590   data arrival time
                                           0.0972   slack (MET)

Trunk rule
----------

The project's clock check (``scripts/check_clocks.tcl``) read the same layout at ss_100C_1v60.
Trunk nets, the clock nets above the leaf nets, carry the rule ``clock_trunk``: met3 and met4 at
0.6 and 0.6 um width and 0.6 and 0.6 um spacing.
The allowance is a single segment of up to 2 um off the rule's width or off met3 and met4, for
the router's way into a pin. The check's lines:

.. code-block:: text

   trunk: 6389 nets, 569821 um of wire: met4 236484 um, met3 326073 um, met2 5006 um, met1 2257 um
   FAIL 891 trunk nets have segments on met3 and met4 at the default width over 2.0 um: {clk (1)} {clock_trunk_root_out (21)} {clock_trunk_root_1_out (26)} {clock_trunk_root_2_out (9)} {clock_trunk_root_3_out (7)} {clock_trunk_root_4_out (10)} {clock_trunk_root_5_out (12)} ...
   FAIL 114 of 6389 trunk nets run 458 um off met3 and met4 in segments over 2.0 um, longest u_write_gate.u_cell_copy_17_out 13.7 um, clock_branch8_head_29_balance_49_out 10.7 um, clock_branch8_head_33_out 9.7 um, clock_branch8_head_19_out 8.7 um, _000403_ 8.5 um
   FAIL 10645 shapes of other nets lie within the rule's spacing (met3 0.60 um, met4 0.60 um) of trunk wire on met3 and met4 (2149 signal, 6833 clock, 1663 supply), beside 856 of 6389 trunk nets, longest run 25.60 um (net53083 beside clock_branch3_head_4_out on met3 at (1787.64, 718.95))

Nets outside the allowance, by the stage of the tree that drives them:

.. list-table::
   :header-rows: 1

   * - Driven by
     - Nets
     - Default-width segments over 2 um
     - Wire off met3 and met4
   * - pin, trunk and root
     - 7
     - 86
     - 0.0 um
   * - balancing cells
     - 359
     - 367
     - 194.0 um
   * - head buffers
     - 242
     - 3088
     - 140.7 um
   * - repeaters
     - 148
     - 325
     - 12.7 um
   * - upper inverters
     - 31
     - 83
     - 3.7 um
   * - region inverters
     - 79
     - 245
     - 20.5 um
   * - other tree nets (unit gates, gate copies, free branch)
     - 80
     - 391
     - 85.6 um

Every such net, with its default-width segments and its wire off met3 and met4 in um:

.. code-block:: text

   _000401_ 10 0.0; _000402_ 4 3.0; _000403_ 1 8.5; _000404_ 4 0.0; _000405_ 3 0.0; _000406_ 4 0.0
   _000407_ 5 0.0; _000408_ 4 0.0; _000409_ 4 0.0; clk 1 0.0; clock_branch0_head_0_out 3 0.0
   clock_branch0_head_10_out 1 0.0; clock_branch0_head_11_out 4 0.0
   clock_branch0_head_12_balance_31_out 1 0.0; clock_branch0_head_12_out 3 0.0
   clock_branch0_head_13_out 14 0.0; clock_branch0_head_15_balance_78_out 3 0.0
   clock_branch0_head_15_out 1 0.0; clock_branch0_head_16_balance_79_out 1 0.0
   clock_branch0_head_16_out 2 0.0; clock_branch0_head_17_out 4 0.0
   clock_branch0_head_19_balance_92_out 2 0.0; clock_branch0_head_19_out 15 0.0
   clock_branch0_head_1_balance_30_out 1 0.0; clock_branch0_head_1_out 10 0.0
   clock_branch0_head_20_out 13 0.0; clock_branch0_head_21_out 15 0.0
   clock_branch0_head_22_out 5 0.0; clock_branch0_head_23_out 8 0.0
   clock_branch0_head_24_out 10 0.0; clock_branch0_head_26_balance_108_out 0 3.0
   clock_branch0_head_26_out 15 0.0; clock_branch0_head_27_out 20 0.0
   clock_branch0_head_28_out 17 0.0; clock_branch0_head_29_out 9 0.0
   clock_branch0_head_2_out 11 0.0; clock_branch0_head_30_out 26 0.0
   clock_branch0_head_31_out 24 0.0; clock_branch0_head_33_out 8 0.0
   clock_branch0_head_34_out 15 0.0; clock_branch0_head_3_out 15 0.0
   clock_branch0_head_4_balance_48_out 0 7.8; clock_branch0_head_4_out 21 0.0
   clock_branch0_head_5_balance_32_out 0 7.8; clock_branch0_head_5_out 13 0.0
   clock_branch0_head_9_out 1 0.0; clock_branch0_leaf_49_balance_1637_out 1 0.0
   clock_branch0_leaf_65_balance_1245_balance_922_out 0 2.0; clock_branch0_region_13_out 1 0.0
   clock_branch0_region_15_out 16 2.1; clock_branch0_region_18_out 4 0.0
   clock_branch0_region_20_out 1 0.0; clock_branch0_region_25_out 1 0.0
   clock_branch0_region_28_out 1 0.0; clock_branch0_region_29_out 7 0.0
   clock_branch0_region_30_out 17 5.5; clock_branch0_region_37_out 1 0.0
   clock_branch0_region_60_out 1 0.0; clock_branch0_region_70_out 2 0.0
   clock_branch0_region_73_out 1 0.0; clock_branch0_region_76_out 2 0.0
   clock_branch0_repeater_36_out 3 0.0; clock_branch0_repeater_37_out 2 0.0
   clock_branch0_repeater_38_out 3 0.0; clock_branch0_repeater_43_out 2 0.0
   clock_branch0_repeater_44_out 2 0.0; clock_branch0_repeater_45_out 1 0.0
   clock_branch0_repeater_54_out 1 0.0; clock_branch0_repeater_5_out 1 0.0
   clock_branch0_upper_13_out 0 3.7; clock_branch0_upper_14_out 13 0.0
   clock_branch0_upper_6_out 1 0.0; clock_branch0_upper_8_out 2 0.0
   clock_branch1_head_0_out 12 0.0; clock_branch1_head_10_out 8 0.0
   clock_branch1_head_11_out 8 0.0; clock_branch1_head_12_out 1 0.0
   clock_branch1_head_1_out 19 0.0; clock_branch1_head_2_out 13 0.0
   clock_branch1_head_3_balance_53_out 1 0.0; clock_branch1_head_3_out 12 0.0
   clock_branch1_head_4_balance_33_out 0 3.9; clock_branch1_head_4_out 13 3.7
   clock_branch1_head_5_balance_1_out 2 0.0; clock_branch1_head_5_out 9 0.0
   clock_branch1_head_6_out 13 0.0; clock_branch1_head_7_out 12 0.0
   clock_branch1_head_8_out 16 0.0; clock_branch1_head_9_out 5 0.0
   clock_branch1_region_19_out 1 0.0; clock_branch1_region_25_out 1 0.0
   clock_branch1_repeater_55_out 1 0.0; clock_branch1_repeater_58_out 4 0.0
   clock_branch1_repeater_62_out 2 0.0; clock_branch1_repeater_66_out 1 0.0
   clock_branch1_repeater_74_out 2 0.0; clock_branch1_repeater_81_out 3 0.0
   clock_branch2_head_0_out 12 0.0; clock_branch2_head_10_out 18 0.0
   clock_branch2_head_1_out 5 3.4; clock_branch2_head_2_out 19 0.0
   clock_branch2_head_3_out 23 0.0; clock_branch2_head_4_out 4 0.0
   clock_branch2_head_5_out 10 0.0; clock_branch2_head_6_out 4 0.0; clock_branch2_head_7_out 6 0.0
   clock_branch2_head_8_out 22 0.0; clock_branch2_head_9_balance_13_out 4 0.0
   clock_branch2_head_9_out 9 0.0; clock_branch2_repeater_102_out 1 0.0
   clock_branch2_repeater_106_out 7 0.0; clock_branch2_repeater_108_out 1 0.0
   clock_branch2_repeater_109_out 1 0.0; clock_branch2_repeater_112_out 2 0.0
   clock_branch2_repeater_116_out 2 0.0; clock_branch2_repeater_119_out 1 0.0
   clock_branch3_head_0_balance_35_out 0 2.0; clock_branch3_head_0_out 19 0.0
   clock_branch3_head_10_balance_112_out 2 0.0; clock_branch3_head_10_out 7 0.0
   clock_branch3_head_11_balance_97_out 0 2.5; clock_branch3_head_11_out 12 0.0
   clock_branch3_head_12_balance_99_out 1 4.4; clock_branch3_head_12_out 13 0.0
   clock_branch3_head_13_out 15 0.0; clock_branch3_head_14_out 10 0.0
   clock_branch3_head_15_out 15 0.0; clock_branch3_head_18_out 23 0.0
   clock_branch3_head_19_out 22 0.0; clock_branch3_head_1_balance_34_out 0 2.5
   clock_branch3_head_1_out 7 0.0; clock_branch3_head_20_out 14 5.5
   clock_branch3_head_21_balance_98_out 0 2.2; clock_branch3_head_21_out 19 4.1
   clock_branch3_head_22_out 8 0.0; clock_branch3_head_23_out 4 0.0
   clock_branch3_head_25_out 1 0.0; clock_branch3_head_27_out 9 0.0
   clock_branch3_head_28_out 16 0.0; clock_branch3_head_29_out 19 0.0
   clock_branch3_head_2_balance_80_balance_9_out 0 2.1; clock_branch3_head_2_balance_80_out 2 0.0
   clock_branch3_head_30_out 15 0.0; clock_branch3_head_31_out 18 0.0
   clock_branch3_head_32_out 19 0.0; clock_branch3_head_33_out 15 0.0
   clock_branch3_head_34_out 23 0.0; clock_branch3_head_35_out 23 0.0
   clock_branch3_head_36_out 13 0.0; clock_branch3_head_37_out 13 0.0
   clock_branch3_head_38_out 15 0.0; clock_branch3_head_39_out 1 0.0
   clock_branch3_head_40_out 1 0.0; clock_branch3_head_42_out 1 0.0
   clock_branch3_head_43_out 6 0.0; clock_branch3_head_44_out 3 0.0
   clock_branch3_head_45_out 1 0.0; clock_branch3_head_46_out 15 0.0
   clock_branch3_head_47_out 18 2.8; clock_branch3_head_48_out 17 0.0
   clock_branch3_head_49_out 21 0.0; clock_branch3_head_4_out 17 0.0
   clock_branch3_head_50_out 10 3.7; clock_branch3_head_51_out 11 0.0
   clock_branch3_head_52_out 19 0.0; clock_branch3_head_53_out 14 3.2
   clock_branch3_head_54_out 19 0.0; clock_branch3_head_55_out 13 3.5
   clock_branch3_head_56_out 13 0.0; clock_branch3_head_57_out 17 0.0
   clock_branch3_head_58_out 8 3.5; clock_branch3_head_59_out 15 4.1
   clock_branch3_head_5_out 2 0.0; clock_branch3_head_60_out 13 0.0
   clock_branch3_head_61_out 19 3.2; clock_branch3_head_62_out 12 0.0
   clock_branch3_head_63_out 12 5.1; clock_branch3_head_64_out 12 0.0
   clock_branch3_head_65_out 13 0.0; clock_branch3_head_66_out 19 0.0
   clock_branch3_head_67_out 24 0.0; clock_branch3_head_68_out 19 0.0
   clock_branch3_head_69_out 15 0.0; clock_branch3_head_6_out 10 0.0
   clock_branch3_head_70_out 18 0.0; clock_branch3_head_71_out 24 0.0
   clock_branch3_head_7_out 17 3.2; clock_branch3_head_8_out 1 0.0
   clock_branch3_head_9_balance_114_out 1 0.0; clock_branch3_head_9_out 27 0.0
   clock_branch3_leaf_6_balance_315_out 0 3.0; clock_branch3_region_10_out 2 0.0
   clock_branch3_region_11_out 17 0.0; clock_branch3_region_147_out 1 0.0
   clock_branch3_region_161_out 1 0.0; clock_branch3_region_165_out 1 0.0
   clock_branch3_region_16_out 3 0.0; clock_branch3_region_18_out 2 0.0
   clock_branch3_region_195_out 1 0.0; clock_branch3_region_197_out 1 0.0
   clock_branch3_region_1_out 1 0.0; clock_branch3_region_20_out 5 0.0
   clock_branch3_region_212_out 2 0.0; clock_branch3_region_21_out 6 0.0
   clock_branch3_region_234_out 1 0.0; clock_branch3_region_24_out 3 0.0
   clock_branch3_region_28_out 2 0.0; clock_branch3_region_31_out 1 0.0
   clock_branch3_region_38_out 2 0.0; clock_branch3_region_8_out 3 0.0
   clock_branch3_repeater_126_out 7 0.0; clock_branch3_repeater_127_out 1 0.0
   clock_branch3_repeater_130_out 3 0.0; clock_branch3_repeater_132_out 2 0.0
   clock_branch3_repeater_134_out 4 0.0; clock_branch3_repeater_136_out 1 0.0
   clock_branch3_repeater_140_out 1 0.0; clock_branch3_repeater_141_out 1 0.0
   clock_branch3_repeater_145_out 1 0.0; clock_branch3_repeater_146_out 3 0.0
   clock_branch3_repeater_148_out 2 0.0; clock_branch3_repeater_150_out 1 0.0
   clock_branch3_repeater_152_out 3 3.2; clock_branch3_repeater_156_out 1 0.0
   clock_branch3_repeater_160_out 1 0.0; clock_branch3_repeater_162_out 2 0.0
   clock_branch3_repeater_166_out 2 0.0; clock_branch3_repeater_168_out 1 0.0
   clock_branch3_repeater_172_out 2 0.0; clock_branch3_repeater_175_out 1 0.0
   clock_branch3_repeater_178_out 1 0.0; clock_branch3_repeater_180_out 7 0.0
   clock_branch3_repeater_182_out 4 0.0; clock_branch3_repeater_186_out 2 0.0
   clock_branch3_repeater_194_out 2 0.0; clock_branch3_repeater_206_out 2 0.0
   clock_branch3_repeater_215_out 1 0.0; clock_branch3_repeater_224_out 2 0.0
   clock_branch3_repeater_227_out 1 0.0; clock_branch3_repeater_228_out 5 0.0
   clock_branch3_repeater_229_out 2 0.0; clock_branch3_repeater_230_out 3 0.0
   clock_branch3_repeater_235_out 1 0.0; clock_branch3_repeater_237_out 1 0.0
   clock_branch3_repeater_239_out 2 0.0; clock_branch3_repeater_240_out 1 0.0
   clock_branch3_repeater_243_out 1 0.0; clock_branch3_repeater_244_out 8 4.4
   clock_branch3_repeater_246_out 3 0.0; clock_branch3_repeater_262_out 1 0.0
   clock_branch3_repeater_266_out 3 0.0; clock_branch3_repeater_273_out 5 0.0
   clock_branch3_repeater_274_out 2 0.0; clock_branch3_repeater_278_out 10 0.0
   clock_branch3_repeater_282_out 1 0.0; clock_branch3_repeater_291_out 1 0.0
   clock_branch3_repeater_294_out 3 0.0; clock_branch3_repeater_299_out 2 0.0
   clock_branch3_repeater_306_out 3 0.0; clock_branch3_upper_106_out 1 0.0
   clock_branch3_upper_17_out 1 0.0; clock_branch3_upper_2_out 10 0.0
   clock_branch3_upper_74_out 1 0.0; clock_branch3_upper_83_out 1 0.0
   clock_branch3_upper_85_out 1 0.0; clock_branch3_upper_9_out 1 0.0
   clock_branch4_head_0_out 8 0.0; clock_branch4_head_1_balance_70_out 4 0.0
   clock_branch4_head_1_out 11 0.0; clock_branch4_head_2_out 2 0.0
   clock_branch4_head_3_out 13 0.0; clock_branch4_head_4_balance_69_out 1 0.0
   clock_branch4_head_4_out 6 0.0; clock_branch4_region_1_out 2 0.0
   clock_branch4_repeater_317_out 1 0.0; clock_branch5_head_0_out 15 0.0
   clock_branch5_head_1_out 13 3.2; clock_branch5_head_2_out 26 0.0
   clock_branch5_head_3_out 13 0.0; clock_branch5_head_4_out 18 0.0
   clock_branch5_repeater_328_out 3 0.0; clock_branch5_repeater_329_out 1 0.0
   clock_branch5_repeater_334_out 2 0.0; clock_branch6_head_0_balance_67_out 0 7.8
   clock_branch6_head_0_out 10 0.0; clock_branch6_head_1_out 1 0.0; clock_branch6_head_2_out 2 0.0
   clock_branch6_head_3_out 3 0.0; clock_branch6_head_5_out 24 0.0; clock_branch6_head_6_out 5 0.0
   clock_branch6_head_7_out 15 6.9; clock_branch6_head_8_out 6 0.0
   clock_branch6_repeater_346_out 1 0.0; clock_branch6_repeater_350_out 1 0.0
   clock_branch6_upper_3_out 1 0.0; clock_branch6_upper_5_out 1 0.0
   clock_branch7_head_0_balance_56_out 2 0.0; clock_branch7_head_0_out 8 0.0
   clock_branch7_head_10_out 13 0.0; clock_branch7_head_11_out 3 0.0
   clock_branch7_head_13_out 4 0.0; clock_branch7_head_14_balance_71_out 2 0.0
   clock_branch7_head_14_out 1 0.0; clock_branch7_head_16_out 3 0.0
   clock_branch7_head_17_out 10 0.0; clock_branch7_head_18_out 2 0.0
   clock_branch7_head_19_out 3 0.0; clock_branch7_head_1_balance_72_out 2 0.0
   clock_branch7_head_1_out 13 0.0; clock_branch7_head_20_out 13 0.0
   clock_branch7_head_21_out 11 0.0; clock_branch7_head_22_out 10 0.0
   clock_branch7_head_23_balance_90_out 2 0.0; clock_branch7_head_24_balance_91_out 2 0.0
   clock_branch7_head_24_out 7 0.0; clock_branch7_head_25_out 1 0.0
   clock_branch7_head_26_out 1 0.0; clock_branch7_head_2_out 2 0.0; clock_branch7_head_3_out 1 0.0
   clock_branch7_head_4_out 16 0.0; clock_branch7_head_5_out 12 0.0
   clock_branch7_head_6_out 13 0.0; clock_branch7_head_7_out 12 0.0
   clock_branch7_head_8_out 7 0.0; clock_branch7_head_9_out 7 0.0
   clock_branch7_leaf_34_balance_1578_out 1 0.0; clock_branch7_region_10_out 1 0.0
   clock_branch7_region_51_out 1 0.0; clock_branch7_region_56_out 1 0.0
   clock_branch7_region_63_out 2 0.0; clock_branch7_region_65_out 0 2.1
   clock_branch7_region_7_out 3 0.0; clock_branch7_region_81_out 1 0.0
   clock_branch7_region_83_out 2 0.0; clock_branch7_region_97_out 3 0.0
   clock_branch7_repeater_358_out 1 0.0; clock_branch7_repeater_368_out 2 0.0
   clock_branch7_repeater_369_out 2 0.0; clock_branch7_repeater_386_out 1 0.0
   clock_branch7_repeater_391_out 4 0.0; clock_branch7_upper_16_out 1 0.0
   clock_branch7_upper_20_out 1 0.0; clock_branch7_upper_28_out 1 0.0
   clock_branch7_upper_40_out 1 0.0; clock_branch8_head_0_out 7 0.0
   clock_branch8_head_10_out 3 0.0; clock_branch8_head_11_out 9 0.0
   clock_branch8_head_12_out 16 0.0; clock_branch8_head_13_out 16 0.0
   clock_branch8_head_14_out 12 0.0; clock_branch8_head_15_out 12 3.7
   clock_branch8_head_16_out 23 0.0; clock_branch8_head_17_out 16 3.7
   clock_branch8_head_18_out 20 5.5; clock_branch8_head_19_out 14 8.7
   clock_branch8_head_20_out 20 0.0; clock_branch8_head_21_out 18 0.0
   clock_branch8_head_22_out 18 0.0; clock_branch8_head_23_out 12 0.0
   clock_branch8_head_24_out 8 3.2; clock_branch8_head_25_out 15 0.0
   clock_branch8_head_26_out 15 0.0; clock_branch8_head_27_out 19 0.0
   clock_branch8_head_28_out 11 0.0; clock_branch8_head_29_balance_49_out 0 10.7
   clock_branch8_head_29_out 21 3.7; clock_branch8_head_2_balance_123_out 0 3.9
   clock_branch8_head_2_out 26 0.0; clock_branch8_head_30_out 20 0.0
   clock_branch8_head_31_balance_51_out 3 0.0; clock_branch8_head_31_out 21 0.0
   clock_branch8_head_32_out 11 0.0; clock_branch8_head_33_out 16 9.7
   clock_branch8_head_34_out 17 4.1; clock_branch8_head_35_out 16 0.0
   clock_branch8_head_36_out 16 0.0; clock_branch8_head_37_out 11 0.0
   clock_branch8_head_38_out 16 3.7; clock_branch8_head_39_out 21 0.0
   clock_branch8_head_3_out 21 0.0; clock_branch8_head_40_out 14 0.0
   clock_branch8_head_41_balance_43_out 2 0.0; clock_branch8_head_41_out 11 0.0
   clock_branch8_head_42_balance_42_out 2 0.0; clock_branch8_head_42_out 18 0.0
   clock_branch8_head_43_out 11 0.0; clock_branch8_head_44_out 23 0.0
   clock_branch8_head_45_balance_50_out 2 0.0; clock_branch8_head_45_out 10 3.2
   clock_branch8_head_46_out 15 4.1; clock_branch8_head_47_balance_55_out 0 4.9
   clock_branch8_head_47_out 15 3.7; clock_branch8_head_48_out 10 3.7
   clock_branch8_head_49_out 12 3.7; clock_branch8_head_4_out 22 0.0
   clock_branch8_head_50_out 10 0.0; clock_branch8_head_51_out 18 0.0
   clock_branch8_head_52_out 6 0.0; clock_branch8_head_53_balance_37_out 0 7.8
   clock_branch8_head_53_out 9 6.2; clock_branch8_head_54_out 18 0.0
   clock_branch8_head_55_balance_52_out 0 8.3; clock_branch8_head_55_out 26 0.0
   clock_branch8_head_56_out 12 0.0; clock_branch8_head_57_balance_62_out 0 3.9
   clock_branch8_head_57_out 12 0.0; clock_branch8_head_58_balance_64_out 1 0.0
   clock_branch8_head_58_out 6 3.2; clock_branch8_head_59_balance_63_out 1 0.0
   clock_branch8_head_59_out 22 4.1; clock_branch8_head_5_out 12 0.0
   clock_branch8_head_60_out 11 0.0; clock_branch8_head_61_out 6 0.0
   clock_branch8_head_62_out 17 0.0; clock_branch8_head_63_balance_60_out 2 0.0
   clock_branch8_head_63_out 20 0.0; clock_branch8_head_64_out 14 0.0
   clock_branch8_head_65_out 17 0.0; clock_branch8_head_66_out 14 0.0
   clock_branch8_head_67_balance_41_out 0 8.3; clock_branch8_head_67_out 10 0.0
   clock_branch8_head_68_out 14 0.0; clock_branch8_head_69_out 17 0.0
   clock_branch8_head_6_out 8 0.0; clock_branch8_head_7_out 25 0.0
   clock_branch8_head_8_out 22 0.0; clock_branch8_head_9_out 13 0.0
   clock_branch8_region_138_out 1 0.0; clock_branch8_region_13_out 2 0.0
   clock_branch8_region_171_out 1 0.0; clock_branch8_region_172_out 2 0.0
   clock_branch8_region_189_out 1 0.0; clock_branch8_region_192_out 1 0.0
   clock_branch8_region_240_out 1 0.0; clock_branch8_region_241_out 1 0.0
   clock_branch8_region_242_out 1 0.0; clock_branch8_region_244_out 1 0.0
   clock_branch8_region_251_out 1 0.0; clock_branch8_region_256_out 1 0.0
   clock_branch8_region_259_out 1 0.0; clock_branch8_region_262_out 5 0.0
   clock_branch8_region_263_out 20 0.0; clock_branch8_region_265_out 8 0.0
   clock_branch8_region_266_out 18 0.0; clock_branch8_region_267_out 5 0.0
   clock_branch8_region_269_out 17 0.0; clock_branch8_region_270_out 2 0.0
   clock_branch8_region_271_out 3 0.0; clock_branch8_region_274_out 4 0.0
   clock_branch8_region_275_out 0 6.2; clock_branch8_region_276_out 1 2.4
   clock_branch8_region_278_out 2 0.0; clock_branch8_region_279_out 5 0.0
   clock_branch8_region_280_out 2 0.0; clock_branch8_region_285_out 1 0.0
   clock_branch8_region_288_out 0 2.2; clock_branch8_region_32_out 2 0.0
   clock_branch8_region_34_out 1 0.0; clock_branch8_region_46_out 1 0.0
   clock_branch8_region_4_out 1 0.0; clock_branch8_repeater_404_out 2 0.0
   clock_branch8_repeater_405_out 1 0.0; clock_branch8_repeater_407_out 3 0.0
   clock_branch8_repeater_409_out 1 0.0; clock_branch8_repeater_410_out 2 0.0
   clock_branch8_repeater_411_out 1 0.0; clock_branch8_repeater_418_out 1 0.0
   clock_branch8_repeater_420_out 2 0.0; clock_branch8_repeater_424_out 1 0.0
   clock_branch8_repeater_429_out 1 0.0; clock_branch8_repeater_431_out 2 0.0
   clock_branch8_repeater_442_out 1 0.0; clock_branch8_repeater_444_out 2 0.0
   clock_branch8_repeater_446_out 1 0.0; clock_branch8_repeater_456_out 2 0.0
   clock_branch8_repeater_459_out 1 0.0; clock_branch8_repeater_460_out 2 0.0
   clock_branch8_repeater_464_out 2 0.0; clock_branch8_repeater_465_out 2 0.0
   clock_branch8_repeater_467_out 1 0.0; clock_branch8_repeater_470_out 3 0.0
   clock_branch8_repeater_472_out 3 0.0; clock_branch8_repeater_473_out 2 0.0
   clock_branch8_repeater_476_out 1 0.0; clock_branch8_repeater_478_out 1 0.0
   clock_branch8_repeater_480_out 2 0.0; clock_branch8_repeater_484_out 2 0.0
   clock_branch8_repeater_488_out 6 0.0; clock_branch8_repeater_492_out 1 0.0
   clock_branch8_repeater_493_out 1 0.0; clock_branch8_repeater_496_out 1 0.0
   clock_branch8_repeater_500_out 4 0.0; clock_branch8_repeater_501_out 4 0.0
   clock_branch8_repeater_502_out 4 0.0; clock_branch8_repeater_504_out 2 0.0
   clock_branch8_repeater_507_out 1 0.0; clock_branch8_repeater_513_out 2 0.0
   clock_branch8_repeater_518_out 1 0.0; clock_branch8_repeater_520_out 2 0.0
   clock_branch8_repeater_521_out 1 0.0; clock_branch8_repeater_530_out 5 0.0
   clock_branch8_repeater_531_out 3 0.0; clock_branch8_repeater_539_out 3 0.0
   clock_branch8_repeater_543_out 1 0.0; clock_branch8_repeater_550_out 4 0.0
   clock_branch8_repeater_551_out 1 0.0; clock_branch8_repeater_552_out 5 0.0
   clock_branch8_repeater_553_out 1 0.0; clock_branch8_repeater_555_out 1 0.0
   clock_branch8_repeater_556_out 1 0.0; clock_branch8_repeater_557_out 1 0.0
   clock_branch8_repeater_560_out 1 0.0; clock_branch8_repeater_561_out 2 0.0
   clock_branch8_repeater_562_out 14 0.0; clock_branch8_repeater_564_out 3 0.0
   clock_branch8_repeater_565_out 1 0.0; clock_branch8_repeater_566_out 5 0.0
   clock_branch8_upper_114_out 2 0.0; clock_branch8_upper_137_out 2 0.0
   clock_branch8_upper_138_out 19 0.0; clock_branch8_upper_140_out 6 0.0
   clock_branch8_upper_141_out 4 0.0; clock_branch8_upper_143_out 1 0.0
   clock_branch8_upper_14_out 1 0.0; clock_branch8_upper_26_out 1 0.0
   clock_branch8_upper_29_out 1 0.0; clock_branch8_upper_30_out 1 0.0
   clock_branch8_upper_65_out 1 0.0; clock_branch8_upper_77_out 1 0.0
   clock_branch8_upper_86_out 2 0.0; clock_branch8_upper_96_out 3 0.0
   clock_branch9_head_0_out 13 0.0; clock_branch9_head_10_balance_87_out 3 0.0
   clock_branch9_head_11_balance_128_out 0 2.1; clock_branch9_head_11_out 5 0.0
   clock_branch9_head_12_out 13 0.0; clock_branch9_head_13_out 13 0.0
   clock_branch9_head_14_out 9 0.0; clock_branch9_head_1_out 19 0.0
   clock_branch9_head_2_out 18 0.0; clock_branch9_head_3_out 12 0.0
   clock_branch9_head_4_out 16 0.0; clock_branch9_head_5_out 16 3.7
   clock_branch9_head_6_out 25 0.0; clock_branch9_head_7_out 15 0.0
   clock_branch9_head_8_out 27 0.0; clock_branch9_head_9_balance_88_out 1 0.0
   clock_branch9_head_9_out 26 0.0; clock_branch9_region_23_out 3 0.0
   clock_branch9_region_4_out 1 0.0; clock_branch9_repeater_569_out 1 0.0
   clock_branch9_repeater_572_out 1 0.0; clock_branch9_repeater_576_out 5 0.0
   clock_branch9_repeater_578_out 1 0.0; clock_branch9_repeater_580_out 1 5.1
   clock_branch9_repeater_582_out 1 0.0; clock_branch9_repeater_584_out 1 0.0
   clock_branch9_repeater_585_out 1 0.0; clock_branch9_repeater_594_out 2 0.0
   clock_branch9_repeater_596_out 2 0.0; clock_free_head_copy_1_out 7 2.5
   clock_free_head_out 11 0.0; clock_trunk_root_1_out 26 0.0; clock_trunk_root_2_out 9 0.0
   clock_trunk_root_3_out 7 0.0; clock_trunk_root_4_out 10 0.0; clock_trunk_root_5_out 12 0.0
   clock_trunk_root_out 21 0.0; clockgate$_100_copy_3_balance_124_out 1 0.0
   clockgate$_101_copy_8_balance_1761_out 1 0.0; clockgate$_102_copy_7_balance_1589_out 1 0.0
   clockgate$_104_copy_2_balance_988_out 2 0.0; clockgate$_104_copy_7_balance_815_out 1 0.0
   clockgate$_105_copy_9_balance_860_out 1 0.0; clockgate$_106_copy_4_balance_1500_out 1 0.0
   clockgate$_107_balance_1505_out 1 0.0; clockgate$_107_copy_5_balance_1759_out 1 0.0
   clockgate$_114_balance_645_out 1 0.0; clockgate$_114_copy_1_balance_680_out 1 0.0
   clockgate$_116_copy_3_balance_1009_out 1 0.0; clockgate$_119_copy_5_balance_1767_out 1 0.0
   clockgate$_120_balance_673_out 1 0.0; clockgate$_120_copy_5_balance_806_out 1 0.0
   clockgate$_123_balance_642_out 1 0.0; clockgate$_124_copy_2_balance_105_out 1 0.0
   clockgate$_126_balance_644_out 1 0.0; clockgate$_126_copy_2_balance_639_out 1 0.0
   clockgate$_126_copy_4_balance_685_out 1 0.0
   clockgate$_128_copy_6_balance_1540_balance_1026_out 1 0.0
   clockgate$_129_copy_2_balance_649_out 1 0.0; clockgate$_129_copy_5_balance_687_out 1 0.0
   clockgate$_129_copy_8_balance_1002_out 2 0.0; clockgate$_130_balance_796_out 1 0.0
   clockgate$_134_copy_3_balance_1014_out 1 0.0; clockgate$_135_copy_6_balance_1580_out 1 0.0
   clockgate$_138_copy_10_balance_819_out 1 0.0; clockgate$_138_copy_5_balance_205_out 1 0.0
   clockgate$_13_balance_1646_out 1 0.0; clockgate$_13_copy_1_balance_1648_out 1 0.0
   clockgate$_13_copy_2_balance_1650_out 1 0.0; clockgate$_141_copy_4_balance_851_out 2 0.0
   clockgate$_149_copy_1_balance_745_out 1 0.0; clockgate$_165_copy_10_balance_83_out 1 0.0
   clockgate$_165_copy_12_balance_85_out 1 0.0; clockgate$_166_copy_6_balance_400_out 1 0.0
   clockgate$_167_copy_11_balance_1414_out 1 0.0; clockgate$_170_copy_2_balance_674_out 1 0.0
   clockgate$_176_balance_243_out 1 0.0; clockgate$_177_balance_242_out 1 0.0
   clockgate$_17_copy_2_split_15_balance_1655_out 2 0.0
   clockgate$_17_copy_5_balance_1142_out 1 0.0; clockgate$_180_split_16_balance_249_out 0 2.1
   clockgate$_182_copy_2_balance_1127_out 1 0.0; clockgate$_184_balance_245_out 1 0.0
   clockgate$_191_copy_4_balance_1111_out 1 0.0; clockgate$_194_balance_240_out 0 3.7
   clockgate$_196_copy_2_balance_1114_out 0 2.0; clockgate$_1_balance_1951_out 1 0.0
   clockgate$_202_copy_1_balance_230_out 1 0.0; clockgate$_203_copy_1_balance_229_out 1 0.0
   clockgate$_203_copy_2_balance_1633_out 2 0.0; clockgate$_204_split_34_balance_260_out 0 2.0
   clockgate$_205_split_35_balance_261_out 1 0.0; clockgate$_218_copy_1_balance_1122_out 1 0.0
   clockgate$_21_copy_4_balance_1657_out 1 0.0; clockgate$_220_split_44_balance_251_out 1 0.0
   clockgate$_222_copy_1_balance_1620_out 2 0.0; clockgate$_222_copy_2_balance_1616_out 2 0.0
   clockgate$_225_copy_1_balance_1618_out 1 0.0; clockgate$_227_copy_2_balance_1626_out 1 0.0
   clockgate$_228_copy_2_balance_1623_balance_1085_out 1 0.0
   clockgate$_228_copy_2_balance_1623_out 2 0.0; clockgate$_228_copy_3_balance_1104_out 0 2.1
   clockgate$_229_copy_1_balance_1628_out 1 0.0
   clockgate$_229_copy_2_balance_1640_balance_1100_out 1 0.0
   clockgate$_229_copy_2_balance_1640_out 2 0.0; clockgate$_231_copy_4_balance_1206_out 2 0.0
   clockgate$_249_copy_4_split_166_balance_560_out 1 0.0
   clockgate$_249_copy_5_balance_1345_out 1 0.0; clockgate$_265_balance_410_out 1 0.0
   clockgate$_266_copy_9_balance_664_out 1 0.0; clockgate$_271_copy_6_balance_1372_out 1 0.0
   clockgate$_271_copy_7_balance_1379_out 1 0.0; clockgate$_277_copy_1_balance_500_out 1 0.0
   clockgate$_281_balance_418_out 1 0.0; clockgate$_282_copy_3_balance_643_out 1 0.0
   clockgate$_285_copy_2_balance_549_out 1 0.0; clockgate$_286_copy_7_balance_680_out 1 0.0
   clockgate$_28_copy_4_balance_1591_balance_1066_out 1 0.0
   clockgate$_294_copy_10_balance_1221_out 1 0.0; clockgate$_294_copy_9_balance_1240_out 1 0.0
   clockgate$_297_copy_9_balance_544_out 0 3.7; clockgate$_298_balance_442_out 1 0.0
   clockgate$_29_copy_1_balance_1656_out 1 0.0; clockgate$_29_copy_2_balance_878_out 1 0.0
   clockgate$_302_balance_366_out 1 0.0; clockgate$_302_copy_9_balance_1238_out 2 0.0
   clockgate$_303_copy_8_balance_730_out 1 0.0; clockgate$_311_copy_10_balance_914_out 1 0.0
   clockgate$_313_copy_7_balance_526_out 1 0.0; clockgate$_314_copy_1_balance_615_out 1 0.0
   clockgate$_316_copy_7_balance_777_out 1 0.0; clockgate$_317_copy_2_balance_467_out 1 0.0
   clockgate$_31_copy_4_balance_1596_out 1 0.0; clockgate$_31_copy_5_balance_1747_out 1 0.0
   clockgate$_325_copy_6_balance_579_out 1 0.0; clockgate$_337_copy_7_balance_523_out 2 0.0
   clockgate$_339_copy_9_balance_922_out 1 0.0; clockgate$_341_copy_10_balance_583_out 1 0.0
   clockgate$_342_balance_609_out 1 0.0; clockgate$_349_balance_1260_out 1 0.0
   clockgate$_358_copy_6_balance_1197_out 1 0.0; clockgate$_359_copy_2_balance_1477_out 1 0.0
   clockgate$_362_copy_8_balance_1246_out 1 0.0; clockgate$_366_copy_2_balance_482_out 1 0.0
   clockgate$_367_copy_4_balance_916_out 1 0.0; clockgate$_36_copy_5_balance_1807_out 1 0.0
   clockgate$_374_copy_8_balance_1183_out 1 0.0; clockgate$_375_copy_7_balance_917_out 1 0.0
   clockgate$_37_copy_1_balance_845_out 1 0.0; clockgate$_385_copy_10_balance_723_out 1 0.0
   clockgate$_392_copy_8_balance_617_out 1 0.0; clockgate$_396_copy_10_balance_1679_out 1 0.0
   clockgate$_39_balance_1528_balance_1018_out 1 0.0; clockgate$_39_copy_3_balance_817_out 1 0.0
   clockgate$_40_copy_4_balance_1736_out 1 0.0; clockgate$_410_copy_4_balance_585_out 1 0.0
   clockgate$_41_copy_1_balance_1559_out 2 0.0; clockgate$_422_copy_3_balance_670_out 1 0.0
   clockgate$_429_balance_1346_out 1 0.0; clockgate$_429_copy_6_balance_1204_out 1 0.0
   clockgate$_432_copy_7_balance_763_out 1 0.0; clockgate$_434_copy_4_balance_581_out 1 0.0
   clockgate$_435_copy_4_balance_1481_out 1 0.0; clockgate$_441_copy_4_balance_479_out 1 0.0
   clockgate$_44_copy_2_balance_812_out 1 0.0; clockgate$_454_copy_12_balance_623_out 1 0.0
   clockgate$_456_copy_10_balance_2015_out 1 0.0; clockgate$_458_copy_3_balance_627_out 1 0.0
   clockgate$_461_copy_12_balance_737_out 1 0.0; clockgate$_461_copy_3_balance_390_out 1 0.0
   clockgate$_463_copy_6_balance_908_out 1 0.0; clockgate$_465_copy_6_balance_354_out 1 0.0
   clockgate$_466_copy_8_balance_614_balance_438_out 1 0.0
   clockgate$_466_copy_8_balance_614_out 2 0.0; clockgate$_467_copy_6_balance_904_out 1 0.0
   clockgate$_469_copy_6_balance_401_out 1 0.0; clockgate$_46_balance_1544_out 1 0.0
   clockgate$_46_copy_5_balance_1737_out 0 2.2; clockgate$_471_copy_4_balance_1369_out 1 0.0
   clockgate$_481_copy_1_balance_1251_out 1 0.0; clockgate$_488_copy_1_balance_1254_out 1 0.0
   clockgate$_508_copy_6_balance_152_out 1 0.0; clockgate$_512_copy_10_balance_1632_out 1 0.0
   clockgate$_513_copy_4_balance_76_out 1 0.0; clockgate$_51_copy_9_balance_1688_out 1 0.0
   clockgate$_535_balance_517_out 1 0.0; clockgate$_535_copy_4_balance_35_out 0 2.5
   clockgate$_535_copy_5_balance_524_out 0 3.7; clockgate$_535_copy_7_balance_159_out 1 0.0
   clockgate$_539_copy_2_balance_20_out 0 3.7; clockgate$_539_copy_3_balance_34_out 0 2.1
   clockgate$_539_copy_4_balance_530_out 1 0.0; clockgate$_539_copy_5_balance_537_out 1 0.0
   clockgate$_539_copy_7_balance_153_out 2 0.0; clockgate$_543_copy_5_balance_26_out 1 0.0
   clockgate$_545_copy_4_balance_1869_out 1 0.0; clockgate$_54_balance_1535_out 2 0.0
   clockgate$_550_copy_1_balance_508_out 1 0.0; clockgate$_550_copy_7_balance_167_out 1 0.0
   clockgate$_551_copy_7_balance_160_out 1 0.0; clockgate$_551_copy_8_balance_841_out 1 0.0
   clockgate$_555_copy_5_balance_533_out 2 0.0; clockgate$_555_copy_7_balance_154_out 1 0.0
   clockgate$_555_copy_8_balance_843_out 1 0.0; clockgate$_557_balance_1194_out 1 0.0
   clockgate$_559_copy_4_balance_532_out 1 0.0; clockgate$_563_copy_4_balance_32_out 0 3.7
   clockgate$_567_balance_39_out 1 0.0; clockgate$_567_copy_5_balance_531_out 1 0.0
   clockgate$_567_copy_8_balance_152_out 1 0.0; clockgate$_569_balance_1199_out 1 0.0
   clockgate$_571_copy_5_balance_28_out 0 3.7; clockgate$_574_copy_3_balance_17_out 1 0.0
   clockgate$_579_copy_2_balance_29_out 1 0.0; clockgate$_583_copy_7_balance_164_out 1 0.0
   clockgate$_585_balance_1200_out 1 0.0; clockgate$_587_balance_6_out 1 0.0
   clockgate$_587_copy_2_balance_25_out 1 0.0; clockgate$_587_copy_8_balance_157_out 1 0.0
   clockgate$_588_copy_1_balance_181_out 1 0.0; clockgate$_591_copy_2_balance_23_out 0 2.1
   clockgate$_591_copy_4_balance_631_out 1 0.0; clockgate$_591_copy_5_balance_526_out 0 4.4
   clockgate$_591_copy_6_balance_535_out 0 4.8; clockgate$_591_copy_8_balance_161_out 1 0.0
   clockgate$_595_balance_18_out 1 0.0; clockgate$_595_copy_8_balance_844_out 0 3.7
   clockgate$_595_copy_9_balance_534_out 0 4.8; clockgate$_59_copy_3_balance_875_out 1 0.0
   clockgate$_602_copy_2_balance_130_out 1 0.0; clockgate$_603_copy_6_balance_1262_out 1 0.0
   clockgate$_604_copy_3_balance_927_out 1 0.0; clockgate$_606_balance_912_out 1 0.0
   clockgate$_607_copy_1_balance_848_out 1 0.0
   clockgate$_607_copy_1_split_120_balance_852_out 1 0.0
   clockgate$_60_copy_6_balance_1066_out 1 0.0; clockgate$_610_copy_3_balance_1046_out 1 0.0
   clockgate$_611_balance_1043_out 1 0.0; clockgate$_611_copy_1_balance_1051_out 1 0.0
   clockgate$_614_copy_1_balance_1035_out 1 0.0; clockgate$_615_copy_4_balance_1052_out 1 0.0
   clockgate$_62_copy_5_balance_1572_out 2 0.0; clockgate$_634_copy_5_balance_830_out 1 0.0
   clockgate$_639_copy_6_balance_1670_out 1 0.0
   clockgate$_63_copy_7_balance_1100_balance_826_out 2 0.0
   clockgate$_63_copy_8_balance_1744_out 1 0.0; clockgate$_64_balance_754_out 1 0.0
   clockgate$_66_balance_1649_out 1 0.0; clockgate$_670_copy_4_balance_833_out 1 0.0
   clockgate$_690_balance_4_out 1 0.0; clockgate$_69_copy_1_balance_1437_out 1 0.0
   clockgate$_6_copy_3_balance_1939_out 1 0.0; clockgate$_708_copy_2_balance_1673_out 1 0.0
   clockgate$_70_copy_2_balance_1562_out 1 0.0; clockgate$_716_copy_8_balance_159_out 1 0.0
   clockgate$_718_copy_5_balance_89_out 1 0.0; clockgate$_721_copy_4_balance_164_out 1 0.0
   clockgate$_723_copy_2_balance_565_out 1 0.0; clockgate$_729_copy_4_balance_570_out 1 0.0
   clockgate$_72_copy_1_balance_1436_out 1 0.0; clockgate$_732_copy_12_balance_274_out 1 0.0
   clockgate$_732_copy_9_balance_314_out 1 0.0; clockgate$_734_copy_13_balance_1432_out 1 0.0
   clockgate$_754_balance_1285_out 1 0.0; clockgate$_758_copy_2_balance_1319_out 1 0.0
   clockgate$_783_copy_7_balance_1466_out 1 0.0; clockgate$_78_copy_4_balance_1535_out 1 0.0
   clockgate$_790_copy_3_balance_1009_out 1 0.0; clockgate$_790_copy_7_balance_1488_out 1 0.0
   clockgate$_798_copy_4_balance_1481_out 1 0.0; clockgate$_802_copy_3_balance_1282_out 1 0.0
   clockgate$_818_copy_7_balance_1011_out 1 0.0; clockgate$_823_copy_3_balance_1387_out 1 0.0
   clockgate$_82_copy_4_balance_873_out 1 0.0; clockgate$_835_copy_9_balance_1904_out 1 0.0
   clockgate$_854_copy_7_balance_108_out 1 0.0; clockgate$_854_copy_8_balance_1485_out 1 0.0
   clockgate$_855_copy_6_balance_978_out 1 0.0; clockgate$_859_copy_9_balance_1923_out 1 0.0
   clockgate$_862_copy_1_balance_1441_out 1 0.0; clockgate$_868_copy_3_balance_1129_out 1 0.0
   clockgate$_874_copy_3_balance_1412_out 1 0.0; clockgate$_878_copy_2_balance_1426_out 1 0.0
   clockgate$_882_copy_7_balance_1517_out 1 0.0; clockgate$_88_copy_3_balance_872_out 1 0.0
   clockgate$_898_balance_1279_out 1 0.0; clockgate$_90_balance_1466_out 1 0.0
   clockgate$_911_copy_12_balance_1311_out 2 0.0; clockgate$_92_copy_6_balance_174_out 1 0.0
   clockgate$_92_copy_7_balance_121_out 1 0.0; clockgate$_93_copy_7_balance_1504_out 1 0.0
   clockgate$_942_copy_2_balance_1510_out 1 0.0; clockgate$_946_copy_4_balance_1302_out 1 0.0
   clockgate$_954_copy_4_balance_1320_out 1 0.0; clockgate$_963_copy_1_balance_273_out 0 3.0
   clockgate$_963_copy_2_balance_294_out 1 0.0; clockgate$_963_copy_4_balance_302_out 1 0.0
   clockgate$_965_balance_235_out 1 0.0; clockgate$_965_copy_2_balance_297_out 1 0.0
   clockgate$_965_copy_4_balance_298_out 0 5.2; clockgate$_965_split_161_balance_243_out 0 3.7
   clockgate$_967_copy_3_balance_267_out 1 0.0; clockgate$_967_copy_6_balance_295_out 1 0.0
   clockgate$_969_balance_218_out 0 2.5; clockgate$_969_copy_3_balance_264_out 1 0.0
   clockgate$_970_copy_2_balance_313_out 2 0.0; clockgate$_971_copy_3_balance_258_out 1 0.0
   clockgate$_973_copy_3_balance_260_out 1 0.0
   clockgate$_973_copy_7_balance_284_balance_285_out 0 2.5
   clockgate$_973_copy_8_balance_254_out 1 0.0; clockgate$_975_copy_8_balance_257_out 1 0.0
   clockgate$_977_copy_3_balance_270_out 0 2.3
   clockgate$_977_copy_6_balance_244_balance_276_out 1 0.0
   clockgate$_977_copy_6_balance_244_out 1 0.0; clockgate$_977_copy_7_balance_309_out 1 0.0
   clockgate$_977_copy_8_balance_261_out 1 0.0
   clockgate$_979_copy_9_balance_247_balance_278_out 1 0.0
   clockgate$_979_copy_9_balance_247_out 2 0.0; clockgate$_97_copy_6_balance_1685_out 1 0.0
   clockgate$_981_copy_1_balance_238_out 1 0.0; clockgate$_981_copy_6_balance_248_out 1 0.0
   clockgate$_981_copy_7_balance_271_out 1 0.0; clockgate$_983_balance_222_balance_271_out 1 0.0
   clockgate$_983_balance_222_out 1 0.0; clockgate$_983_copy_3_balance_275_out 1 0.0
   clockgate$_985_copy_3_balance_273_out 1 0.0; clockgate$_985_copy_6_balance_311_out 1 0.0
   clockgate$_986_balance_211_out 1 0.0; clockgate$_987_copy_5_balance_219_out 1 0.0
   clockgate$_987_copy_7_split_165_balance_282_out 1 0.0
   clockgate$_989_copy_2_balance_223_out 2 0.0; clockgate$_989_copy_4_balance_292_out 1 0.0
   clockgate$_989_copy_5_balance_209_out 1 0.0; clockgate$_98_copy_7_balance_1588_out 1 0.0
   u_cache_gate.u_cell_balance_1_out 0 4.1; u_cache_gate.u_cell_copy_10_balance_7_out 3 0.0
   u_cache_gate.u_cell_copy_10_out 6 4.6; u_cache_gate.u_cell_copy_11_out 3 2.1
   u_cache_gate.u_cell_copy_1_balance_3_out 0 2.1; u_cache_gate.u_cell_copy_1_out 5 0.0
   u_cache_gate.u_cell_copy_4_out 4 0.0; u_cache_gate.u_cell_copy_6_out 2 0.0
   u_cache_gate.u_cell_copy_7_out 2 0.0; u_cache_gate.u_cell_copy_9_balance_15_out 2 0.0
   u_cache_gate.u_cell_copy_9_out 6 0.0; u_lookup_gate.u_cell_copy_1_out 4 2.5
   u_lookup_gate.u_cell_copy_2_out 6 0.0; u_lookup_gate.u_cell_copy_3_out 6 0.0
   u_lookup_gate.u_cell_copy_4_out 0 2.5; u_mgr_gate.u_cell_copy_1_out 11 0.0
   u_mgr_gate.u_cell_copy_2_out 3 0.0; u_mgr_gate.u_cell_copy_3_out 3 0.0
   u_read_gate.u_cell_copy_10_out 7 0.0; u_read_gate.u_cell_copy_11_out 14 0.0
   u_read_gate.u_cell_copy_12_out 8 0.0; u_read_gate.u_cell_copy_13_out 3 2.1
   u_read_gate.u_cell_copy_14_out 4 0.0; u_read_gate.u_cell_copy_15_out 4 0.0
   u_read_gate.u_cell_copy_16_out 5 0.0; u_read_gate.u_cell_copy_17_out 4 0.0
   u_read_gate.u_cell_copy_18_out 9 0.0; u_read_gate.u_cell_copy_19_out 3 0.0
   u_read_gate.u_cell_copy_20_out 3 7.2; u_read_gate.u_cell_copy_22_out 1 0.0
   u_read_gate.u_cell_copy_23_out 12 0.0; u_read_gate.u_cell_copy_2_out 4 3.7
   u_read_gate.u_cell_copy_4_out 4 0.0; u_read_gate.u_cell_copy_5_out 3 0.0
   u_read_gate.u_cell_copy_6_out 5 0.0; u_read_gate.u_cell_copy_7_out 3 0.0
   u_read_gate.u_cell_copy_8_out 1 0.0; u_read_gate.u_cell_copy_9_out 4 0.0
   u_regs_gate.u_cell_balance_14_out 3 0.0; u_regs_gate.u_cell_copy_1_out 6 0.0
   u_sub_gate.u_cell_copy_1_out 3 0.0; u_sweep_gate.u_cell_copy_1_out 2 2.1
   u_sweep_gate.u_cell_copy_2_balance_12_out 2 0.0; u_sweep_gate.u_cell_copy_2_out 5 0.0
   u_tracker_gate.u_cell_copy_1_balance_22_out 0 4.6; u_tracker_gate.u_cell_copy_1_out 2 0.0
   u_tracker_gate.u_cell_copy_2_out 1 0.0; u_tracker_gate.u_cell_copy_3_out 1 4.8
   u_tracker_gate.u_cell_copy_4_out 3 0.0; u_tracker_gate.u_cell_copy_5_out 4 0.0
   u_tracker_gate.u_cell_copy_6_out 7 0.0; u_tracker_gate.u_cell_copy_7_balance_10_out 2 0.0
   u_tracker_gate.u_cell_copy_7_out 6 0.0; u_tracker_gate.u_cell_copy_8_balance_9_out 1 0.0
   u_tracker_gate.u_cell_copy_8_out 2 2.0; u_write_gate.u_cell_balance_2_out 1 0.0
   u_write_gate.u_cell_copy_10_out 4 0.0; u_write_gate.u_cell_copy_11_out 7 0.0
   u_write_gate.u_cell_copy_12_out 5 0.0; u_write_gate.u_cell_copy_13_out 1 0.0
   u_write_gate.u_cell_copy_14_out 8 0.0; u_write_gate.u_cell_copy_15_out 7 0.0
   u_write_gate.u_cell_copy_16_out 11 0.0; u_write_gate.u_cell_copy_17_out 2 13.7
   u_write_gate.u_cell_copy_18_out 6 0.0; u_write_gate.u_cell_copy_19_out 6 0.0
   u_write_gate.u_cell_copy_1_out 7 4.4; u_write_gate.u_cell_copy_20_out 5 2.5
   u_write_gate.u_cell_copy_21_out 4 3.5; u_write_gate.u_cell_copy_22_out 7 0.0
   u_write_gate.u_cell_copy_23_balance_6_out 2 0.0; u_write_gate.u_cell_copy_23_out 0 2.1
   u_write_gate.u_cell_copy_2_out 3 3.5; u_write_gate.u_cell_copy_3_out 0 3.7
   u_write_gate.u_cell_copy_4_out 5 0.0; u_write_gate.u_cell_copy_5_balance_28_out 0 6.1
   u_write_gate.u_cell_copy_5_out 13 0.0; u_write_gate.u_cell_copy_6_out 20 0.0
   u_write_gate.u_cell_copy_7_out 1 2.1; u_write_gate.u_cell_copy_8_out 3 2.5
   u_write_gate.u_cell_copy_9_out 5 0.0
