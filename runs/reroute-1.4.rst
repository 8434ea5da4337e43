Release 1.4 stage: every wire routed again, the clock nets first
=================================================================

Release 1.4 was planned to route every wire of release 1.3's layout again
on its cells and placement, with the clock nets routed first, so that
fewer trunk segments are written at the default width and fewer leave
met3 and met4. It changes metal alone. No cell is added, removed, resized
or moved, and the netlist, the tree and the supply grid stay as they are.
The stage (``eco/reroute.mk``, ``eco/reroute_global.tcl``,
``eco/reroute_detail.tcl``) keeps release 1.3 buildable. It was run on
release 1.3's layout, rebuilt in the same build folder from this checkout
(its DEF equal to release 1.3's but for the header), and stopped at its
first guard, the global route's overflow, so no release 1.4 layout was
written. A trial then routed past that guard for this record, and missed
the release rule and three more guards. Release 1.3 stays the hand-off.
The figures come from ``make reroute`` and ``make reroute-trial`` with the
scripts of commit b5cf700, release 1.3's own clock check with those of
commit c8d53bc, and the sign-off run named below.

The stage
---------

``eco/reroute_global.tcl`` copies release 1.3's database, removes the
wires of all 128,637 routed nets and keeps the 652,165 cells (fill, taps
and diodes included), the supply grid and the pins. It runs one global
route of all nets with the flow's layer adjustments (met1 0.45, met2 0.35,
met3 0.15, met4 0.10) and the clock layer range met3 to met4, with every
trunk net held to it, as the flow's global route did. The overflow against
the adjusted capacity is read from the congestion report, and the stage
stops before detailed routing if it is above 1,369 tracks, the figure with
which the flow's first global route went on (review row F3).
``eco/reroute_detail.tcl`` routes every clock net of both clocks, trunk
and leaf, first and lets them give way last, in the router's order without
its timing so that they keep their guides' layers and their rule's
spacing, with every signal net in the same run. Antennas are cured by
metal alone. The stage stops on any changed cell, wiring fault, design
rule violation or antenna violation.

The layout is kept only if no trunk figure is worse than release 1.3's
(narrow nets, segments, their length and the longest, nets and wire off
met3 and met4, the longest segment off them, and other nets' shapes within
the rule's spacing with their longest run), insertion at each corner is
at most 5 ps later (the cost of the rule's width on the ways that set it,
review row F5), every other clock figure is no worse, and the sign-off's
clocks, slack and electrical checks pass on it (review row F4). Release
1.4 is made only if nets with narrow segments fall to 266 or fewer and
nets off met3 and met4 to 70 or fewer within these guards. Its
configuration (``signoff/iecc-reroute.toml``) starts its frozen table from
release 1.3's DEF, keeps ports, pins and their order, outline, netlist,
placement, base layers, clock tree, via4 and met5, and allows no cell
change and at most 8.827e6 um of wire (release 1.3's 8.654e6 um and 2 %).

Global route and its guard
--------------------------

The overflow is the sum of the congestion report's entries, which is the
router's own count::

   9_1_reroute_global: overflow 6826 tracks against the adjusted capacity, in 5308 entries of the congestion report
   FAIL global route overflow 6826 tracks against the adjusted capacity, above 1369: no detailed route

No gcell edge is over its real tracks. By layer, against the flow's first
global route of release 1.0, which gave the 1,369 of review row F3:

.. list-table::
   :header-rows: 1

   * - Global route
     - Nets
     - met1
     - met2
     - met3
     - met4
     - Total
   * - flow, release 1.0, after the tree
     - 121,188
     - 558
     - 341
     - 458
     - 12
     - 1,369
   * - this stage, release 1.3's netlist
     - 128,637
     - 3,324
     - 825
     - 2,633
     - 44
     - 6,826

The same script, run by hand on the flow's database after the tree
(``build/flow/4_1_cts.odb``), gives 1,369 tracks exactly, so the method
reads the figure of row F3. The difference is the netlist: after its first
global route the flow added 6,799 hold buffers (4,362 in global routing,
2,437 in the timing ECO), 580 repair buffers and 55 antenna repeaters, and
release 1.2 added 11 cells, so release 1.3 has 7,449 more nets, most of
them short nets beside registers on met1 and met2. The detailed route that
release 1.3 keeps started from guides 3,711 tracks over after the flow's
repair, and the timing ECO's incremental route came after that. The limit
of 1,369 tracks therefore belongs to a smaller netlist, and the one global
route of release 1.3's netlist with the flow's settings is far above it.
The guard stands as the plan set it.

Trial past the guard
--------------------

``make reroute-trial`` runs the stage's detailed route on the same global
route in ``build/reroute/trial``. Its layout is never used.

The route of the 14,093 clock nets first, as section The stage describes,
ended with no router violation, no wiring fault and every cell as it was.
After the route the router found 1,314 antenna violations, which jumpers
cured but for one, on the trunk net ``u_tracker_gate.u_cell_copy_5_out``
into ``clock_branch7_head_10_balance_76/A``. The stage's antenna check stops
there. The router's totals, beside those of release 1.3's routing (the
flow's timing ECO, whose wire release 1.3 keeps)::

   [WARNING DRT-9919] 16692.9 um of wire of 505 nets could not keep their non-default rule away from pins and are written as taper.
   [WARNING DRT-9860] 21 net(s) miss the layers or lengths of set_net_routing (first: clock_branch2_head_0_out); report_net_routing lists them.

   release 1.3: 16850.7 um of 495 nets; 54 nets miss the layer range

Routing the clock nets first from an empty die left the router's narrow
wire as it was, and halved the nets that leave the layer range.

Clock and trunk figures
~~~~~~~~~~~~~~~~~~~~~~~

From the clock check at three corners (``build/reroute/trial/compared.txt``).
The trunk figures depend on the layout alone and are the same at every
corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Trial
   * - trunk nets with default-width segments over 2 um on met3 and met4
     - 532
     - 637
   * - such segments, their length, the longest
     - 2,235, 13,566 um, 49.4 um
     - 2,907, 15,641 um, 36.3 um
   * - trunk nets off met3 and met4, their wire, most of one net
     - 141, 695 um, 17.0 um
     - 96, 402 um, 11.1 um
   * - longest segment off met3 and met4
     - 14.5 um
     - 9.7 um
   * - other nets' shapes within the rule's spacing of trunk wire, longest run
     - 5,904, 22.41 um
     - 6,160, 25.52 um
   * - clk insertion at ss, tt, ff
     - 3.588, 1.963, 1.333 ns
     - 3.553, 1.954, 1.322 ns
   * - clk skew at ss, tt, ff
     - 0.488, 0.268, 0.197 ns
     - 0.474, 0.280, 0.197 ns
   * - clk clock slew at ss
     - 0.363 ns
     - 0.363 ns
   * - reg_clk clock slew at ss, tt, ff
     - 0.349, 0.222, 0.167 ns
     - 0.374, 0.238, 0.175 ns
   * - register clock pin edge at tt, clock check
     - 0.130 ns
     - 0.127 ns

Of the 84 figures that the stage's guard compares, 23 are worse: the
narrow nets, segments and length, the spacing count and its longest run,
the ``reg_clk`` clock slew at every corner and the ``clk`` skew at tt.
The worse clock figures stay within their limits, the ``reg_clk`` clock
slew at ss going from 51 to 26 ps of margin under 0.40 ns and the ``clk``
skew at tt from 332 to 320 ps under 0.6 ns. Insertion came out 35 ps earlier at ss, the
best of any layout of this design, and the wire off the trunk layers fell
by two fifths.

Counts by class
~~~~~~~~~~~~~~~

From ``scripts/trunk_segments.tcl`` on both layouts. "Beside" names the
first of another trunk net, a signal, a leaf clock net or a supply shape
whose wire lies within the rule's reach of the segment.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.3: segments, length, nets
     - Trial: segments, length, nets
     - Trial, beside
   * - narrow, within 250 um of the root inverter
     - 1,804, 11,444 um, 323
     - 2,369, 13,402 um, 400
     - trunk 1,053, signal 85, leaf 3, supply 281, nothing 947
   * - narrow, further out, outside a pin box
     - 428, 2,102 um, 274
     - 529, 2,212 um, 301
     - trunk 10, signal 52, leaf 9, supply 119, nothing 339
   * - narrow, further out, inside a pin box
     - 3, 21 um, 3
     - 9, 28 um, 8
     - signal 1, supply 3, nothing 5
   * - off met3 and met4
     - 179, 695 um, 141
     - 112, 402 um, 96
     - trunk 27, signal 74, supply 6, nothing 5

Of the 112 segments off the trunk layers, 83 end within 1 um of a pin of
their net, 14 follow a guide of their net on met1 or met2 and 15 are
detours, against 110 pin approaches, 20 along a guide and 49 detours on
release 1.2's layout. The trial's layout had not been through a timing
ECO, which on release 1.1's layout routed trunk nets again among routed
signals and took the wire off the layers from 412 to 695 um.

Causes read on the layout
~~~~~~~~~~~~~~~~~~~~~~~~~

``runs/reroute_root.png`` shows 600 um round the root inverter on the
trial's layout (grey at the rule's width, red narrow, blue off met3 and
met4), to compare with ``runs/trunk_root.png`` of release 1.3. Both have
the narrow wire in the same band about 150 um either side of the root,
where the 207 head nets leave the ring of 72 gate copies: 641 of the
trial's 2,369 near segments lie within 100 um of the root. Of the 2,369, 1,053
have another double-width net within the rule's reach and 947 have
nothing beside them in the finished layout, the same pattern as on
release 1.2's layout (893 and 807 of 2,095). Routing the clock nets first does not change which
wires the router narrows, since the rule's nets crowd each other there
(review row F3 counts about 621 of 855 crossings for the head nets alone
at 100 um). That crowding is set by the placement of the ring and the
heads, which a metal-only release cannot move.

Timing on the trial
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/iecc-reroute.toml -D reroutedir=build/reroute/trial
-D layout=9_2_reroute_detail --only clocks,slack,electrical`` on the trial's
DEF, written by a first run of the trial whose router totals, clock
figures and classes the run from commit b5cf700 repeated exactly::

   PASS  slack        48 of 48 items passed, 434 s
   FAIL  electrical   13 of 19 items passed, 433 s
           fail slew/func/ss_100C_1v60: 292 pins over; worst rebuffer27336/A 1.697 ns (at most 0.75), rebuffer6601/Y 1.526 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst rebuffer6601/Y 506.8 fF (at most 501.7)
           fail slew/func/tt_025C_1v80: 18 pins over; worst rebuffer27336/A 1.031 ns (at most 0.75), rebuffer6481/A 0.9133 ns (at most 0.75)

   PASS  clocks       16 of 16 items passed, 930 s
   figures: period_ns=12.5 setup_slack_ns=0.40981 hold_slack_ns=0.094909

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.3
     - Trial
   * - setup at ss, functional
     - +0.387 ns
     - +0.410 ns
   * - hold at ss, at ff
     - +0.335, +0.098 ns
     - +0.314, +0.095 ns
   * - register clock pin edge at tt (limit 150 ps)
     - 142.9 ps
     - 136.1 ps
   * - pins over the slew limit at ss, at tt
     - 0, 0
     - 292, 18
   * - pins over the capacitance limit at ss
     - 0
     - 1

The slew misses are on long repeated nets that the route led far round:
``net6601`` (570 um between its two pins) has 2,146 um of wire against
672 um in release 1.3, and ``net6480`` (685 um) 2,196 against 786 um.
Without its timing the router weighs no slew or load limit, and no timing
repair may follow in a metal-only stage (review row F2), so these nets
would need the route's congestion lowered, the case that the overflow
guard stops on.

Release rule
------------

Against the release rule (section The stage), the stage stopped at the
overflow guard, and the trial gives 637 narrow nets and 96 nets off met3 and
met4 and misses four of the stage's guards (overflow, the antenna left on a
trunk net, 23 clock and trunk figures worse than release 1.3's, and the
sign-off's slew and capacitance limits). No second try was made. The cause
of the narrow wire, crowding of the rule's nets round the root, is the same
as in the first route, and routing order and a route from empty left it in
place, while each fix that the record points to (a wider ring, fewer nets
through the band, timing repair of the long nets) moves cells or changes the
netlist. Release 1.3 stays the hand-off and the pending rows keep its
figures.

Release 1.3 with the spacing count
----------------------------------

``make signoff`` on a clean checkout of commit 178dd4e with an empty build
folder rebuilt releases 1.1, 1.2 and 1.3 with the clock check's spacing
count. Release 1.3's DEF equals commit 41a4974's but for its header, and
its ECO guard passed with 84 figures, the spacing count equal to release
1.2's::

   PASS clock comparison: 84 figures no worse than the start layout's
   SIGNOFF PASS iecc-trunk: 31 passed; not applicable: rebuilt, levels, faults
   FAIL 5904 shapes of other nets lie within the rule's spacing (met3 0.60 um, met4 0.60 um) of trunk wire on met3 and met4 (886 signal, 3118 clock, 1900 supply), beside 592 of 6196 trunk nets, longest run 22.41 um (net49024 beside clock_branch3_head_69_out on met3 at (1713.12, 768.33))
   make signoff failed: own-checks

The sign-off's record check passed 28 of 28 items, and the own checks
failed only on insertion and the trunk rule, as listed.

What was not run
----------------

The stage's guard on the trial (it stopped first), the configuration's
frozen, goals, equiv, rtl, bench and layout checks, DRC and LVS on a GDS
of the trial (none was written) and the views of the trial. The wire
length goal was set before the build (8.827e6 um, release 1.3's length
and the record check's 2 %); the router gives 8.667e6 um for the trial.

Targets
-------

.. code-block:: text

   make reroute            # the stage on the hand-off layout, with its guards
   make reroute-trial      # its detailed route past the overflow guard, into
                           # build/reroute/trial, with the clock check and classes
   make reroute-picture    # runs/reroute_root.png
   make reroute-function   # signoff/iecc-reroute.toml's lock and design checks (in CI)
