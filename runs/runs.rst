Runs
====

One line for each run that decided something. Times are slack in ns at
ss_100C_1v60 in functional mode; hold is at the worse of ss_100C_1v60 and
ff_n40C_1v95 where a tree exists, else with ideal clocks before repair.
Overflow is global-route overflow against the real tracks; DRC is the
router's count. Records give the paths, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - first synthesis, OUTSTANDING 16
     - fb82d4c
     - synthesis
     - estimate met
     - 0
     - not timed
     - not routed
     - not routed
     - 76,740 cells, 2.729 mm2 with macros
     - *First synthesis and the choice of OUTSTANDING*
   * - first placement, OUTSTANDING 16
     - fb82d4c
     - detailed placement
     - -3.50 (-0.52 without the false reset path)
     - -5,882
     - -0.56
     - not routed
     - not routed
     - 47.7 % of a 3,183 x 2,132 um die
     - *Trial netlist through placement*
   * - OUTSTANDING 8 to 24
     - cfccb1f and later edits
     - synthesis
     - estimate met
     - 0
     - not timed
     - not routed
     - not routed
     - 52,354 to 110,390 cells
     - *First synthesis and the choice of OUTSTANDING*
   * - landing placement, OUTSTANDING 14
     - a998c2f
     - detailed placement
     - +0.22
     - 0
     - -0.57
     - not routed
     - not routed
     - 74,360 cells, 46.0 % of a 3,194 x 2,138 um die
     - *Trial netlist through placement*
   * - first pass to GDS
     - d46a10a
     - GDS, sign-off without decks
     - +0.021 (flow), -0.086 (sign-off, scan input)
     - -0.09 (sign-off)
     - +0.052 at ff
     - 0
     - 0
     - 74,360 cells at placement
     - *First pass to GDS, and a sign-off run without the decks*
   * - second trial, whole sign-off
     - d46a10a
     - GDS, whole sign-off
     - +0.021 (flow), -0.047 (sign-off, scan input)
     - -0.10 (sign-off)
     - +0.048 at ff
     - 3,837 at global route
     - 0 (DRC and LVS clean)
     - 74,360 cells; utilization 50.4 % with taps and fill
     - *First whole sign-off*
   * - 9, every trunk net held to met3 and met4
     - b99bb50
     - GDS
     - -0.272
     - -1.37
     - +0.073 at ff
     - 2,510
     - not kept
     - 74,282 cells after synthesis
     - *Clock trunk rule and insertion delay*
   * - 10, row gate copies drive their registers
     - b99bb50
     - GDS
     - -0.011
     - -0.02
     - +0.096 at ff
     - 7,723
     - not kept
     - same
     - *Clock trunk rule and insertion delay*
   * - 11, balanced again after repair
     - b99bb50
     - GDS
     - -0.171 (scan outputs)
     - -0.92
     - +0.034 at ff
     - not kept
     - not kept
     - same
     - *Clock trunk rule and insertion delay*
   * - 13, slow gate copies doubled
     - b99bb50
     - GDS
     - +0.101
     - 0
     - +0.059 at ff
     - 3,093
     - 0
     - same
     - *Clock trunk rule and insertion delay*
   * - 14, second ECO round; whole sign-off
     - b99bb50
     - GDS, whole sign-off
     - +0.101 (flow), +0.126 (sign-off)
     - 0
     - +0.071 at ff
     - 3,093
     - 0 (DRC and LVS clean)
     - 74,282 cells; utilization 50.3 % with taps and fill
     - *Second whole sign-off*
   * - 15, tree built to the budget (attempt 2)
     - b99bb50
     - global route
     - +0.101
     - 0
     - not kept
     - 2,608 over the adjusted capacity
     - not routed
     - placement of run 14
     - *Clock tree built to a stage budget*
   * - 16, faster far ways (attempt 3)
     - b99bb50
     - global route
     - +0.329
     - 0
     - +0.100 at ff
     - 4,902 over the adjusted capacity
     - not routed
     - placement of run 14
     - *Clock tree built to a stage budget*
   * - 17, 150 um channels, density 0.50, padding
     - aa7ca2e
     - detailed route, stopped at 12,481 violations
     - +0.071 (global route)
     - 0
     - +0.067 at ff
     - 6,502 over the adjusted capacity, none over the tracks
     - 12,481 after five iterations
     - 46.3 % after placement
     - *Clock tree built to a stage budget*
   * - 18, shared repeater chains, gate copies on a ring
     - aa7ca2e
     - global route
     - -1.071 (unit gate enables)
     - -4.73
     - +0.100 at ff
     - 7,592 over the adjusted capacity, none over the tracks
     - not routed
     - same
     - *Clock tree built to a stage budget*
   * - 19, own buffer for the core reset's logic inputs
     - aa7ca2e
     - GDS
     - +0.048
     - 0
     - +0.102 at ff
     - 7,748 over the adjusted capacity, none over the tracks
     - 0
     - same
     - *Clock tree built to a stage budget*
   * - 20, release build from a clean checkout; whole sign-off
     - aa7ca2e
     - GDS, whole sign-off
     - +0.043 (flow), +0.103 (sign-off)
     - 0
     - +0.099 at ff
     - 8,384 over the adjusted capacity, none over the tracks
     - 0 (DRC and LVS clean)
     - 74,321 cells; utilization 51.0 % with taps and fill
     - *Third whole sign-off*
   * - 21, rebuild after the scan port fix; whole sign-off
     - aa7ca2e
     - GDS, whole sign-off
     - +0.384 (sign-off)
     - 0
     - +0.098 at ff
     - not read
     - 0 (DRC and LVS clean)
     - 74,321 cells; utilization 51.0 % with taps and fill
     - *Third whole sign-off*, section Rebuild after the scan port fix
   * - 22, ECO split of gate copies whose registers see a slow edge; release build; whole sign-off
     - aa7ca2e
     - GDS, whole sign-off
     - +0.307 (flow), +0.387 (sign-off)
     - 0
     - +0.098 at ff
     - not read
     - 0 (DRC and LVS clean)
     - 74,321 cells; utilization 51.0 % with taps and fill
     - *Release sign-off*
   * - 23, shared distribution to taps with unit gate copies at the taps (13 tree-stage builds on the placement of run 22)
     - aa7ca2e
     - tree, before repairs
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 8,611 to 10,765 clock cells built by hand
     - *Clock tree round a shared distribution*
   * - 24, release 1.0 tree with a 150 um ring round the root
     - aa7ca2e
     - GDS (flow only)
     - not read
     - not read
     - not read
     - 1,324 over the adjusted capacity, none over the tracks
     - 0 (router)
     - 74,321 cells
     - *Clock tree round a shared distribution*, section A wider ring round the release 1.0 tree
   * - 25, release 1.1 from a clean checkout, the layout of run 22 unchanged; whole sign-off
     - aa7ca2e
     - GDS, whole sign-off
     - +0.387 (sign-off)
     - 0
     - +0.098 at ff
     - 1,369 over the adjusted capacity (run 22's routing), none over the tracks
     - 0 (DRC and LVS clean)
     - 74,321 cells; utilization 51.0 % with taps and fill
     - *Release 1.1*
   * - 26, release 1.2 ECO on run 25's routed database, first build; whole sign-off of the release 1.2 configuration
     - aa7ca2e with the RTL patch of ``eco/``
     - ECO, GDS, sign-off stopped during LVS
     - +0.279 (flow, ss)
     - 0
     - +0.096 at ff (flow)
     - incremental, 58 nets
     - 0 (router and sign-off DRC); LVS not run
     - 11 cells added
     - *ECO of release 1.2*, section First build: a wrong select caught by the sign-off
   * - 27, release 1.2 from a clean checkout: release 1.1's layout and the rebuilt ECO on it; whole sign-off of both configurations
     - aa7ca2e with the RTL patch of ``eco/``
     - ECO, GDS, whole sign-off of both
     - +0.387 (sign-off, both layouts)
     - 0
     - +0.098 at ff (both layouts)
     - incremental, 54 nets (run 22's routing otherwise)
     - 0 (DRC and LVS clean on both)
     - 11 cells added; 127,974 placed; utilization 51.04 %
     - *Release 1.2*, *ECO of release 1.2*
   * - 28, two reroutes of the root's 345 trunk nets with narrow segments on release 1.2's database, routed first with and without the router's timing; not kept
     - aa7ca2e with the RTL patch of ``eco/``
     - detailed route, clock check
     - not timed
     - not timed
     - not timed
     - incremental
     - 0 (router)
     - 606 and 577 narrowed trunk nets against 619; 202 and 210 nets off met3 and met4 against 141; 1,373 and 1,480 other nets changed
     - *Trunk rule of release 1.3*, section Trials
   * - 29, trial: root's narrow segments widened as they lie, within 250 um of the root
     - aa7ca2e with the RTL patch of ``eco/``
     - ECO, clock check
     - clock figures equal to release 1.2's
     - 0
     - clock figures equal
     - none (no routing)
     - 0 (router)
     - 291 segments of 168 nets widened; 600 narrowed trunk nets
     - *Trunk rule of release 1.3*, section Trials
   * - 30, release 1.3 from a clean checkout with an empty build folder: releases 1.1 and 1.2 rebuilt, the trunk ECO on release 1.2's layout; whole sign-off of release 1.3
     - aa7ca2e with the RTL patch of ``eco/``
     - ECO, GDS, whole sign-off
     - +0.387 (sign-off)
     - 0
     - +0.098 at ff
     - none (no routing; run 22's routing otherwise)
     - 0 (DRC and LVS clean)
     - no cell changed; 294 nets widened; 532 narrowed trunk nets
     - *Release 1.3*, *Trunk rule of release 1.3*
   * - 31, release 1.4's stage on release 1.3's layout: every wire removed, one global route of all nets
     - aa7ca2e with the RTL patch of ``eco/``
     - global route; stopped by the overflow guard
     - not timed
     - not timed
     - not timed
     - 0 over the tracks; 6,826 over the adjusted capacity against the guard's 1,369
     - not routed
     - no cell changed
     - *Release 1.4 stage*
   * - 32, trial past the guard: the clock nets routed first on run 31's guides, without the router's timing, antennas by metal alone; not kept
     - aa7ca2e with the RTL patch of ``eco/``
     - detailed route, clock check, sign-off's clocks, slack and electrical checks
     - +0.410 (sign-off slack check)
     - 0
     - +0.095 at ff
     - as run 31
     - 0 (router); 1 antenna violation left
     - no cell changed; 637 narrowed trunk nets, 96 nets off met3 and met4; 292 pins over the slew limit at ss
     - *Release 1.4 stage*
   * - 33, release 1.3 again from a clean checkout of 178dd4e with an empty build folder, with the clock check's spacing count; whole sign-off of release 1.3
     - aa7ca2e with the RTL patch of ``eco/``
     - ECO, GDS, whole sign-off
     - +0.387 (sign-off)
     - 0
     - +0.098 at ff
     - none (no routing; run 22's routing otherwise)
     - 0 (DRC and LVS clean)
     - DEF equal to run 30's but for the header; 5,904 shapes within the trunk rule's spacing
     - *Release 1.4 stage*
   * - 34, release 2.0's stage: release 1.2's netlist placed again, the tree stage in rounds taking the leaf stage off unit-gated ways above 3.24 ns, 100 um root ring
     - aa7ca2e with the RTL patch of ``eco/``
     - tree stage; stopped by its count after four rounds
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 229 copies above the aim; 8,187 flip-flops converted, about 277 mW estimated against 260
     - *Release 2.0 stage*
   * - 35, trial B: as run 34 with one 0.20 pF limit for the regions without a leaf stage, six rounds
     - aa7ca2e with the RTL patch of ``eco/``
     - tree stage; stopped by its count after six rounds
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 69 copies above the aim; 8,534 converted, about 262 mW estimated
     - *Release 2.0 stage*
   * - 36, trial C: as run 35 with release 1.3's 60 um root ring
     - aa7ca2e with the RTL patch of ``eco/``
     - tree stage; stopped by its count after six rounds
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 82 copies above the aim; 8,320 converted, about 262 mW estimated
     - *Release 2.0 stage*
   * - 37, release 1.3 again from a clean checkout of f52171f with an empty build folder, with the changed trunk definition and the tree stage's hooks; whole sign-off of release 1.3
     - aa7ca2e with the RTL patch of ``eco/``
     - ECO, GDS, whole sign-off
     - +0.387 (sign-off)
     - 0
     - +0.098 at ff
     - none (no routing; run 22's routing otherwise)
     - 0 (DRC and LVS clean)
     - DEFs of releases 1.1, 1.2 and 1.3 equal to run 33's but for the header; 6,196 trunk nets as before
     - *Release 2.0 stage*
   * - 38, release 1.5: the repaired RTL through the flow to GDS, the register clock's trunk under the rule, the trunk widening as the last stage; whole sign-off in a working build folder (commit cf40a39)
     - fdc7721
     - GDS, trunk stage, whole sign-off
     - -0.022 (sign-off; ``rst_n`` recovery at ``u_core_reset.released``)
     - -0.028
     - +0.097 at ff (sign-off)
     - 0 over the tracks; 8,403 over the adjusted capacity
     - 0 (DRC and LVS clean)
     - 76,581 cells after synthesis; 892 narrowed trunk nets, 115 off met3 and met4; insertion 3.698 ns at ss
     - *Release 1.5*
   * - 39, run 38's layout from the ECO round on, with back-to-back buffers taken off missing input paths; sign-off's slack, clocks and electrical checks
     - fdc7721
     - ECO round, GDS, trunk stage, three sign-off checks
     - +0.137 (sign-off)
     - 0
     - +0.097 at ff (sign-off)
     - as run 38
     - 0 (router)
     - one buffer taken out; insertion 3.699 ns at ss
     - *Release 1.5*
   * - 40, release 1.5 from a clean checkout of 84f313a with an empty build folder; whole sign-off and own checks; the own checks' bad-input cases stopped at the reset case
     - fdc7721
     - GDS, trunk stage, whole sign-off
     - +0.137 (sign-off)
     - 0
     - +0.097 at ff (sign-off)
     - 0 over the tracks; 8,403 over the adjusted capacity, 10,795 after the repairs
     - 0 (DRC and LVS clean)
     - DEFs equal to run 39's through the ECO round; 132,364 cells placed; 891 narrowed trunk nets, 114 off met3 and met4; insertion 3.699 ns at ss
     - *Release 1.5*
   * - 41, the own checks' bad-input cases again in run 40's build folder at bd8df52
     - fdc7721
     - own checks' bad-input cases
     - as run 40
     - as run 40
     - as run 40
     - as run 40
     - as run 40
     - every case stopped its check
     - *Release 1.5*
   * - 42, release 1.6 trials: twelve builds of the repaired netlist from placement or the tree stage to global routing, judged there
     - 5171025 and 3fc5727
     - global route
     - not read
     - not read
     - not read
     - 2,099 to 20,527 over the adjusted capacity
     - not routed
     - insertion at the tree stage 3.451 to 3.657 ns
     - *Release 1.6*, section Trials
   * - 43, release 1.6 in a working build: routability-driven placement through the trunk stage; the trunk stage's guard stopped on the register clock's insertion (3 ps later), then passed with the 5 ps allowance; after run 45, the ECO round's repeated repairs in the same build and the sign-off's electrical check on them (19 of 19)
     - 3fc5727
     - GDS, trunk stage
     - +0.181 (flow)
     - 0
     - +0.098 at ff (flow)
     - 0 over the tracks; 2,118 over the adjusted capacity, 3,979 after the repairs
     - 0 (router)
     - 909 narrowed trunk nets, 112 off met3 and met4, 8,725 spacing shapes; insertion 3.760 ns at ss
     - *Release 1.6*
   * - 44, release 1.5's placement settings on release 1.6's netlist through the trunk stage, for comparison
     - 3fc5727
     - GDS, trunk stage
     - +0.135 (flow)
     - 0
     - +0.094 at ff (flow)
     - 0 over the tracks; 11,761 over the adjusted capacity, 12,822 after the repairs
     - 0 (router)
     - 942 narrowed trunk nets, 103 off met3 and met4, 8,720 spacing shapes; insertion 3.701 ns at ss
     - *Release 1.6*, section Trials
   * - 45, release 1.6 from a clean checkout of ed60ae1 with an empty build folder; whole sign-off
     - 3fc5727
     - GDS, trunk stage, whole sign-off
     - +0.202 (sign-off)
     - 0
     - +0.098 at ff (sign-off)
     - 0 over the tracks; 2,118 over the adjusted capacity, 3,979 after the repairs
     - 0 (DRC and LVS clean)
     - the layout of run 43; 134,561 cells placed; the sign-off's electrical check failed on one net (1.017 ns of slew against 0.75 ns)
     - *Release 1.6*
   * - 46, release 1.6 from a clean checkout of a891761 with an empty build folder, the ECO round's repeated repairs; whole sign-off and own checks
     - 3fc5727
     - GDS, trunk stage, whole sign-off
     - +0.204 (sign-off; ``rst_n`` recovery)
     - 0
     - +0.098 at ff (sign-off)
     - 0 over the tracks; 2,118 over the adjusted capacity, 3,979 after the repairs
     - 0 (DRC and LVS clean)
     - final DEF equal to run 43's after its repeated repairs; 134,566 cells placed; 910 narrowed trunk nets, 112 off met3 and met4, 8,722 spacing shapes; insertion 3.760 ns at ss
     - *Release 1.6*
   * - 47, release 1.6's netlist with met4 straps every 54.28 um, trial through the trunk stage
     - 3fc5727
     - GDS, trunk stage
     - +0.158 (flow)
     - 0
     - +0.084 at ff (flow)
     - 0 over the tracks; 4,637 over the adjusted capacity
     - not read
     - 489 narrowed trunk nets, 139 off met3 and met4, 3,028 spacing shapes; insertion 3.691 ns at ss
     - *Release 1.7*, section Trials
   * - 48, met4 straps every 108.56 um, trial to the finished layout
     - 3fc5727
     - GDS
     - +0.252 (flow)
     - 0
     - +0.065 at ff (flow)
     - 0 over the tracks; 2,036 over the adjusted capacity
     - not read
     - 811 narrowed trunk nets before widening, 61 off met3 and met4, 4,016 spacing shapes; insertion 3.687 ns at ss
     - *Release 1.7*, section Trials
   * - 49, straps every 108.56 um and density 55%, trial through the trunk stage; the sign-off's power and IR checks
     - 3fc5727
     - GDS, trunk stage
     - +0.084 (flow)
     - 0
     - +0.098 at ff (flow)
     - 0 over the tracks; 3,676 over the adjusted capacity
     - 0 (router)
     - 393 narrowed trunk nets, 99 off met3 and met4, 3,214 spacing shapes; insertion 3.518 ns at ss; IR 1.21 %, power 218.0 mW
     - *Release 1.7*, section Trials
   * - 50, as run 49 with a skew aim of 0.45 ns, trial through the trunk stage
     - 3fc5727
     - GDS, trunk stage
     - +0.397 (flow)
     - 0
     - +0.098 at ff (flow)
     - 0 over the tracks; 3,503 over the adjusted capacity
     - not read
     - 539 narrowed trunk nets, 48 off met3 and met4, 2,817 spacing shapes; insertion 3.492 ns at ss
     - *Release 1.7*, section Trials
   * - 51, as run 50 with the root zone held at 50%, the settings of release 1.7, trial through the trunk stage; the sign-off's slack, electrical, antenna and clocks checks
     - 3fc5727
     - GDS, trunk stage
     - +0.246 (flow)
     - 0
     - +0.043 at ff (flow)
     - 0 over the tracks; 1,375 over the adjusted capacity, 1,338 after the repairs
     - 0 (router)
     - 515 narrowed trunk nets, 52 off met3 and met4, 2,667 spacing shapes; insertion 3.526 ns at ss
     - *Release 1.7*, section Trials
   * - 52, as run 51 with the root zone at 45%
     - 3fc5727
     - finished layout; the trunk stage stopped on a wiring fault after widening
     - +0.223 (flow)
     - 0
     - +0.099 at ff (flow)
     - 0 over the tracks; 1,291 over the adjusted capacity
     - not read
     - 647 narrowed trunk nets before widening, 47 off met3 and met4, 3,701 spacing shapes; insertion 3.527 ns at ss
     - *Release 1.7*, section Trials
   * - 53, as run 51 with a larger root zone (x 1,300 to 2,350 um, y 500 to 1,100 um)
     - 3fc5727
     - GDS, trunk stage
     - +0.102 (flow)
     - 0
     - +0.096 at ff (flow)
     - 0 over the tracks; 1,203 over the adjusted capacity
     - 0 (router)
     - 570 narrowed trunk nets, 62 off met3 and met4, 3,261 spacing shapes; insertion 3.505 ns at ss
     - *Release 1.7*, section Trials
   * - 54, release 1.7 from a clean checkout of 0467461 with an empty build folder; whole sign-off and own checks
     - 3fc5727
     - GDS, trunk stage, whole sign-off
     - +0.195 (sign-off; ``rst_n`` recovery)
     - 0
     - +0.079 at ff (sign-off; ``rst_n`` removal)
     - 0 over the tracks; 1,375 over the adjusted capacity, 1,338 after the repairs
     - 0 (DRC and LVS clean)
     - flow DEFs equal to run 51's; 130,336 cells placed; 515 narrowed trunk nets, 52 off met3 and met4, 2,667 spacing shapes; insertion 3.526 ns at ss; IR 1.16 %
     - *Release 1.7*
