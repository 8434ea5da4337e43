Long-life grade evidence
========================

Written by ``scripts/long_life_excerpt.py`` from the whole sign-off of the layout built from
a clean checkout of commit 41a4974 (folders ``timing/func`` and ``timing/shift`` of that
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
     - ``rst_n`` to ``u_core_reset.meta`` (group asynchronous); the worst path in group clk is ``u_sweep.sweep_next[6]`` to ``u_tracker.ar_below_watermark`` at +0.547 ns
     - +0.387 ns
   * - func, ss, hold
     - ``rst_n`` to ``u_core_reset.released`` (group asynchronous)
     - +0.335 ns
   * - func, ff, hold
     - ``u_lookup.s3_addr[26]`` to ``u_lookup.s4_addr[26]`` (group clk)
     - +0.098 ns
   * - shift, ss, setup
     - ``u_reg_port.req`` to ``u_regs.u_req_sync.meta`` (group path delay); the worst path in group clk is ``u_check_cache.u_check_data0.u_macro`` to ``u_check_cache.u_check_data0.p1_rdata[14]`` at +16.910 ns
     - +9.072 ns
   * - shift, ss, hold
     - ``rst_n`` to ``u_core_reset.released`` (group asynchronous)
     - +0.335 ns
   * - shift, ff, hold
     - ``u_lookup.s3_addr[26]`` to ``u_lookup.s4_addr[26]`` (group clk)
     - +0.098 ns

Summary lines of the worst setup path at ss and hold paths at ss and ff in functional mode,
from ``setup.rpt`` and ``hold.rpt``:

.. code-block:: text

   setup at ss_100C_1v60
   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_core_reset.meta$_DFF_PN0_
   Path Group: asynchronous
                                -0.3750   14.9136   clock uncertainty
                                 0.0000   14.9136   clock reconvergence pessimism
                                 0.4221   15.3357   library recovery time
                                          15.3357   data required time
                                         -14.9490   data arrival time
                                           0.3867   slack (MET)

   hold at ss_100C_1v60
   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_core_reset.released$_DFF_PN0_
   Path Group: asynchronous
                                 0.0500    3.3017   clock uncertainty
                                 0.0000    3.3017   clock reconvergence pessimism
                                 0.6033    3.9050   library removal time
                                           3.9050   data required time
                                          -4.2399   data arrival time
                                           0.3350   slack (MET)

   hold at ff_n40C_1v95
   Startpoint: u_lookup.s3_addr[26]$_DFFE_PP_
   Endpoint: u_lookup.s4_addr[26]$_DFFE_PP_
   Path Group: clk
                                 0.0500    1.2964   clock uncertainty
                                -0.1422    1.1542   clock reconvergence pessimism
                                -0.0406    1.1136   library hold time
                                           1.1136   data required time
                                          -1.2113   data arrival time
                                           0.0976   slack (MET)

Trunk rule
----------

The project's clock check (``scripts/check_clocks.tcl``) read the same layout at ss_100C_1v60.
Trunk nets, the clock nets above the leaf nets, carry the rule ``clock_trunk``: met3 and met4 at
0.6 and 0.6 um width and 0.6 and 0.6 um spacing.
The allowance is a single segment of up to 2 um off the rule's width or off met3 and met4, for
the router's way into a pin. The check's lines:

.. code-block:: text

   clk trunk: 6196 nets, 553489 um of wire: met4 227576 um, met3 319721 um, met2 3854 um, met1 2337 um
   FAIL 532 trunk nets have segments on met3 and met4 at the default width over 2.0 um: {clk (2)} {clock_trunk_root_out (11)} {clock_trunk_root_1_out (12)} {clock_trunk_root_2_out (11)} {clock_trunk_root_3_out (4)} {clock_trunk_root_4_out (8)} {clock_trunk_root_5_out (7)} {_000403_ (6)} ...
   FAIL 141 of 6196 trunk nets run 695 um off met3 and met4 in segments over 2.0 um, longest clock_branch0_head_39_out 17.0 um, clock_branch3_head_42_out 17.0 um, clock_branch3_head_31_out 16.6 um, clock_branch2_head_2_out 14.5 um, clock_trunk_root_1_out 13.8 um
   FAIL 5904 shapes of other nets lie within the rule's spacing (met3 0.60 um, met4 0.60 um) of trunk wire on met3 and met4 (886 signal, 3118 clock, 1900 supply), beside 592 of 6196 trunk nets, longest run 22.41 um (net49024 beside clock_branch3_head_69_out on met3 at (1713.12, 768.33))

Nets outside the allowance, by the stage of the tree that drives them:

.. list-table::
   :header-rows: 1

   * - Driven by
     - Nets
     - Default-width segments over 2 um
     - Wire off met3 and met4
   * - pin, trunk and root
     - 7
     - 55
     - 37.9 um
   * - balancing cells
     - 135
     - 115
     - 210.7 um
   * - head buffers
     - 210
     - 1587
     - 292.6 um
   * - repeaters
     - 76
     - 109
     - 8.1 um
   * - upper inverters
     - 19
     - 41
     - 0.0 um
   * - region inverters
     - 81
     - 154
     - 31.9 um
   * - other tree nets (unit gates, gate copies, free branch)
     - 71
     - 174
     - 113.7 um

Every such net, with its default-width segments and its wire off met3 and met4 in um:

.. code-block:: text

   _000401_ 2 0.0; _000402_ 1 2.4; _000403_ 6 0.0; _000404_ 2 0.0; _000405_ 0 4.1; _000407_ 2 0.0
   _000408_ 1 0.0; clk 2 0.0; clock_branch0_head_0_out 1 0.0
   clock_branch0_head_10_balance_30_out 0 3.9; clock_branch0_head_10_out 3 0.0
   clock_branch0_head_13_out 2 0.0; clock_branch0_head_15_balance_74_out 1 0.0
   clock_branch0_head_15_out 3 0.0; clock_branch0_head_16_out 0 3.8
   clock_branch0_head_1_balance_27_out 2 0.0; clock_branch0_head_1_out 5 0.0
   clock_branch0_head_20_out 3 0.0; clock_branch0_head_22_out 5 0.0
   clock_branch0_head_23_out 1 0.0; clock_branch0_head_24_balance_78_out 0 2.5
   clock_branch0_head_24_out 1 0.0; clock_branch0_head_29_out 2 3.2
   clock_branch0_head_30_out 11 12.4; clock_branch0_head_31_out 2 0.0
   clock_branch0_head_32_out 5 0.0; clock_branch0_head_33_out 3 0.0
   clock_branch0_head_34_balance_82_out 1 0.0; clock_branch0_head_34_out 8 0.0
   clock_branch0_head_35_out 5 3.2; clock_branch0_head_36_out 9 5.7
   clock_branch0_head_37_out 12 0.0; clock_branch0_head_38_out 1 0.0
   clock_branch0_head_39_out 4 17.0; clock_branch0_head_40_out 2 0.0
   clock_branch0_head_4_balance_26_out 1 0.0; clock_branch0_head_5_out 6 0.0
   clock_branch0_head_6_out 5 3.2; clock_branch0_head_8_out 1 0.0
   clock_branch0_leaf_4_balance_135_out 1 0.0; clock_branch0_region_110_out 1 0.0
   clock_branch0_region_13_out 1 0.0; clock_branch0_region_18_out 0 2.5
   clock_branch0_region_22_out 2 0.0; clock_branch0_region_23_out 1 2.0
   clock_branch0_region_24_out 2 0.0; clock_branch0_region_25_out 6 0.0
   clock_branch0_region_26_out 10 2.7; clock_branch0_region_30_out 4 3.2
   clock_branch0_region_32_out 1 0.0; clock_branch0_region_40_out 2 0.0
   clock_branch0_region_41_out 5 0.0; clock_branch0_region_42_out 4 0.0
   clock_branch0_region_46_out 1 0.0; clock_branch0_region_53_out 1 5.1
   clock_branch0_region_87_out 1 0.0; clock_branch0_repeater_22_out 1 0.0
   clock_branch0_repeater_23_out 1 0.0; clock_branch0_repeater_44_out 1 0.0
   clock_branch0_repeater_47_out 1 0.0; clock_branch0_repeater_58_out 2 0.0
   clock_branch0_repeater_64_out 1 0.0; clock_branch0_upper_10_out 1 0.0
   clock_branch0_upper_12_out 8 0.0; clock_branch0_upper_14_out 1 0.0
   clock_branch0_upper_8_out 1 0.0; clock_branch1_head_0_out 6 0.0
   clock_branch1_head_10_balance_62_out 0 3.5; clock_branch1_head_10_out 1 0.0
   clock_branch1_head_11_out 13 0.0; clock_branch1_head_12_balance_61_out 1 0.0
   clock_branch1_head_12_out 3 0.0; clock_branch1_head_14_out 7 0.0
   clock_branch1_head_15_out 12 0.0; clock_branch1_head_1_out 7 0.0
   clock_branch1_head_2_out 10 0.0; clock_branch1_head_3_balance_47_out 0 3.6
   clock_branch1_head_3_out 11 0.0; clock_branch1_head_4_balance_34_out 0 3.5
   clock_branch1_head_4_out 2 0.0; clock_branch1_head_5_out 4 0.0; clock_branch1_head_6_out 2 0.0
   clock_branch1_head_7_out 2 0.0; clock_branch1_head_8_balance_56_out 2 0.0
   clock_branch1_head_8_out 9 0.0; clock_branch1_region_23_out 1 0.0
   clock_branch1_repeater_100_out 1 0.0; clock_branch2_head_0_out 1 2.5
   clock_branch2_head_10_out 5 0.0; clock_branch2_head_1_out 1 0.0
   clock_branch2_head_2_out 3 14.5; clock_branch2_head_3_out 5 2.3; clock_branch2_head_4_out 6 0.0
   clock_branch2_head_5_out 6 0.0; clock_branch2_head_6_out 18 6.9
   clock_branch2_head_7_balance_115_out 4 0.0; clock_branch2_head_7_out 9 0.0
   clock_branch2_head_8_out 8 4.6; clock_branch2_head_9_out 8 3.2
   clock_branch2_region_0_out 1 0.0; clock_branch2_region_16_out 1 0.0
   clock_branch2_region_4_out 1 0.0; clock_branch2_repeater_127_out 1 0.0
   clock_branch2_repeater_138_out 1 0.0; clock_branch2_upper_0_out 1 0.0
   clock_branch2_upper_1_out 1 0.0; clock_branch3_head_10_balance_98_out 0 6.5
   clock_branch3_head_10_out 14 5.1; clock_branch3_head_11_out 5 0.0
   clock_branch3_head_13_out 3 0.0; clock_branch3_head_14_out 14 0.0
   clock_branch3_head_15_balance_99_out 0 6.6; clock_branch3_head_15_out 16 0.0
   clock_branch3_head_18_balance_103_out 0 7.3; clock_branch3_head_18_out 7 6.4
   clock_branch3_head_19_out 2 0.0; clock_branch3_head_1_balance_72_out 2 0.0
   clock_branch3_head_1_out 1 0.0; clock_branch3_head_20_balance_105_out 1 0.0
   clock_branch3_head_20_out 12 3.2; clock_branch3_head_21_out 18 0.0
   clock_branch3_head_22_out 14 0.0; clock_branch3_head_23_out 6 8.5
   clock_branch3_head_25_out 2 0.0; clock_branch3_head_26_out 4 0.0
   clock_branch3_head_27_out 1 0.0; clock_branch3_head_28_balance_107_out 0 2.2
   clock_branch3_head_28_out 6 0.0; clock_branch3_head_29_balance_104_out 0 4.6
   clock_branch3_head_29_out 1 0.0; clock_branch3_head_2_balance_96_out 0 3.0
   clock_branch3_head_2_out 4 0.0; clock_branch3_head_30_out 16 0.0
   clock_branch3_head_31_out 7 16.6; clock_branch3_head_32_out 15 3.7
   clock_branch3_head_33_out 7 0.0; clock_branch3_head_34_out 7 0.0
   clock_branch3_head_35_out 5 9.7; clock_branch3_head_36_out 15 0.0
   clock_branch3_head_37_out 6 4.8; clock_branch3_head_39_out 2 0.0
   clock_branch3_head_3_out 1 0.0; clock_branch3_head_41_out 2 3.9
   clock_branch3_head_42_out 3 17.0; clock_branch3_head_43_out 2 0.0
   clock_branch3_head_44_out 5 0.0; clock_branch3_head_45_out 11 0.0
   clock_branch3_head_46_out 2 0.0; clock_branch3_head_47_out 13 5.1
   clock_branch3_head_48_out 15 7.4; clock_branch3_head_49_balance_102_out 0 5.3
   clock_branch3_head_49_out 10 4.1; clock_branch3_head_4_out 4 0.0
   clock_branch3_head_50_out 9 3.7; clock_branch3_head_51_out 15 3.2
   clock_branch3_head_52_out 17 0.0; clock_branch3_head_53_out 14 8.3
   clock_branch3_head_54_out 9 6.4; clock_branch3_head_55_out 15 0.0
   clock_branch3_head_56_out 16 0.0; clock_branch3_head_57_out 3 3.1
   clock_branch3_head_58_out 5 3.2; clock_branch3_head_59_out 15 0.0
   clock_branch3_head_60_out 6 0.0; clock_branch3_head_61_out 13 3.2
   clock_branch3_head_62_out 2 0.0; clock_branch3_head_65_out 10 0.0
   clock_branch3_head_66_out 10 4.1; clock_branch3_head_67_out 2 0.0
   clock_branch3_head_68_out 1 3.7; clock_branch3_head_69_out 6 0.0
   clock_branch3_head_6_out 4 2.3; clock_branch3_head_70_out 13 6.0
   clock_branch3_head_8_out 4 0.0; clock_branch3_region_0_out 1 0.0
   clock_branch3_region_101_out 1 0.0; clock_branch3_region_102_out 1 0.0
   clock_branch3_region_10_out 14 0.0; clock_branch3_region_13_out 1 0.0
   clock_branch3_region_189_out 1 0.0; clock_branch3_region_18_out 1 0.0
   clock_branch3_region_191_out 1 0.0; clock_branch3_region_1_out 3 0.0
   clock_branch3_region_208_out 1 0.0; clock_branch3_region_20_out 1 0.0
   clock_branch3_region_21_out 1 0.0; clock_branch3_region_22_out 1 0.0
   clock_branch3_region_29_out 1 0.0; clock_branch3_region_2_out 1 4.1
   clock_branch3_region_31_out 0 2.1; clock_branch3_region_32_out 1 0.0
   clock_branch3_region_39_out 1 0.0; clock_branch3_region_45_out 2 0.0
   clock_branch3_region_4_out 5 3.1; clock_branch3_region_53_out 1 0.0
   clock_branch3_region_60_out 1 0.0; clock_branch3_region_6_out 6 0.0
   clock_branch3_region_85_out 1 0.0; clock_branch3_repeater_140_out 4 0.0
   clock_branch3_repeater_148_out 0 2.1; clock_branch3_repeater_166_out 3 0.0
   clock_branch3_repeater_168_out 1 0.0; clock_branch3_repeater_180_out 1 0.0
   clock_branch3_repeater_185_out 2 0.0; clock_branch3_repeater_186_out 1 0.0
   clock_branch3_repeater_194_out 1 0.0; clock_branch3_repeater_196_out 1 0.0
   clock_branch3_repeater_213_out 1 0.0; clock_branch3_repeater_220_out 1 0.0
   clock_branch3_repeater_226_out 1 0.0; clock_branch3_repeater_229_out 1 0.0
   clock_branch3_repeater_232_out 3 0.0; clock_branch3_repeater_235_out 1 0.0
   clock_branch3_repeater_239_out 2 0.0; clock_branch3_repeater_240_out 1 0.0
   clock_branch3_repeater_241_out 1 0.0; clock_branch3_repeater_242_out 4 0.0
   clock_branch3_repeater_244_out 1 0.0; clock_branch3_repeater_259_out 5 0.0
   clock_branch3_repeater_260_out 1 0.0; clock_branch3_repeater_276_out 2 0.0
   clock_branch3_repeater_282_out 1 0.0; clock_branch3_repeater_292_out 1 0.0
   clock_branch3_upper_18_out 2 0.0; clock_branch3_upper_1_out 10 0.0
   clock_branch3_upper_21_out 1 0.0; clock_branch4_head_0_out 6 0.0
   clock_branch4_head_3_balance_69_out 2 0.0; clock_branch4_head_3_out 1 0.0
   clock_branch4_region_16_out 1 0.0; clock_branch5_head_1_out 14 0.0
   clock_branch5_head_2_out 15 0.0; clock_branch5_head_3_out 13 0.0
   clock_branch5_head_4_out 8 0.0; clock_branch5_head_5_out 18 0.0; clock_branch5_head_6_out 9 0.0
   clock_branch5_repeater_317_out 1 0.0; clock_branch5_repeater_322_out 1 0.0
   clock_branch5_repeater_326_out 2 0.0; clock_branch5_repeater_329_out 2 0.0
   clock_branch6_head_2_out 9 3.2; clock_branch6_head_3_out 1 0.0
   clock_branch6_region_17_out 1 0.0; clock_branch6_region_7_out 2 0.0
   clock_branch6_repeater_337_out 1 0.0; clock_branch6_upper_3_out 1 0.0
   clock_branch7_head_12_out 1 0.0; clock_branch7_head_13_out 1 0.0
   clock_branch7_head_15_balance_84_out 1 0.0; clock_branch7_head_16_out 2 0.0
   clock_branch7_head_17_out 3 0.0; clock_branch7_head_19_out 1 0.0
   clock_branch7_head_20_balance_110_out 0 4.4; clock_branch7_head_20_out 0 2.3
   clock_branch7_head_21_balance_109_out 2 2.1; clock_branch7_head_21_out 3 0.0
   clock_branch7_head_22_out 10 3.0; clock_branch7_head_23_out 13 0.0
   clock_branch7_head_24_out 1 0.0; clock_branch7_head_3_out 5 0.0; clock_branch7_head_5_out 6 0.0
   clock_branch7_head_7_out 8 0.0; clock_branch7_head_9_out 2 0.0
   clock_branch7_region_100_out 1 0.0; clock_branch7_region_106_out 1 0.0
   clock_branch7_region_14_out 1 0.0; clock_branch7_region_22_out 1 0.0
   clock_branch7_region_27_out 1 0.0; clock_branch7_region_36_out 1 0.0
   clock_branch7_region_57_out 1 0.0; clock_branch7_region_59_out 1 0.0
   clock_branch7_region_60_out 1 0.0; clock_branch7_region_67_out 1 0.0
   clock_branch7_region_97_out 1 0.0; clock_branch7_repeater_344_out 1 0.0
   clock_branch7_repeater_349_out 1 0.0; clock_branch7_repeater_351_out 1 0.0
   clock_branch7_repeater_370_out 2 0.0; clock_branch7_repeater_375_out 1 0.0
   clock_branch7_upper_21_out 3 0.0; clock_branch7_upper_25_out 1 0.0
   clock_branch7_upper_30_out 1 0.0; clock_branch7_upper_34_out 1 0.0
   clock_branch8_head_0_balance_52_out 2 0.0; clock_branch8_head_0_out 2 0.0
   clock_branch8_head_10_out 11 0.0; clock_branch8_head_11_out 13 0.0
   clock_branch8_head_12_out 11 0.0; clock_branch8_head_13_balance_37_out 0 8.3
   clock_branch8_head_13_out 6 0.0; clock_branch8_head_14_balance_38_out 2 0.0
   clock_branch8_head_14_out 16 0.0; clock_branch8_head_15_balance_28_out 2 0.0
   clock_branch8_head_15_out 8 0.0; clock_branch8_head_16_out 18 3.2
   clock_branch8_head_17_balance_35_out 1 0.0; clock_branch8_head_17_out 6 0.0
   clock_branch8_head_18_balance_39_out 0 10.1; clock_branch8_head_18_out 13 3.2
   clock_branch8_head_19_out 17 0.0; clock_branch8_head_1_out 2 0.0
   clock_branch8_head_20_out 11 0.0; clock_branch8_head_21_out 11 0.0
   clock_branch8_head_22_out 12 0.0; clock_branch8_head_23_out 12 0.0
   clock_branch8_head_24_out 3 0.0; clock_branch8_head_25_out 9 0.0
   clock_branch8_head_26_out 2 0.0; clock_branch8_head_27_out 6 0.0
   clock_branch8_head_28_out 8 3.2; clock_branch8_head_29_out 3 0.0
   clock_branch8_head_2_balance_112_out 0 9.4; clock_branch8_head_31_out 9 0.0
   clock_branch8_head_32_out 14 0.0; clock_branch8_head_33_out 2 0.0
   clock_branch8_head_34_out 2 0.0; clock_branch8_head_35_out 6 0.0
   clock_branch8_head_37_balance_29_out 0 8.3; clock_branch8_head_37_out 13 0.0
   clock_branch8_head_38_balance_40_out 2 0.0; clock_branch8_head_38_out 8 4.1
   clock_branch8_head_39_balance_43_out 1 3.6; clock_branch8_head_39_out 15 0.0
   clock_branch8_head_3_out 7 0.0; clock_branch8_head_40_balance_42_out 1 0.0
   clock_branch8_head_40_out 11 0.0; clock_branch8_head_41_balance_44_out 0 8.8
   clock_branch8_head_41_out 8 6.0; clock_branch8_head_42_balance_50_out 0 3.5
   clock_branch8_head_42_out 9 0.0; clock_branch8_head_43_balance_49_out 3 0.0
   clock_branch8_head_43_out 12 0.0; clock_branch8_head_44_out 20 0.0
   clock_branch8_head_45_out 11 0.0; clock_branch8_head_46_out 6 0.0
   clock_branch8_head_47_out 14 3.7; clock_branch8_head_48_out 9 0.0
   clock_branch8_head_49_out 9 0.0; clock_branch8_head_4_balance_111_out 1 0.0
   clock_branch8_head_4_out 2 0.0; clock_branch8_head_50_out 11 0.0
   clock_branch8_head_51_balance_48_out 0 8.3; clock_branch8_head_51_out 5 0.0
   clock_branch8_head_52_balance_45_out 0 7.8; clock_branch8_head_52_out 5 0.0
   clock_branch8_head_53_balance_51_out 2 0.0; clock_branch8_head_53_out 9 0.0
   clock_branch8_head_54_balance_57_out 0 11.0; clock_branch8_head_54_out 11 0.0
   clock_branch8_head_55_out 1 0.0; clock_branch8_head_56_out 15 0.0
   clock_branch8_head_57_out 6 0.0; clock_branch8_head_58_out 13 0.0
   clock_branch8_head_59_balance_58_out 0 4.4; clock_branch8_head_59_out 10 0.0
   clock_branch8_head_5_out 10 0.0; clock_branch8_head_60_out 16 0.0
   clock_branch8_head_61_out 8 5.5; clock_branch8_head_62_balance_60_out 2 0.0
   clock_branch8_head_62_out 9 0.0; clock_branch8_head_63_balance_53_out 1 0.0
   clock_branch8_head_63_out 6 0.0; clock_branch8_head_64_out 10 0.0
   clock_branch8_head_7_out 8 0.0; clock_branch8_head_8_out 12 8.1
   clock_branch8_head_9_out 11 0.0; clock_branch8_region_121_out 1 0.0
   clock_branch8_region_168_out 1 0.0; clock_branch8_region_174_out 1 0.0
   clock_branch8_region_183_out 1 0.0; clock_branch8_region_219_out 0 2.5
   clock_branch8_region_221_out 0 2.6; clock_branch8_region_224_out 1 0.0
   clock_branch8_region_225_out 1 0.0; clock_branch8_region_229_out 1 0.0
   clock_branch8_region_235_out 1 0.0; clock_branch8_region_23_out 2 0.0
   clock_branch8_region_242_out 3 0.0; clock_branch8_region_246_out 3 0.0
   clock_branch8_region_247_out 2 0.0; clock_branch8_region_248_out 7 0.0
   clock_branch8_region_254_out 1 0.0; clock_branch8_region_261_out 14 0.0
   clock_branch8_region_262_out 1 0.0; clock_branch8_region_266_out 1 0.0
   clock_branch8_region_26_out 0 2.0; clock_branch8_region_32_out 1 0.0
   clock_branch8_region_69_out 1 0.0; clock_branch8_region_78_out 1 0.0
   clock_branch8_repeater_387_out 2 0.0; clock_branch8_repeater_394_out 2 0.0
   clock_branch8_repeater_409_out 1 0.0; clock_branch8_repeater_412_out 1 0.0
   clock_branch8_repeater_415_out 2 0.0; clock_branch8_repeater_418_out 2 0.0
   clock_branch8_repeater_422_out 2 0.0; clock_branch8_repeater_425_out 1 0.0
   clock_branch8_repeater_440_out 1 0.0; clock_branch8_repeater_445_out 1 0.0
   clock_branch8_repeater_454_out 1 0.0; clock_branch8_repeater_460_out 1 0.0
   clock_branch8_repeater_468_out 1 0.0; clock_branch8_repeater_474_out 1 0.0
   clock_branch8_repeater_479_out 1 0.0; clock_branch8_repeater_491_out 1 0.0
   clock_branch8_repeater_493_out 2 0.0; clock_branch8_repeater_497_out 1 0.0
   clock_branch8_repeater_505_out 2 0.0; clock_branch8_repeater_509_out 1 0.0
   clock_branch8_repeater_512_out 1 0.0; clock_branch8_repeater_524_out 0 3.5
   clock_branch8_repeater_532_out 5 0.0; clock_branch8_repeater_536_out 4 0.0
   clock_branch8_repeater_538_out 0 2.5; clock_branch8_upper_101_out 1 0.0
   clock_branch8_upper_122_out 4 0.0; clock_branch8_upper_127_out 1 0.0
   clock_branch8_upper_82_out 1 0.0; clock_branch9_head_0_out 18 0.0
   clock_branch9_head_10_out 3 5.3; clock_branch9_head_11_out 9 0.0
   clock_branch9_head_12_out 6 0.0; clock_branch9_head_13_out 5 9.7
   clock_branch9_head_14_out 8 0.0; clock_branch9_head_15_out 3 0.0
   clock_branch9_head_16_out 3 0.0; clock_branch9_head_1_out 22 0.0
   clock_branch9_head_2_out 15 0.0; clock_branch9_head_3_out 18 0.0
   clock_branch9_head_4_out 1 0.0; clock_branch9_head_6_out 17 0.0
   clock_branch9_head_7_out 13 0.0; clock_branch9_head_8_out 7 0.0; clock_branch9_head_9_out 0 6.9
   clock_branch9_repeater_540_out 2 0.0; clock_branch9_repeater_543_out 1 0.0
   clock_branch9_repeater_559_out 1 0.0; clock_branch9_repeater_560_out 1 0.0
   clock_branch9_repeater_573_out 1 0.0; clock_branch9_repeater_575_out 1 0.0
   clock_branch9_repeater_576_out 1 0.0; clock_branch9_upper_17_out 1 0.0
   clock_free_head_copy_1_out 2 0.0; clock_free_head_out 0 2.7; clock_trunk_root_1_out 12 13.8
   clock_trunk_root_2_out 11 0.0; clock_trunk_root_3_out 4 4.2; clock_trunk_root_4_out 8 9.5
   clock_trunk_root_5_out 7 10.4; clock_trunk_root_out 11 0.0
   clockgate$_107_copy_2_balance_1137_out 1 0.0; clockgate$_125_balance_1111_out 1 0.0
   clockgate$_127_copy_3_balance_237_out 1 0.0; clockgate$_13_copy_2_balance_1792_out 1 0.0
   clockgate$_180_balance_1121_out 1 0.0; clockgate$_184_copy_3_split_26_balance_1753_out 1 0.0
   clockgate$_253_copy_8_balance_347_out 1 0.0; clockgate$_254_copy_6_balance_513_out 1 0.0
   clockgate$_257_copy_1_split_34_balance_1412_out 1 0.0; clockgate$_26_balance_1723_out 1 0.0
   clockgate$_270_copy_3_balance_468_out 1 0.0; clockgate$_28_copy_4_balance_210_out 1 0.0
   clockgate$_309_copy_6_balance_686_out 1 0.0; clockgate$_31_copy_7_balance_913_out 1 0.0
   clockgate$_339_balance_725_out 1 0.0; clockgate$_373_copy_8_balance_630_out 1 0.0
   clockgate$_375_copy_6_balance_705_out 1 0.0; clockgate$_413_copy_1_balance_556_out 1 0.0
   clockgate$_417_copy_1_split_52_balance_560_out 1 0.0
   clockgate$_421_copy_5_balance_573_balance_59_out 1 0.0
   clockgate$_425_copy_8_balance_610_out 1 0.0; clockgate$_430_copy_7_balance_535_out 1 0.0
   clockgate$_454_copy_6_balance_264_out 1 0.0; clockgate$_465_copy_4_balance_380_out 1 0.0
   clockgate$_467_copy_3_balance_1343_out 1 0.0; clockgate$_508_copy_10_balance_1155_out 1 0.0
   clockgate$_508_copy_12_balance_1171_out 1 0.0; clockgate$_510_copy_8_balance_1630_out 1 0.0
   clockgate$_51_balance_902_out 1 0.0; clockgate$_524_copy_2_balance_190_out 1 0.0
   clockgate$_524_copy_4_balance_123_out 1 0.0; clockgate$_524_copy_6_balance_108_out 1 0.0
   clockgate$_527_copy_2_balance_494_out 1 0.0; clockgate$_528_copy_3_balance_21_out 0 4.2
   clockgate$_532_copy_3_balance_132_out 0 2.0; clockgate$_532_copy_4_balance_134_out 1 0.0
   clockgate$_536_copy_3_balance_128_out 0 5.8; clockgate$_538_copy_2_balance_519_out 1 0.0
   clockgate$_540_copy_4_balance_155_out 1 0.0
   clockgate$_540_copy_4_split_66_balance_156_out 0 4.2
   clockgate$_543_copy_1_balance_517_out 1 0.0; clockgate$_544_copy_5_balance_142_out 0 2.2
   clockgate$_548_copy_2_balance_191_out 1 0.0; clockgate$_552_copy_1_balance_147_out 1 0.0
   clockgate$_556_copy_4_balance_141_out 0 3.7; clockgate$_560_copy_2_balance_15_out 3 0.0
   clockgate$_560_copy_3_balance_20_out 1 0.0; clockgate$_564_copy_2_balance_117_out 1 0.0
   clockgate$_564_copy_4_balance_130_out 0 2.1; clockgate$_568_copy_3_balance_17_out 0 3.9
   clockgate$_572_copy_4_balance_18_out 1 2.3
   clockgate$_572_copy_4_split_68_balance_143_out 1 0.0
   clockgate$_576_copy_4_balance_148_out 0 3.7; clockgate$_580_copy_2_balance_125_out 0 3.7
   clockgate$_581_copy_5_balance_54_out 0 3.0; clockgate$_583_copy_3_balance_505_out 1 0.0
   clockgate$_584_copy_3_balance_131_out 0 4.2; clockgate$_589_copy_1_balance_1690_out 1 0.0
   clockgate$_62_copy_3_balance_1670_out 1 0.0; clockgate$_705_copy_11_balance_1506_out 1 0.0
   clockgate$_709_copy_11_balance_1613_out 1 0.0; clockgate$_709_copy_8_balance_1036_out 1 0.0
   clockgate$_718_copy_2_balance_1248_out 1 0.0; clockgate$_741_copy_3_balance_1462_out 1 0.0
   clockgate$_779_copy_6_balance_1082_out 1 0.0; clockgate$_782_copy_8_balance_1548_out 1 0.0
   clockgate$_803_copy_7_balance_1712_out 1 0.0; clockgate$_818_copy_2_balance_1638_out 1 0.0
   clockgate$_867_copy_6_balance_1684_out 2 0.0; clockgate$_922_copy_1_balance_1421_out 1 0.0
   clockgate$_947_copy_6_balance_1683_out 1 0.0; clockgate$_951_copy_1_balance_259_out 1 0.0
   clockgate$_969_copy_5_balance_200_balance_297_out 1 0.0
   clockgate$_969_copy_5_balance_200_out 1 0.0; clockgate$_971_copy_8_balance_228_out 1 0.0
   clockgate$_973_copy_8_balance_232_out 1 0.0; clockgate$_99_balance_1726_out 1 0.0
   u_cache_gate.u_cell_copy_10_out 3 0.0; u_cache_gate.u_cell_copy_11_balance_15_out 1 0.0
   u_cache_gate.u_cell_copy_11_out 1 0.0; u_cache_gate.u_cell_copy_12_balance_11_out 1 0.0
   u_cache_gate.u_cell_copy_12_out 3 0.0; u_cache_gate.u_cell_copy_13_out 4 0.0
   u_cache_gate.u_cell_copy_1_out 1 0.0; u_cache_gate.u_cell_copy_2_balance_3_out 1 0.0
   u_cache_gate.u_cell_copy_6_out 1 2.2; u_lookup_gate.u_cell_copy_1_out 5 0.0
   u_lookup_gate.u_cell_copy_2_out 2 6.1; u_lookup_gate.u_cell_copy_3_out 3 3.9
   u_lookup_gate.u_cell_copy_4_out 6 3.5; u_lookup_gate.u_cell_copy_5_out 1 0.0
   u_mgr_gate.u_cell_copy_1_out 0 3.0; u_mgr_gate.u_cell_copy_2_balance_24_out 0 4.2
   u_mgr_gate.u_cell_copy_3_balance_23_out 0 5.0; u_mgr_gate.u_cell_copy_3_out 3 0.0
   u_read_gate.u_cell_copy_10_out 3 0.0; u_read_gate.u_cell_copy_11_out 0 2.5
   u_read_gate.u_cell_copy_12_balance_22_out 0 4.2; u_read_gate.u_cell_copy_12_out 4 2.1
   u_read_gate.u_cell_copy_13_out 2 0.0; u_read_gate.u_cell_copy_14_out 2 5.8
   u_read_gate.u_cell_copy_15_out 0 3.8; u_read_gate.u_cell_copy_16_out 4 2.8
   u_read_gate.u_cell_copy_17_out 2 0.0; u_read_gate.u_cell_copy_18_out 0 2.5
   u_read_gate.u_cell_copy_19_out 0 4.4; u_read_gate.u_cell_copy_1_out 1 0.0
   u_read_gate.u_cell_copy_20_out 0 6.1; u_read_gate.u_cell_copy_21_out 0 2.9
   u_read_gate.u_cell_copy_22_balance_14_out 0 4.2; u_read_gate.u_cell_copy_23_out 3 0.0
   u_read_gate.u_cell_copy_4_out 0 3.5; u_read_gate.u_cell_copy_6_out 3 0.0
   u_read_gate.u_cell_copy_7_out 2 6.2; u_read_gate.u_cell_copy_8_out 0 9.1
   u_read_gate.u_cell_copy_9_out 3 0.0; u_regs_gate.u_cell_copy_1_out 2 0.0
   u_sub_gate.u_cell_copy_1_out 3 0.0; u_sub_gate.u_cell_copy_2_balance_6_out 3 0.0
   u_sub_gate.u_cell_copy_2_out 0 2.1; u_tracker_gate.u_cell_copy_1_out 0 8.9
   u_tracker_gate.u_cell_copy_2_balance_18_out 0 3.2; u_tracker_gate.u_cell_copy_3_out 2 3.7
   u_tracker_gate.u_cell_copy_4_out 1 0.0; u_tracker_gate.u_cell_copy_5_out 3 0.0
   u_tracker_gate.u_cell_copy_6_out 0 2.6; u_tracker_gate.u_cell_copy_7_out 3 0.0
   u_tracker_gate.u_cell_copy_8_balance_8_out 0 2.4; u_tracker_gate.u_cell_copy_8_out 0 4.1
   u_write_gate.u_cell_copy_11_out 10 0.0; u_write_gate.u_cell_copy_12_out 5 5.3
   u_write_gate.u_cell_copy_13_out 3 0.0; u_write_gate.u_cell_copy_14_out 2 3.5
   u_write_gate.u_cell_copy_15_out 5 0.0; u_write_gate.u_cell_copy_16_out 4 0.0
   u_write_gate.u_cell_copy_17_out 8 0.0; u_write_gate.u_cell_copy_18_out 3 0.0
   u_write_gate.u_cell_copy_19_out 4 0.0; u_write_gate.u_cell_copy_1_out 4 0.0
   u_write_gate.u_cell_copy_20_out 6 3.9; u_write_gate.u_cell_copy_21_out 1 0.0
   u_write_gate.u_cell_copy_2_out 1 0.0; u_write_gate.u_cell_copy_3_out 2 0.0
   u_write_gate.u_cell_copy_4_out 6 0.0; u_write_gate.u_cell_copy_5_out 2 0.0
   u_write_gate.u_cell_copy_6_out 3 0.0; u_write_gate.u_cell_copy_7_out 4 0.0
   u_write_gate.u_cell_copy_8_out 3 0.0; u_write_gate.u_cell_copy_9_out 6 0.0
