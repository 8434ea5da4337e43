Long-life grade evidence
========================

Written by ``scripts/long_life_excerpt.py`` from the whole sign-off of the layout built from
a clean checkout of commit 0467461 (folders ``timing/func`` and ``timing/shift`` of that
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
     - ``rst_n`` to ``u_core_reset.meta`` (group asynchronous); the worst path in group clk is ``u_write_path.row_select[50]`` to ``u_write_path.w1_data[74]`` at +0.463 ns
     - +0.195 ns
   * - func, ss, hold
     - ``reg_rst_n`` to ``u_port_reset.released`` (group asynchronous)
     - +0.306 ns
   * - func, ff, hold
     - ``rst_n`` to ``u_core_reset.released`` (group asynchronous)
     - +0.079 ns
   * - shift, ss, setup
     - ``u_regs.rdata[28]`` to ``u_reg_port.reg_rdata[28]`` (group path delay); the worst path in group clk is ``rst_n`` to ``u_sub_gate.u_cell_copy_1`` at +16.861 ns
     - +10.578 ns
   * - shift, ss, hold
     - ``reg_rst_n`` to ``u_port_reset.released`` (group asynchronous)
     - +0.306 ns
   * - shift, ff, hold
     - ``rst_n`` to ``u_core_reset.released`` (group asynchronous)
     - +0.079 ns

Summary lines of the worst setup path at ss and hold paths at ss and ff in functional mode,
from ``setup.rpt`` and ``hold.rpt``:

.. code-block:: text

   setup at ss_100C_1v60
   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_core_reset.meta$_DFF_PN0_
   Path Group: asynchronous
                                -0.3750   14.8208   clock uncertainty
                                 0.0000   14.8208   clock reconvergence pessimism
                                 0.4224   15.2432   library recovery time
                                          15.2432   data required time
                                         -15.0481   data arrival time
                                           0.1951   slack (MET)

   hold at ss_100C_1v60
   Startpoint: reg_rst_n (input port clocked by reg_clk)
   Endpoint: u_port_reset.released$_DFF_PN0_
   Path Group: asynchronous
                                 0.0500    0.5230   clock uncertainty
                                 0.0000    0.5230   clock reconvergence pessimism
                                 0.6544    1.1774   library removal time
                                           1.1774   data required time
                                          -1.4831   data arrival time
                                           0.3057   slack (MET)

   hold at ff_n40C_1v95
   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_core_reset.released$_DFF_PN0_
   Path Group: asynchronous
                                 0.0500    1.2681   clock uncertainty
                                 0.0000    1.2681   clock reconvergence pessimism
                                 0.1843    1.4524   library removal time
                                           1.4524   data required time
                                          -1.5317   data arrival time
                                           0.0793   slack (MET)

Trunk rule
----------

The project's clock check (``scripts/check_clocks.tcl``) read the same layout at ss_100C_1v60.
Trunk nets, the clock nets above the leaf nets, carry the rule ``clock_trunk``: met3 and met4 at
0.6 and 0.6 um width and 0.6 and 0.6 um spacing.
The allowance is a single segment of up to 2 um off the rule's width or off met3 and met4, for
the router's way into a pin. The check's lines:

.. code-block:: text

   trunk: 5344 nets, 522107 um of wire: met4 212168 um, met3 304841 um, met2 3989 um, met1 1108 um
   FAIL 515 trunk nets have segments on met3 and met4 at the default width over 2.0 um: {clk (1)} {clock_trunk_root_out (18)} {clock_trunk_root_1_out (7)} {clock_trunk_root_2_out (11)} {clock_trunk_root_3_out (3)} {clock_trunk_root_4_out (4)} {clock_trunk_root_5_out (5)} {_000403_ (3)} ...
   FAIL 52 of 5344 trunk nets run 205 um off met3 and met4 in segments over 2.0 um, longest clock_branch8_head_40_balance_49_out 11.0 um, clock_branch2_head_1_balance_106_out 10.4 um, u_write_gate.u_cell_copy_21_balance_5_out 8.1 um, clock_branch1_head_4_balance_38_out 7.8 um, ...
   FAIL 2667 shapes of other nets lie within the rule's spacing (met3 0.60 um, met4 0.60 um) of trunk wire on met3 and met4 (761 signal, 1656 clock, 250 supply), beside 553 of 5344 trunk nets, longest run 16.17 um (clock_branch9_head_8_out beside clock_branch8_head_16_out on met3 at (1537.63, 710.11))

Nets outside the allowance, by the stage of the tree that drives them:

.. list-table::
   :header-rows: 1

   * - Driven by
     - Nets
     - Default-width segments over 2 um
     - Wire off met3 and met4
   * - pin, trunk and root
     - 7
     - 49
     - 6.6 um
   * - balancing cells
     - 269
     - 265
     - 86.4 um
   * - head buffers
     - 145
     - 558
     - 51.7 um
   * - repeaters
     - 39
     - 60
     - 4.4 um
   * - upper inverters
     - 9
     - 13
     - 5.2 um
   * - region inverters
     - 23
     - 41
     - 4.1 um
   * - other tree nets (unit gates, gate copies, free branch)
     - 51
     - 132
     - 46.4 um

Every such net, with its default-width segments and its wire off met3 and met4 in um:

.. code-block:: text

   _000402_ 1 0.0; _000403_ 3 2.8; _000406_ 5 0.0; _000407_ 3 0.0; _000408_ 3 0.0; clk 1 0.0
   clock_branch0_head_10_out 5 0.0; clock_branch0_head_11_out 3 0.0
   clock_branch0_head_12_out 3 0.0; clock_branch0_head_13_out 8 0.0
   clock_branch0_head_18_out 2 0.0; clock_branch0_head_1_out 4 0.0
   clock_branch0_head_23_out 1 0.0; clock_branch0_head_38_out 2 0.0
   clock_branch0_head_39_out 1 0.0; clock_branch0_head_8_out 2 0.0; clock_branch0_head_9_out 1 0.0
   clock_branch0_leaf_118_balance_987_out 1 0.0; clock_branch0_leaf_29_balance_732_out 1 0.0
   clock_branch0_leaf_77_balance_963_out 2 0.0; clock_branch0_region_103_out 1 0.0
   clock_branch0_region_11_out 1 0.0; clock_branch0_region_31_out 1 0.0
   clock_branch0_region_90_out 1 0.0; clock_branch0_region_93_out 2 0.0
   clock_branch0_repeater_10_out 1 0.0; clock_branch0_repeater_37_out 1 0.0
   clock_branch0_repeater_65_out 1 0.0; clock_branch0_upper_20_out 1 0.0
   clock_branch0_upper_8_out 3 2.8; clock_branch1_head_0_out 5 0.0
   clock_branch1_head_10_out 7 3.2; clock_branch1_head_1_out 10 0.0
   clock_branch1_head_2_out 2 3.7; clock_branch1_head_3_out 1 0.0
   clock_branch1_head_4_balance_38_out 0 7.8; clock_branch1_head_4_out 6 0.0
   clock_branch1_head_5_out 5 0.0; clock_branch1_head_6_balance_1_out 1 0.0
   clock_branch1_head_6_out 1 0.0; clock_branch1_head_7_out 3 0.0; clock_branch1_head_8_out 5 0.0
   clock_branch1_head_9_out 4 0.0; clock_branch1_leaf_2_balance_1224_balance_157_out 1 0.0
   clock_branch1_region_13_out 1 0.0; clock_branch1_repeater_92_out 2 0.0
   clock_branch2_head_1_balance_106_out 0 10.4; clock_branch2_head_3_balance_105_out 1 0.0
   clock_branch2_head_6_out 5 0.0; clock_branch2_head_7_balance_109_out 2 0.0
   clock_branch2_head_7_out 1 0.0; clock_branch2_head_8_out 2 0.0
   clock_branch2_repeater_119_out 1 0.0; clock_branch2_repeater_120_out 2 0.0
   clock_branch2_repeater_122_out 3 0.0; clock_branch2_repeater_127_out 1 0.0
   clock_branch2_repeater_132_out 1 0.0; clock_branch2_upper_0_out 3 0.0
   clock_branch3_head_0_out 1 0.0; clock_branch3_head_10_out 1 0.0
   clock_branch3_head_11_out 14 0.0; clock_branch3_head_12_out 1 0.0
   clock_branch3_head_13_out 3 0.0; clock_branch3_head_14_out 1 0.0
   clock_branch3_head_15_out 5 3.7; clock_branch3_head_17_out 1 0.0
   clock_branch3_head_18_out 2 0.0; clock_branch3_head_23_balance_99_out 1 0.0
   clock_branch3_head_23_out 4 0.0; clock_branch3_head_24_out 1 3.2
   clock_branch3_head_26_out 3 0.0; clock_branch3_head_28_out 4 4.1
   clock_branch3_head_2_out 5 0.0; clock_branch3_head_31_out 1 0.0
   clock_branch3_head_35_out 4 0.0; clock_branch3_head_37_out 2 0.0
   clock_branch3_head_38_out 3 0.0; clock_branch3_head_39_balance_96_out 0 4.4
   clock_branch3_head_3_out 2 0.0; clock_branch3_head_40_balance_97_out 1 0.0
   clock_branch3_head_41_out 1 0.0; clock_branch3_head_42_out 2 0.0
   clock_branch3_head_43_out 5 0.0; clock_branch3_head_45_out 9 0.0
   clock_branch3_head_46_out 1 0.0; clock_branch3_head_47_out 3 0.0
   clock_branch3_head_48_out 6 2.8; clock_branch3_head_49_out 1 0.0
   clock_branch3_head_4_out 3 0.0; clock_branch3_head_50_out 1 0.0
   clock_branch3_head_51_out 11 0.0; clock_branch3_head_53_out 2 3.2
   clock_branch3_head_54_out 0 3.2; clock_branch3_head_55_out 1 0.0
   clock_branch3_head_56_out 12 0.0; clock_branch3_head_7_out 3 0.0
   clock_branch3_head_8_out 3 0.0; clock_branch3_region_158_out 1 0.0
   clock_branch3_region_16_out 1 0.0; clock_branch3_region_2_out 6 0.0
   clock_branch3_region_3_out 0 4.1; clock_branch3_region_54_out 2 0.0
   clock_branch3_repeater_162_out 2 0.0; clock_branch3_repeater_163_out 2 0.0
   clock_branch3_repeater_188_out 0 2.0; clock_branch3_repeater_218_out 1 0.0
   clock_branch3_repeater_288_out 1 0.0; clock_branch3_upper_31_out 1 0.0
   clock_branch4_head_1_out 3 0.0; clock_branch4_head_3_out 6 0.0; clock_branch4_head_5_out 1 0.0
   clock_branch5_head_0_out 8 0.0; clock_branch5_head_1_out 7 0.0; clock_branch5_head_2_out 9 0.0
   clock_branch5_head_4_out 16 0.0; clock_branch5_head_5_balance_2_out 1 0.0
   clock_branch5_head_5_out 1 0.0; clock_branch5_repeater_319_out 1 0.0
   clock_branch5_repeater_326_out 2 0.0; clock_branch5_repeater_327_out 1 0.0
   clock_branch5_repeater_332_out 3 0.0; clock_branch6_head_0_out 3 0.0
   clock_branch6_head_1_out 4 0.0; clock_branch6_head_7_out 2 0.0; clock_branch6_head_8_out 7 0.0
   clock_branch6_head_9_out 3 0.0; clock_branch7_head_0_balance_78_out 1 0.0
   clock_branch7_head_0_out 1 0.0; clock_branch7_head_10_balance_66_out 1 0.0
   clock_branch7_head_11_out 3 0.0; clock_branch7_head_12_balance_41_out 0 6.8
   clock_branch7_head_12_out 4 0.0; clock_branch7_head_13_balance_62_out 1 0.0
   clock_branch7_head_13_out 1 0.0; clock_branch7_head_15_out 2 0.0
   clock_branch7_head_17_out 3 0.0; clock_branch7_head_18_out 5 0.0
   clock_branch7_head_1_balance_77_out 2 0.0; clock_branch7_head_1_out 4 0.0
   clock_branch7_head_4_out 2 0.0; clock_branch7_head_5_out 0 5.8
   clock_branch7_head_6_balance_63_out 3 0.0; clock_branch7_head_6_out 5 0.0
   clock_branch7_head_7_out 1 0.0; clock_branch7_head_8_out 2 0.0; clock_branch7_head_9_out 2 0.0
   clock_branch7_region_52_out 1 0.0; clock_branch8_head_10_out 2 0.0
   clock_branch8_head_11_out 7 0.0; clock_branch8_head_13_out 2 0.0
   clock_branch8_head_15_balance_44_out 1 0.0; clock_branch8_head_15_out 2 0.0
   clock_branch8_head_16_out 7 0.0; clock_branch8_head_17_out 4 0.0
   clock_branch8_head_18_out 1 0.0; clock_branch8_head_19_balance_45_out 0 5.4
   clock_branch8_head_19_out 5 3.2; clock_branch8_head_20_out 6 0.0
   clock_branch8_head_21_out 2 0.0; clock_branch8_head_23_out 11 0.0
   clock_branch8_head_24_out 12 0.0; clock_branch8_head_25_out 1 0.0
   clock_branch8_head_26_out 1 0.0; clock_branch8_head_27_out 4 0.0
   clock_branch8_head_28_out 6 0.0; clock_branch8_head_2_out 8 0.0
   clock_branch8_head_30_out 3 0.0; clock_branch8_head_31_out 12 0.0
   clock_branch8_head_32_out 4 0.0; clock_branch8_head_33_out 3 0.0
   clock_branch8_head_37_balance_35_out 0 4.6; clock_branch8_head_37_out 6 0.0
   clock_branch8_head_38_out 5 0.0; clock_branch8_head_39_out 3 0.0
   clock_branch8_head_3_balance_69_out 2 0.0; clock_branch8_head_40_balance_49_out 0 11.0
   clock_branch8_head_40_out 5 0.0; clock_branch8_head_41_balance_53_out 1 0.0
   clock_branch8_head_41_out 1 0.0; clock_branch8_head_42_out 9 0.0
   clock_branch8_head_43_out 6 0.0; clock_branch8_head_44_balance_61_out 0 4.4
   clock_branch8_head_44_out 6 2.3; clock_branch8_head_45_balance_65_out 1 0.0
   clock_branch8_head_45_out 5 0.0; clock_branch8_head_46_out 2 0.0
   clock_branch8_head_47_out 2 0.0; clock_branch8_head_48_out 1 0.0
   clock_branch8_head_49_balance_36_out 1 0.0; clock_branch8_head_49_out 1 0.0
   clock_branch8_head_50_out 6 3.2; clock_branch8_head_51_balance_60_out 1 0.0
   clock_branch8_head_51_out 4 3.2; clock_branch8_head_52_out 1 0.0
   clock_branch8_head_53_out 2 0.0; clock_branch8_head_55_balance_56_out 2 0.0
   clock_branch8_head_55_out 11 0.0; clock_branch8_head_56_out 1 0.0
   clock_branch8_head_58_out 3 0.0; clock_branch8_head_59_out 4 0.0
   clock_branch8_head_60_out 4 0.0; clock_branch8_head_64_out 9 0.0
   clock_branch8_head_6_out 1 0.0; clock_branch8_head_7_out 1 0.0; clock_branch8_head_8_out 1 0.0
   clock_branch8_leaf_5_balance_69_out 1 0.0; clock_branch8_region_164_out 1 0.0
   clock_branch8_region_212_out 2 0.0; clock_branch8_region_215_out 1 0.0
   clock_branch8_region_222_out 2 0.0; clock_branch8_region_225_out 2 0.0
   clock_branch8_region_229_out 9 0.0; clock_branch8_region_22_out 1 0.0
   clock_branch8_region_26_out 1 0.0; clock_branch8_region_36_out 1 0.0
   clock_branch8_region_78_out 2 0.0; clock_branch8_region_94_out 1 0.0
   clock_branch8_repeater_412_out 0 2.4; clock_branch8_repeater_414_out 3 0.0
   clock_branch8_repeater_419_out 2 0.0; clock_branch8_repeater_424_out 2 0.0
   clock_branch8_repeater_428_out 1 0.0; clock_branch8_repeater_429_out 3 0.0
   clock_branch8_repeater_432_out 3 0.0; clock_branch8_repeater_434_out 1 0.0
   clock_branch8_repeater_450_out 1 0.0; clock_branch8_repeater_452_out 1 0.0
   clock_branch8_repeater_459_out 1 0.0; clock_branch8_repeater_486_out 3 0.0
   clock_branch8_repeater_505_out 1 0.0; clock_branch8_repeater_506_out 1 0.0
   clock_branch8_repeater_514_out 1 0.0; clock_branch8_repeater_517_out 1 0.0
   clock_branch8_repeater_528_out 2 0.0; clock_branch8_repeater_530_out 3 0.0
   clock_branch8_repeater_531_out 1 0.0; clock_branch8_repeater_548_out 2 0.0
   clock_branch8_upper_100_out 1 0.0; clock_branch8_upper_103_out 2 0.0
   clock_branch8_upper_107_out 1 0.0; clock_branch8_upper_109_out 1 0.0
   clock_branch9_head_12_out 2 3.7; clock_branch9_head_15_out 2 0.0
   clock_branch9_head_16_out 2 0.0; clock_branch9_head_1_out 7 0.0; clock_branch9_head_2_out 2 0.0
   clock_branch9_head_3_balance_76_out 2 0.0; clock_branch9_head_3_out 2 0.0
   clock_branch9_head_4_out 5 0.0; clock_branch9_head_6_out 3 0.0; clock_branch9_head_7_out 3 0.0
   clock_branch9_head_8_balance_75_out 1 0.0; clock_branch9_head_8_out 11 3.2
   clock_branch9_repeater_551_out 1 0.0; clock_branch9_upper_13_out 0 2.4
   clock_free_head_copy_1_balance_30_out 1 0.0; clock_free_head_copy_1_out 2 0.0
   clock_trunk_root_1_out 7 2.4; clock_trunk_root_2_out 11 0.0; clock_trunk_root_3_out 3 2.1
   clock_trunk_root_4_out 4 0.0; clock_trunk_root_5_out 5 0.0; clock_trunk_root_out 18 2.1
   clockgate$_101_copy_5_balance_1074_out 1 0.0; clockgate$_108_copy_7_balance_1115_out 1 0.0
   clockgate$_110_copy_5_balance_809_out 1 0.0; clockgate$_126_copy_9_balance_1092_out 1 0.0
   clockgate$_128_copy_4_balance_425_out 1 0.0; clockgate$_128_copy_9_balance_1141_out 1 0.0
   clockgate$_129_copy_8_balance_1102_out 1 0.0; clockgate$_133_copy_6_balance_1009_out 1 0.0
   clockgate$_135_copy_2_balance_675_out 1 0.0; clockgate$_135_copy_5_balance_433_out 1 0.0
   clockgate$_138_copy_4_balance_409_out 1 0.0; clockgate$_148_copy_7_balance_372_out 1 0.0
   clockgate$_14_copy_1_balance_591_out 1 0.0; clockgate$_156_split_5_balance_121_out 0 2.2
   clockgate$_158_balance_1_out 1 0.0; clockgate$_160_balance_14_out 2 0.0
   clockgate$_160_split_6_balance_15_out 2 0.0; clockgate$_162_balance_623_out 2 0.0
   clockgate$_163_balance_622_out 1 0.0; clockgate$_166_copy_13_balance_70_out 1 0.0
   clockgate$_166_copy_1_balance_821_out 1 0.0; clockgate$_166_copy_2_balance_814_out 1 0.0
   clockgate$_184_copy_2_balance_1537_out 1 0.0; clockgate$_231_balance_626_out 1 0.0
   clockgate$_233_copy_4_balance_8_out 1 0.0; clockgate$_233_copy_6_balance_120_out 0 2.5
   clockgate$_250_copy_5_balance_728_out 1 0.0; clockgate$_255_balance_222_out 1 0.0
   clockgate$_255_copy_9_balance_693_out 1 0.0; clockgate$_256_copy_5_balance_743_out 1 0.0
   clockgate$_257_copy_4_balance_349_out 1 0.0; clockgate$_258_balance_784_out 1 0.0
   clockgate$_258_copy_5_balance_573_out 1 0.0; clockgate$_262_copy_5_balance_574_out 1 0.0
   clockgate$_262_copy_7_balance_678_out 1 0.0; clockgate$_266_copy_2_balance_786_out 1 0.0
   clockgate$_266_copy_5_balance_575_out 1 0.0; clockgate$_268_copy_9_balance_1559_out 1 0.0
   clockgate$_26_copy_2_balance_987_out 1 0.0; clockgate$_270_copy_2_balance_785_out 1 0.0
   clockgate$_271_balance_225_out 1 0.0; clockgate$_271_copy_2_balance_204_out 1 0.0
   clockgate$_275_copy_1_balance_220_out 1 0.0; clockgate$_27_copy_1_balance_1151_out 1 0.0
   clockgate$_281_copy_1_balance_292_out 1 0.0; clockgate$_283_copy_6_balance_600_out 1 0.0
   clockgate$_285_copy_6_balance_852_out 1 0.0; clockgate$_286_balance_498_out 1 0.0
   clockgate$_289_copy_6_balance_854_out 1 0.0; clockgate$_28_copy_6_balance_1041_out 1 0.0
   clockgate$_291_copy_1_balance_215_out 1 0.0; clockgate$_293_copy_4_balance_353_out 1 0.0
   clockgate$_294_copy_8_balance_567_out 1 0.0; clockgate$_298_copy_12_balance_364_out 1 0.0
   clockgate$_29_copy_2_balance_989_out 1 0.0; clockgate$_29_copy_7_balance_1258_out 1 0.0
   clockgate$_2_copy_5_balance_1171_out 1 0.0; clockgate$_2_copy_6_split_27_balance_1178_out 1 0.0
   clockgate$_302_copy_11_balance_363_out 1 0.0
   clockgate$_302_copy_8_balance_572_balance_272_out 1 0.0
   clockgate$_305_copy_2_balance_670_out 1 0.0; clockgate$_306_copy_3_balance_820_out 1 0.0
   clockgate$_306_copy_9_balance_815_out 1 0.0; clockgate$_307_copy_4_balance_216_out 1 0.0
   clockgate$_310_copy_11_balance_360_out 1 0.0
   clockgate$_31_copy_4_balance_937_balance_506_out 1 0.0
   clockgate$_322_copy_8_balance_646_out 1 0.0; clockgate$_323_copy_3_balance_178_out 1 0.0
   clockgate$_327_copy_4_balance_182_out 1 0.0; clockgate$_32_copy_4_balance_435_out 1 0.0
   clockgate$_330_copy_10_balance_307_out 1 0.0; clockgate$_334_copy_10_balance_308_out 1 0.0
   clockgate$_33_copy_8_balance_1027_out 1 0.0; clockgate$_343_copy_7_balance_430_out 1 0.0
   clockgate$_362_copy_3_balance_239_out 1 0.0; clockgate$_367_copy_7_balance_193_out 1 0.0
   clockgate$_36_copy_4_balance_904_out 1 0.0; clockgate$_370_copy_2_balance_641_out 1 0.0
   clockgate$_370_copy_3_balance_243_out 1 0.0; clockgate$_377_copy_1_balance_273_out 1 0.0
   clockgate$_377_copy_8_balance_325_out 1 0.0; clockgate$_378_copy_6_balance_73_out 1 0.0
   clockgate$_383_copy_1_split_35_balance_523_out 1 0.0
   clockgate$_383_copy_6_balance_168_out 1 0.0; clockgate$_389_balance_289_out 1 0.0
   clockgate$_390_copy_3_balance_651_out 1 0.0; clockgate$_393_copy_6_balance_326_out 1 0.0
   clockgate$_394_copy_3_balance_291_out 1 0.0; clockgate$_394_copy_8_balance_883_out 1 0.0
   clockgate$_403_copy_2_balance_522_out 1 0.0; clockgate$_403_copy_7_balance_169_out 1 0.0
   clockgate$_407_copy_4_balance_126_out 1 0.0; clockgate$_40_copy_4_balance_927_out 1 0.0
   clockgate$_414_copy_12_balance_425_out 1 0.0; clockgate$_415_copy_6_balance_453_out 1 0.0
   clockgate$_417_copy_4_balance_857_out 1 0.0; clockgate$_418_copy_11_balance_366_out 1 0.0
   clockgate$_418_copy_9_balance_658_out 1 0.0; clockgate$_41_balance_452_out 1 0.0
   clockgate$_41_copy_1_balance_1128_out 1 0.0; clockgate$_41_copy_3_balance_28_out 1 0.0
   clockgate$_421_copy_6_balance_700_out 1 0.0; clockgate$_422_copy_10_balance_368_out 1 0.0
   clockgate$_423_copy_7_balance_434_out 1 0.0; clockgate$_425_copy_6_balance_662_out 1 0.0
   clockgate$_429_copy_7_balance_300_out 1 0.0; clockgate$_429_copy_9_balance_879_out 1 0.0
   clockgate$_42_copy_1_balance_1147_out 1 0.0; clockgate$_42_copy_4_balance_905_out 1 0.0
   clockgate$_430_copy_10_balance_659_out 1 0.0; clockgate$_431_copy_5_balance_447_out 1 0.0
   clockgate$_434_copy_10_balance_684_out 1 0.0; clockgate$_436_copy_9_balance_339_out 1 0.0
   clockgate$_437_copy_1_balance_360_out 1 0.0; clockgate$_438_copy_7_balance_540_out 0 2.1
   clockgate$_43_copy_1_balance_878_out 1 0.0; clockgate$_43_copy_4_balance_1047_out 1 0.0
   clockgate$_43_copy_5_balance_1040_out 1 0.0; clockgate$_442_copy_4_balance_831_out 1 0.0
   clockgate$_443_copy_5_balance_141_out 1 0.0; clockgate$_445_copy_2_balance_325_out 1 0.0
   clockgate$_451_copy_4_balance_174_out 1 0.0; clockgate$_452_copy_2_balance_712_out 1 0.0
   clockgate$_452_copy_6_balance_715_out 1 0.0; clockgate$_457_copy_2_balance_331_out 1 0.0
   clockgate$_458_copy_4_balance_829_out 1 0.0; clockgate$_458_copy_5_balance_801_out 1 0.0
   clockgate$_461_copy_1_balance_338_out 1 0.0; clockgate$_462_copy_4_balance_828_out 1 0.0
   clockgate$_463_copy_5_balance_480_out 1 0.0; clockgate$_465_copy_1_balance_333_out 1 0.0
   clockgate$_466_copy_4_balance_826_out 1 0.0; clockgate$_467_copy_8_balance_457_out 1 0.0
   clockgate$_475_copy_1_balance_1212_out 1 0.0; clockgate$_481_copy_2_balance_1216_out 1 0.0
   clockgate$_481_copy_3_balance_1225_out 1 0.0; clockgate$_491_copy_1_balance_1219_out 1 0.0
   clockgate$_491_copy_2_balance_1218_out 1 0.0; clockgate$_495_copy_1_balance_96_out 1 0.0
   clockgate$_49_copy_5_balance_1038_out 1 0.0; clockgate$_4_balance_1156_out 1 0.0
   clockgate$_4_copy_5_split_50_balance_581_out 1 0.0; clockgate$_50_copy_1_balance_1119_out 1 0.0
   clockgate$_50_copy_2_balance_1122_out 1 0.0; clockgate$_516_copy_11_balance_975_out 1 0.0
   clockgate$_520_copy_11_balance_974_out 1 0.0; clockgate$_525_balance_1170_out 1 0.0
   clockgate$_52_copy_7_balance_1057_out 1 0.0; clockgate$_533_copy_3_balance_1475_out 1 0.0
   clockgate$_533_copy_7_balance_1430_out 1 0.0; clockgate$_541_copy_2_balance_122_out 1 0.0
   clockgate$_543_copy_2_balance_19_out 1 0.0; clockgate$_548_balance_1339_out 1 0.0
   clockgate$_54_balance_1135_out 1 0.0; clockgate$_54_copy_6_balance_1234_out 1 0.0
   clockgate$_553_copy_4_balance_1416_out 1 0.0; clockgate$_559_copy_3_balance_31_out 1 0.0
   clockgate$_565_copy_1_balance_1464_out 1 0.0; clockgate$_565_copy_4_balance_1413_out 1 0.0
   clockgate$_569_copy_3_balance_1480_out 1 0.0; clockgate$_569_copy_9_balance_1438_out 1 0.0
   clockgate$_56_balance_455_out 1 0.0; clockgate$_56_copy_1_balance_1123_out 1 0.0
   clockgate$_572_copy_3_balance_1333_out 1 0.0; clockgate$_575_copy_3_balance_130_out 1 0.0
   clockgate$_57_copy_8_balance_1244_out 1 0.0; clockgate$_583_balance_541_out 1 0.0
   clockgate$_585_copy_4_balance_132_out 1 0.0; clockgate$_589_copy_5_balance_133_out 1 0.0
   clockgate$_596_copy_6_balance_1462_out 1 0.0; clockgate$_59_copy_3_balance_2_out 1 0.0
   clockgate$_601_balance_984_out 1 0.0; clockgate$_603_balance_1454_out 1 0.0
   clockgate$_603_copy_7_balance_980_out 1 0.0; clockgate$_604_copy_4_balance_1456_out 1 0.0
   clockgate$_610_copy_3_balance_75_out 1 0.0; clockgate$_616_balance_74_out 1 0.0
   clockgate$_621_copy_3_balance_1373_out 1 0.0; clockgate$_626_balance_1376_out 1 0.0
   clockgate$_62_copy_7_balance_1254_out 1 0.0; clockgate$_62_copy_8_balance_104_out 1 0.0
   clockgate$_630_balance_1377_out 1 0.0; clockgate$_630_copy_3_balance_1393_out 1 0.0
   clockgate$_63_copy_8_balance_1246_out 1 0.0; clockgate$_641_copy_3_balance_152_out 1 0.0
   clockgate$_643_copy_6_balance_155_out 1 0.0; clockgate$_64_copy_5_balance_1051_out 1 0.0
   clockgate$_65_copy_3_balance_445_out 1 0.0; clockgate$_667_copy_2_balance_1025_out 1 0.0
   clockgate$_66_balance_995_out 1 0.0; clockgate$_680_balance_1247_out 1 0.0
   clockgate$_688_copy_1_balance_912_out 1 0.0
   clockgate$_697_copy_2_split_89_balance_648_out 1 0.0; clockgate$_6_balance_1176_out 1 0.0
   clockgate$_705_copy_2_balance_645_out 1 0.0; clockgate$_717_copy_3_balance_12_out 1 0.0
   clockgate$_720_copy_2_balance_944_out 1 0.0; clockgate$_721_copy_3_balance_95_out 1 0.0
   clockgate$_731_copy_9_balance_1290_out 1 0.0; clockgate$_732_copy_3_balance_959_out 1 0.0
   clockgate$_732_copy_4_balance_958_out 1 0.0; clockgate$_733_copy_9_balance_1235_out 1 0.0
   clockgate$_753_copy_1_balance_524_out 1 0.0; clockgate$_767_copy_6_balance_1139_out 1 0.0
   clockgate$_767_copy_7_balance_1105_out 1 0.0; clockgate$_76_copy_8_balance_1556_out 1 0.0
   clockgate$_775_copy_1_balance_1069_out 1 0.0; clockgate$_77_copy_5_balance_787_out 1 0.0
   clockgate$_799_copy_5_balance_1137_out 1 0.0; clockgate$_817_copy_5_balance_992_out 1 0.0
   clockgate$_823_copy_6_balance_1130_out 1 0.0; clockgate$_839_copy_6_balance_1107_out 1 0.0
   clockgate$_868_copy_2_balance_1093_out 1 0.0; clockgate$_871_copy_2_balance_1037_out 1 0.0
   clockgate$_87_copy_5_balance_1553_out 1 0.0; clockgate$_884_copy_2_balance_551_out 1 0.0
   clockgate$_900_copy_2_balance_550_out 1 0.0; clockgate$_921_copy_7_balance_1589_out 1 0.0
   clockgate$_929_copy_5_balance_993_out 1 0.0; clockgate$_93_copy_8_balance_1004_out 1 0.0
   clockgate$_959_copy_6_balance_1112_out 1 0.0; clockgate$_981_copy_5_balance_1286_out 1 0.0
   clockgate$_982_copy_9_balance_1311_out 1 0.0; u_cache_gate.u_cell_copy_10_balance_15_out 1 0.0
   u_cache_gate.u_cell_copy_11_out 1 0.0; u_cache_gate.u_cell_copy_12_out 0 7.8
   u_cache_gate.u_cell_copy_4_balance_27_out 0 2.0; u_cache_gate.u_cell_copy_4_out 1 0.0
   u_cache_gate.u_cell_copy_6_balance_20_out 1 0.0
   u_cache_gate.u_cell_copy_8_balance_19_out 1 0.0; u_lookup_gate.u_cell_copy_1_out 2 0.0
   u_lookup_gate.u_cell_copy_2_out 5 0.0; u_lookup_gate.u_cell_copy_3_out 3 0.0
   u_mgr_gate.u_cell_copy_1_out 0 2.0; u_mgr_gate.u_cell_copy_2_out 3 0.0
   u_read_gate.u_cell_copy_11_out 2 0.0; u_read_gate.u_cell_copy_12_out 2 0.0
   u_read_gate.u_cell_copy_15_out 5 0.0; u_read_gate.u_cell_copy_16_out 1 0.0
   u_read_gate.u_cell_copy_18_out 3 6.0; u_read_gate.u_cell_copy_4_out 2 0.0
   u_read_gate.u_cell_copy_5_out 3 0.0; u_read_gate.u_cell_copy_6_out 1 0.0
   u_read_gate.u_cell_copy_7_out 1 5.8; u_read_gate.u_cell_copy_9_out 0 2.1
   u_regs_gate.u_cell_copy_1_balance_11_out 0 3.4; u_regs_gate.u_cell_copy_1_out 3 2.4
   u_sweep_gate.u_cell_balance_24_out 1 0.0; u_sweep_gate.u_cell_copy_1_out 4 0.0
   u_sweep_gate.u_cell_copy_2_out 3 0.0; u_tracker_gate.u_cell_copy_2_out 5 0.0
   u_tracker_gate.u_cell_copy_3_balance_14_out 1 0.0; u_tracker_gate.u_cell_copy_3_out 4 0.0
   u_tracker_gate.u_cell_copy_4_out 0 2.0; u_tracker_gate.u_cell_copy_5_out 4 0.0
   u_tracker_gate.u_cell_copy_6_out 7 0.0; u_tracker_gate.u_cell_copy_7_out 8 0.0
   u_tracker_gate.u_cell_copy_8_balance_4_out 0 6.9; u_tracker_gate.u_cell_copy_8_out 1 0.0
   u_write_gate.u_cell_copy_11_out 2 0.0; u_write_gate.u_cell_copy_12_out 1 0.0
   u_write_gate.u_cell_copy_13_out 1 0.0; u_write_gate.u_cell_copy_14_out 5 0.0
   u_write_gate.u_cell_copy_15_out 6 2.1; u_write_gate.u_cell_copy_16_out 3 5.1
   u_write_gate.u_cell_copy_17_out 0 3.9; u_write_gate.u_cell_copy_18_out 2 0.0
   u_write_gate.u_cell_copy_19_out 1 0.0; u_write_gate.u_cell_copy_1_out 1 0.0
   u_write_gate.u_cell_copy_20_out 6 0.0; u_write_gate.u_cell_copy_21_balance_5_out 0 8.1
   u_write_gate.u_cell_copy_21_out 3 0.0; u_write_gate.u_cell_copy_2_out 4 0.0
   u_write_gate.u_cell_copy_4_balance_6_out 1 0.0; u_write_gate.u_cell_copy_6_balance_34_out 2 0.0
   u_write_gate.u_cell_copy_6_out 3 0.0; u_write_gate.u_cell_copy_7_balance_33_out 0 4.4
   u_write_gate.u_cell_copy_7_out 1 2.4; u_write_gate.u_cell_copy_8_out 2 0.0
   u_write_gate.u_cell_copy_9_out 0 2.0
