Release 1.7
===========

Release 1.7 lays release 1.6's RTL out again, with three changes to the
flow: met4 supply straps every 108.56 um rather than every 13.57 um, cells
packed to 55% rather than 50% with a zone round the clock root held at 50%,
and a clock skew aim of 0.45 ns rather than 0.40 ns. The RTL, the bench,
the constraints, the outline, the macros, the pins, the tree structure and
the trunk stage are those of release 1.6. The layout is built by ``make
trunk-layout`` and signed off by ``make signoff``, as for release 1.6.

Causes read on release 1.6's layout
-----------------------------------

The extracted latest way of release 1.6 (run 46, ``u_read_path.buffer_data[2593]``
at ss) took 0.22 ns more than the tree stage's estimate, spread over every
stage. Its four repeater nets carried 0.13 to 0.14 pF against 0.10 to
0.12 pF estimated, and their resistance was high for their length. One of
them, 380 um between ``clock_branch3_repeater_286`` and ``_285``, had
213 ohms, of which 36 ``M3M4_PR`` vias of 3.41 ohms each made about 123.
Its met3 run changed between two tracks at every met4 supply strap, every
13.57 um. Over all trunk nets there were 8.6 vias from met3 to met4 for
every 100 um of trunk wire.

A met4 strap lands on every rail that it crosses with a via stack, and the
stack's pad on met3 is within the trunk rule's 0.6 um spacing of the tracks
round the rail. Power and ground straps alternate, so a double-width wire
can keep its spacing only by moving between the tracks near a ground rail
and those near a power rail at each strap. Where it could not, the
detailed router wrote the wire at the default width: 26,017 um of 650
trunk nets in run 46. The global route's guides also took 2,360 trunk nets
down to met1 and met2, with 134 mm of met1 runs in all, although the trunk
nets are held to met3 and met4. A length
bound on the trunk nets, which has the routers take them first, left the
guides as they were (2,341 nets with such runs), and routing the trunk nets
first without timing left insertion at 3.761 ns.

The far clock ways end at the band's east and west ends and in the north
strip, 1.4 to 1.6 mm from the root, and the first global route's overflow
lies round the root and over the port 1 pins of ``u_check_data2`` and
``u_check_data3``, where the tree's cells and double-width wires come in
after placement.

The first global route ends at the first round in which no gcell edge is
over its real tracks, and the figure that the flow reports is what is then
left over the adjusted capacity. Layouts whose real shortage clears early
report more, so the figure moves by thousands of tracks between placements
that differ little.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Setting
     - Release 1.6
     - Release 1.7
   * - met4 supply straps (``met4_pitch``)
     - each supply every 27.14 um, a strap every 13.57 um
     - each supply every 217.12 um, a strap every 108.56 um
   * - global placement density (``place_density``)
     - 50%
     - 55%
   * - zone held sparse in global placement (``root_zone``)
     - none
     - x 1,350 to 2,250 um, y 500 to 1,050 um, at 50%, taken away before
       the tree is built
   * - clock skew aim (``skew_aim``)
     - 0.40 ns
     - 0.45 ns

Trials
------

Each trial took release 1.6's netlist through the flow in a build of its
own with one or more settings changed, and was judged at the tree stage and
the first global route, and the promising ones through the trunk stage.
"Tree stage" is insertion at ss after the tree stage's repairs, on wires
estimated from placement. "Routed" is the clock check's insertion at ss on
the finished layout, after the trunk stage where it ran. Narrowed nets,
nets off met3 and met4 and spacing shapes are the clock check's, after the
trunk stage's widening where it ran.

.. list-table::
   :header-rows: 1
   :widths: 34 9 9 9 39

   * - Trial
     - Tree stage (ns)
     - First global route
     - Routed (ns)
     - Trunk rule and notes
   * - release 1.6 (run 46)
     - 3.538
     - 2,118
     - 3.760
     - 910 narrowed, 112 off, 8,722 shapes
   * - root 850 um above the core's edge
     - 3.743 before repairs
     - not run
     - not run
     - later than at 700 um, not taken
   * - density 60%
     - 3.424
     - 15,376
     - not run
     - routes far too crowded
   * - density 70%
     - 3.567 before repairs
     - not run
     - not run
     - the north strip sets insertion
   * - density 55%, release 1.6's grid
     - 3.494
     - 6,646
     - not run
     -
   * - skew aim 0.45 ns
     - 3.535
     - 2,050
     - not run
     - 999 fewer delay cells
   * - no delay cells on the root's ring, the delay passed down
     - 3.594
     - 9,014
     - not run
     - 141 drivers over the slew limit at the tree stage
   * - trunk nets routed first without timing
     - 3.538
     - 2,118
     - 3.761 (detailed route)
     - 635 nets written narrow against 650
   * - trunk nets with a length bound, taken first
     - 3.523
     - 2,080
     - 3.750 (detailed route)
     - guides unchanged
   * - straps every 54.28 um
     - 3.577
     - 4,637
     - 3.691
     - 489 narrowed, 139 off, 3,028 shapes; 326 nets written narrow
   * - straps every 108.56 um
     - 3.596
     - 2,036
     - 3.687
     - 811 narrowed before widening, 61 off, 4,016 shapes
   * - the same with the route estimate against the adjusted capacity in
       placement
     - 3.540
     - 5,677
     - not run
     -
   * - straps every 108.56 um, density 55%
     - 3.454
     - 3,676
     - 3.518
     - 393 narrowed, 99 off, 3,214 shapes; static IR drop 1.21 %
   * - the same, straps every 217.12 um
     - 3.438
     - 4,123
     - not run
     -
   * - the same, straps 0.8 um wide
     - not run
     - not run
     - not run
     - the grid stage stopped: ``vccd1`` not in one piece
   * - straps every 108.56 um, density 50%, band ends held at 20%
     - 3.594
     - 1,824
     - not run
     - no gain in insertion
   * - straps every 108.56 um, density 55%, band ends held at 20%
     - 3.484
     - 5,163
     - not run
     -
   * - straps every 108.56 um, density 55%, route estimate aimed at 80%
     - 3.447
     - 4,501
     - not run
     -
   * - straps every 108.56 um, density 55%, skew aim 0.45 ns
     - 3.431
     - 3,503
     - 3.492
     - 539 narrowed, 48 off, 2,817 shapes
   * - the same, root zone at 50% (release 1.7)
     - 3.459
     - 1,375
     - 3.526
     - 515 narrowed, 52 off, 2,667 shapes
   * - root zone at 48%
     - 3.559
     - 3,673
     - not run
     -
   * - root zone at 45%
     - 3.463
     - 1,291
     - 3.527 (finished layout)
     - 647 narrowed before widening, 47 off, 3,701 shapes; the trunk stage
       stopped on a wiring fault after widening
   * - root zone x 1,300 to 2,350 um, y 500 to 1,100 um, at 50%
     - 3.452
     - 1,203
     - 3.505
     - 570 narrowed, 62 off, 3,261 shapes

The sparser grid halved what routing adds to insertion (0.07 to 0.11 ns
over the tree stage against 0.22 ns) and cut the trunk wire written narrow
by three quarters. The denser placement brought the tree stage down by
about 0.14 ns, and the root zone brought the first global route back down.
The zone at 45% and the larger zone gave fewer tracks over the adjusted
capacity but more narrowed trunk nets, and the trial at 48% shows how far
the first global route's figure moves between placements. Release 1.7 takes
the zone at 50%, whose layout meets release 1.3's figures for insertion and
the trunk rule and comes 6 tracks above its first global route.

Figures
-------

Every figure of this table comes from run 54, ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 0467461 with an empty
build folder, but the views check, which ran after it in the build of run
51, whose final DEF equals run 54's. The flow's DEFs of run 54 equal those of
run 51 from detailed placement on. Release 1.6's figures are those of run
46, and release 1.3's those of *Release 1.3* and *Release 1.4 stage*.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7
     - Release 1.6
     - Release 1.3
   * - sign-off command
     - SIGNOFF PASS, 28 checks (lock not applicable in the clean clone)
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS
   * - clock insertion at ss, tt, ff (own check)
     - 3.526, 1.934, 1.310 ns (limit 3.5 ns)
     - 3.760, 2.071, 1.404 ns
     - 3.588, 1.963, 1.333 ns
   * - clock skew and tree pin transition at ss (own check)
     - 0.479 ns and 0.359 ns
     - 0.499 ns and 0.354 ns
     - 0.488 ns and 0.363 ns
   * - trunk nets narrowed over 2 um; narrow segments (own check)
     - 515 of 5,344; 1,118, 5,651 um
     - 910 of 7,100; 3,752, 22,174 um
     - 532 of 6,196; 2,235, 13,566 um
   * - trunk nets off met3 and met4; shapes within the rule's spacing
     - 52 nets, 205 um; 2,667
     - 112 nets, 441 um; 8,722
     - 141 nets, 695 um; 5,904
   * - first global route over the adjusted capacity, none over the tracks
     - 1,375 tracks, 1,338 after the repairs
     - 2,118 tracks, 3,979 after the repairs
     - 1,369 tracks (run 22)
   * - trunk wire written at the default width by the detailed router
     - 6,042 um of 270 nets
     - 26,017 um of 650 nets
     - 16,851 um of 495 nets
   * - the trunk stage against the finished layout
     - 245 segments widened; 84 figures no worse
     - 752 segments widened; the register clock's insertion 3 ps later
     - not a flow stage
   * - setup at ss, OCV and aging
     - +0.195 ns (``rst_n`` recovery)
     - +0.204 ns (``rst_n`` recovery)
     -
   * - hold and removal at ss and ff
     - +0.306 ns and +0.079 ns (``rst_n`` removal at ff)
     - +0.250 ns and +0.098 ns
     -
   * - register clock pin slew at tt (sign-off clocks, limit 150 ps)
     - 144.5 ps
     - 129.1 ps
     - 142.9 ps
   * - static IR drop
     - 1.16 % (``vccd1``), 1.15 % (``vssd1``)
     - 0.74 %
     -
   * - power on the workload, tt; idle standard-cell power
     - 221.4 mW; 4.6 % of full load
     - 234.2 mW; 4.5 % of full load
     -
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
   * - cells after synthesis; placed
     - 77,635; 130,336
     - 77,635; 134,566
     -
   * - wire length
     - 8.881 m
     - 9.095 m
     -
   * - utilization at the floorplan
     - 44.44 %
     - 44.44 %
     -
   * - coverage; mutants caught
     - 99.08 % lines, 98.86 % branches; 28 of 30, 19 of 20
     - the same
     -
   * - rtl check points on random cycles
     - 207 of 95,423
     - 203 of 95,423
     -
   * - bench: address and read latency, hit and stream rates
     - 6 and 4 cycles; 1.0 and 0.888889
     - the same
     -

Insertion and the trunk rule come back under release 1.3's figures, and the
first global route ends 6 tracks above its 1,369. The register clock pin
edge at tt keeps 5.5 ps of its 150 ps limit, against 20.9 ps in release
1.6, and the hold margin at ff is 19 ps smaller. The drop rose with the
sparser grid and stays within the 2 % limit, its worst point among the
heads of the root's ring.

Sign-off report, as printed (run 54):

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  bench        16 of 16 items passed, 58 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  coverage     3 of 3 items passed, 306 s
   PASS  mutants      2 of 2 items passed, 415 s
   PASS  antenna      1 of 1 items passed, 471 s
   PASS  crossings    5 of 5 items passed, 494 s
   PASS  placement    4 of 4 items passed, 574 s
   PASS  grid         7 of 7 items passed, 743 s
   PASS  parasitics   3 of 3 items passed, 868 s
   PASS  electrical   19 of 19 items passed, 869 s
   PASS  corners      12 of 12 items passed, 875 s
   PASS  slack        48 of 48 items passed, 878 s
   PASS  equiv        6 of 6 items passed, 959 s
   PASS  power        4 of 4 items passed, 1045 s
   PASS  macros       15 of 15 items passed, 1045 s
   PASS  ir           2 of 2 items passed, 1164 s
   PASS  gatesim      24 of 24 items passed, 1214 s
   PASS  exceptions   3 of 3 items passed, 1463 s
   PASS  constrained  19 of 19 items passed, 1463 s
   PASS  clocks       16 of 16 items passed, 1464 s
   PASS  sdc          23 of 23 items passed, 1464 s
   PASS  rtl          7 of 7 items passed, 1524 s
           note: not a full proof: 207 of 95423 compare points rest on 20000 random cycles
   PASS  routing      6 of 6 items passed, 1724 s
   PASS  lvs          12 of 12 items passed, 1803 s
   PASS  drc          3 of 3 items passed, 3101 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iecc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Own checks on the hand-off layout (run 54):

.. code-block:: text

   PASS scan shift: 17 chains, 31495 flops, each pattern out after exactly its chain's length
   PASS reset outputs: 12 control outputs known in 9564 samples, from the end of each minimum reset through 200 clk cycles after each release
   FAIL ss_100C_1v60 func clk: insertion 3.526 ns over 3.50 ns at u_lookup.u_descriptor.p0_rdata\[5\]$_DFFE_PP_/CLK
   FAIL 515 trunk nets have segments on met3 and met4 at the default width over 2.0 um
   FAIL 52 of 5344 trunk nets run 205 um off met3 and met4 in segments over 2.0 um
   FAIL 2667 shapes of other nets lie within the rule's spacing (met3 0.60 um, met4 0.60 um) of trunk wire on met3 and met4
   PASS idle power: standard cells 7.502 mW at idle is 4.6% of 162.544 mW at full load, limit 15%
   PASS utilization 44.44% at 2_4_scan, planned 44.0% within 2.0 points
   PASS descriptor port 0 address and data come from flops without reset
   PASS clock comparison: 84 figures no worse than the start layout's

The own checks' bad-input cases in the same run each stopped their check
(``every own check stopped on its bad input``, ``the clock comparison
stopped on every planted regression``).

Clock check
-----------

The clock check's summary lines at each corner in functional mode, from run
54, with the register names cut. Shift mode gives the same figures.

.. code-block:: text

   clk: 58067 tree pins, 31407 register and 14 macro clock pins, 5342 nets above the leaves
   reg_clk: 102 tree pins, 88 register and 0 macro clock pins, 2 nets above the leaves
   ss_100C_1v60 func clk port: driver's share 0.157 ns, edge 0.202 ns at clock_trunk_pin_0/A
   ss_100C_1v60 func clk port: load on the port 0.0382 pF
   ss_100C_1v60 func reg_clk port: driver's share 0.113 ns, edge 0.144 ns at clkbuf_0_reg_clk/A
   ss_100C_1v60 func reg_clk port: load on the port 0.0272 pF
   ss_100C_1v60 func clk (12.500000 ns): insertion 3.526 ns, skew 0.479 ns, early to late 0.914 ns, 31421 clock pins
   ss_100C_1v60 func reg_clk (50.000000 ns): insertion 0.486 ns, skew 0.006 ns, early to late 0.070 ns, 88 clock pins
   tt_025C_1v80 func clk port: driver's share 0.094 ns, edge 0.124 ns at clock_trunk_pin_0/A
   tt_025C_1v80 func clk port: load on the port 0.0373 pF
   tt_025C_1v80 func reg_clk port: driver's share 0.067 ns, edge 0.089 ns at clkbuf_0_reg_clk/A
   tt_025C_1v80 func reg_clk port: load on the port 0.0268 pF
   tt_025C_1v80 func clk (12.500000 ns): insertion 1.934 ns, skew 0.280 ns, early to late 0.514 ns, 31421 clock pins
   tt_025C_1v80 func reg_clk (50.000000 ns): insertion 0.276 ns, skew 0.004 ns, early to late 0.040 ns, 88 clock pins
   ff_n40C_1v95 func clk port: driver's share 0.068 ns, edge 0.092 ns at clock_trunk_pin_0/A
   ff_n40C_1v95 func clk port: load on the port 0.0371 pF
   ff_n40C_1v95 func reg_clk port: driver's share 0.049 ns, edge 0.066 ns at clkbuf_0_reg_clk/A
   ff_n40C_1v95 func reg_clk port: load on the port 0.0268 pF
   ff_n40C_1v95 func clk (12.500000 ns): insertion 1.310 ns, skew 0.200 ns, early to late 0.357 ns, 31421 clock pins
   ff_n40C_1v95 func reg_clk (50.000000 ns): insertion 0.192 ns, skew 0.003 ns, early to late 0.028 ns, 88 clock pins

Views
-----

``make trunk-views`` wrote the hand-off views, and ``make trunk-views-check``
with ``SIGNOFF_OUT`` naming run 54's sign-off output compared each corner's
timing model with flat timing on run 54's parasitics: every model within 0.050 ns, worst leniency 0.006 ns
at ss (``s_axi_`` hold). Both ran in the build of run 51, whose final DEF
equals run 54's.

.. code-block:: text

   corner        group    ports    setup     hold  out late  out early
   ss_100C_1v60  s_axi_     415   +0.000   +0.006    -0.008     -0.002
   ss_100C_1v60  m_axi_     401   +0.000   +0.003    -0.007     -0.002
   ss_100C_1v60  reg_        81   +0.000   -0.000    -0.001     -0.000
   tt_025C_1v80  s_axi_     415   +0.003   +0.004    -0.006     -0.001
   ff_n40C_1v95  s_axi_     415   +0.004   +0.002    -0.005     -0.000
   PASS views check: every model within 0.050 ns of flat timing at 3 corners

What was not checked
--------------------

- The trials' own figures other than those in the table were not read, and
  trials that stopped at the first global route were not routed. Four
  trial builds were removed before their detailed router's counts were
  read (runs 47, 48, 50 and 52 of *Runs*).
- The first global route's figure moved between 1,203 and 3,673 tracks
  among placements that differ only in the root zone's extent or
  allowance. Whether a zone between 45% and 50% would route within 1,369
  tracks and keep the trunk rule under release 1.3's figures was not
  tried.
- The root zone's blockage was not checked against the zone's measured
  density during the flow, and no check holds the macros' ``dout``
  registers near their pins (*Design review*, section Layout changes of
  release 1.7, rows L1 and L2).
- The register clock pin edge at tt keeps 5.5 ps of its 150 ps limit. The
  ECO round's twins hold the edge at ss to 0.22 ns, and the sign-off's
  clocks check measures it at tt on every build.
- The static IR drop was measured on the whole layout only; the shares of
  the grid and of the denser placement in its rise from 0.74 % were not
  separated.
