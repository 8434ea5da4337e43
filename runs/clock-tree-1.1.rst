Clock tree round a shared distribution
======================================

Release 1.0 misses the clock insertion limit by 0.088 ns (3.588 ns at
ss_100C_1v60, routed and extracted) and the trunk rule round the root, where
72 unit gate copies and 207 head buffers leave one small area on
double-width wires. A fourth structure was designed to take the head stage
out of every way and the many gate copies and heads away from the root. It
was built at the tree stage in thirteen variants and through global routing
in one, missed its budget by about 1 ns, and was not taken further, so the
release keeps the tree of *Design of the inline ECC engine*, section Tree
and trunk rule.

Structure and budget
--------------------

The root drives an ungated distribution of ``clkinv_16`` levels on
double-width met3 and met4. Each level splits the loads below it by place
into a fixed count of parts and puts an inverter at each part's centre, and
every way of a level carries the same count of repeaters, so every way
passes the same count of inverters. The distribution ends at taps. A tap is
a group of region drivers within 150 um of its centre, and its inverter
(``clkinv_8``) drives one copy of the unit gate for each region driver of
the group, the copies stacked beside it. A copy's load is then one
``clkbuf_16`` input and at most 150 um of wire, 0.045 pF at most. Region
drivers are ``clkbuf_16`` buffers (at most 0.28 pF) over the row gate
copies, whose groups are held to 0.039 pF, since routing adds about a fifth
to such a net and the ``sdlclkp_4`` edge at tt passes 150 ps at 0.047 pF.
The root drivers are inverters or buffers, whichever makes the count of
inverters on every way even. The budget at the tree stage, at ss_100C_1v60
with the aging derate, was 3.25 ns, which keeps 0.16 ns for routing, as
release 1.0 needed, and the stages below were planned at 3.00 ns of it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Load and reach
     - Budget (ns)
     - Built, h2 (ns)
   * - port driver into the pin
     - ``buf_4`` of the constraints
     - one pin inverter
     - 0.15
     - 0.16
   * - trunk
     - ``clkinv_16`` beside the pin
     - 0.9 mm and four root inverters, 0.29 pF
     - 0.30
     - 0.34
   * - root
     - ``clkinv_16``, one for each first-level way
     - 0.25 pF
     - 0.25
     - 0.42
   * - distribution, three levels of 4, 3 and 3 parts
     - ``clkinv_16``
     - 0.25 pF each
     - 0.90
     - 1.29
   * - tap
     - ``clkinv_8``
     - copies stacked beside it, 0.03 pF
     - 0.15
     - 0.30
   * - unit gate copy
     - ``sdlclkp_4``
     - one region driver within 150 um
     - 0.40
     - 0.50
   * - region driver
     - ``clkbuf_16``
     - 0.28 pF
     - 0.40
     - 0.52
   * - leaf driver
     - row gate copy ``sdlclkp_4``
     - 0.039 pF of flip-flops
     - 0.45
     - 0.51
   * - total
     -
     -
     - 3.00
     - 4.04

The built column is build h2's way to a register of the read tracker, listed
in the next section. The latest sink of that build arrived at 4.24 ns. Every
stage misses its budget, and the distribution most. The root inverters see a
0.30 ns edge from the pin inverter, which drives the trunk and four root
inputs.

Builds at the tree stage
------------------------

Thirteen variants were built at the tree stage on the detailed placement of
run 22 (the layout of commit 6f52a38), by ``flow/cts.tcl`` of commit 5b4b453
cut before the repairs, with wires estimated from placement by the slow
extraction rules at ss_100C_1v60 with the aging derate. The figure is the
latest arrival over every register and macro clock pin before balancing.

.. list-table::
   :header-rows: 1

   * - Build
     - Structure
     - Latest arrival (ns)
     - Clock slew (ns)
   * - a
     - as planned: three levels of 4 parts, repeaters 3, 1, 1; a copy beside each upper inverter; upper and region ``clkinv_16``
     - 4.643
     - 0.426
   * - b
     - a, with one ``clkbuf_16`` region level in place of the upper and region inverters (parity kept by the root cell)
     - 4.254
     - 0.464
   * - c
     - copies stacked at taps (``clkbuf_16``), taps within 130 um of their region drivers, two levels of 4
     - 4.376
     - 0.727
   * - d
     - c with three levels of 4, 4 and 3 and region drivers up to 0.28 pF
     - 4.272
     - 0.508
   * - e
     - d with ``clkbuf_16`` in the distribution
     - 5.083
     - 0.512
   * - f1, f2, f3
     - d with ``clkinv_8`` taps; f2 with levels of 2, 4 and 4; f3 with the root 900 um up
     - 4.305, 4.663, 4.384
     - 0.529, 0.662, 0.494
   * - g1, g3
     - no region level: unit gate copies drive up to 0.039 pF of row gate copies, four levels
     - 4.304, 4.753
     - 0.493, 0.665
   * - h1
     - f3 without repeaters (reach 1.4 mm)
     - 4.360
     - 0.515
   * - h2
     - h1 with levels of 4, 3 and 3 and taps within 150 um
     - 4.240
     - 0.640
   * - h3
     - h1 with six levels of 2
     - 4.468
     - 0.407

Release 1.0's tree came to 3.560 ns at this point on the same placement
(the tree-stage log of run 22), so every variant is 0.7 to 1.5 ns later. The way
of h2 to ``u_tracker.u_ar_pieces.cur_piece[28]`` (the rising edge at ss,
arrivals from the timer after legalization):

.. code-block:: text

   clock_trunk_pin_0/Y                  fall 0.499
   clock_trunk_root_1/Y                 rise 0.922
   clock_trunk_level0_2/Y               fall 1.306
   clock_trunk_level1_4/Y               rise 1.614
   clock_trunk_level2_7/Y               fall 2.211   10 taps, 0.58 pF
   clock_tap_66/Y                       rise 2.508
   u_tracker_gate.u_cell_copy_29/GCLK   rise 3.009
   clock_branch7_region_30/X            rise 3.528
   clockgate$_93_copy_8/GCLK            rise 4.040

The cause is the fan-out before the gate. In 1.0 the unit gate copies stand
at the root, so the fan-out from one root to 72 copies and 207 heads costs
cells but almost no wire, and the distance is then covered by chains of
repeaters that each drive one load. A shared distribution must reach every
tap, 157 to 192 of them (or 2,641 gate copies in g), before any gating, so
each of its levels drives a spread of sub-parts, 0.18 to 0.58 pF rather than
0.25 pF, because the wire from a part's centre to the centres of its
sub-parts grows with the part, and takes 0.31 to 0.60 ns rather than the
0.30 ns of the budget. Splitting finer adds levels (h3), and coarser loads
each level more (f2, g3). The gate copy, the region driver and the row gate
copy below the tap take 1.5 ns together and the tap 0.3 ns, so within the
3.25 ns budget the distribution would have had to reach the farthest tap in
about 1.4 ns from the pin, against 2.2 ns in h2. Release 1.0's latest way
reaches the input of its upper inverter, past the gate copy, at 2.76 ns, and
the way of h2 reaches the matching point, the region driver's input past the
gate copy, at 3.01 ns.

Global routing of build h2
--------------------------

Build h2 was also taken through the tree stage's repairs and global
routing (flow of commit 5b4b453, against the release build's own logs):

.. list-table::
   :header-rows: 1

   * - Global routing, ss_100C_1v60 unless named
     - Release 1.0
     - h2
   * - insertion at ss, ff
     - 3.460 ns, 1.422 ns
     - 4.125 ns, 1.713 ns
   * - skew at ss
     - 0.455 ns
     - 0.548 ns
   * - clock slew
     - 0.361 ns
     - 0.665 ns at a tap's input
   * - trunk nets
     - 6,196
     - 2,713
   * - setup, hold at ss, hold at ff
     - +0.314, +0.365, +0.102 ns
     - -0.476 (TNS -9.23), +0.348, +0.065 ns
   * - overflow against the adjusted capacity
     - 1,369 tracks
     - 5,395 tracks

Setup misses on paths whose launch is clocked late by the slower tree, and
the taps' inputs break the clock slew limit, where a level's inverter
drives ten taps. Tt insertion, register clock pin slew at tt, clock power
and the idle ratio were not measured, since the build stopped at global
routing.

The structure was not taken to detailed routing, since the specification
allows that only with the tree within its limits and no overflow. The flow
went back to the 1.0 tree in commit abe5870, so the release layout is that
of 6f52a38, and clock insertion and the trunk rule stay open with their 1.0
figures. Not measured: idle power, setup and hold and the routed trunk rule
of this structure. Its idle cost (about 60 distribution inverters, 160 taps,
480 gate copies and 30 mm of wire, about 5 mW at tt) was estimated only, and
its builds had 2,371 to 4,442 trunk nets against 6,196 in 1.0.

A wider ring round the release 1.0 tree
---------------------------------------

The trunk rule's misses were read on the release layout segment by segment
(the trunk nets' routed paths, as the clock check reads them). Of 2,730
default-width segments over 2 um on met3 and met4, 2,093 lie within
250 um of the root, and all but one of the 48 over 20 um are head buffers'
nets there.
Elsewhere the segments are 2 to 5 um long at cell pins: the router narrows
a net with a non-default rule to the default width inside a box of three
track pitches round each pin's access points, and no command of the router
sets that box, so a pin approach on met3 or met4 can run longer than 2 um
at the default width whatever the placement.

Run 24 took the 1.0 tree through routing and the ECO with the unit gate
copies and heads on a ring of 150 um rather than 60 um and a root inverter
for every 8 gates rather than 16 (the clock check at ss_100C_1v60 on the
final layout):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (ring 60 um)
     - Run 24 (ring 150 um)
   * - trunk nets with default-width segments over 2 um
     - 619
     - 483
   * - such segments within 250 um of the root, and over 5 um
     - 2,093, 1,116
     - 439, 466
   * - trunk nets off met3 and met4 in segments over 2 um
     - 141, 695 um
     - 18, 50 um
   * - insertion at ss, routed
     - 3.588 ns
     - 3.701 ns
   * - clock slew at ss
     - 0.363 ns
     - 0.408 ns at the root inverters' inputs (over the limit)

The wider ring removes most of the crowding round the root, but its longer
wires from the root inverters, and the pin inverter's load of 12 root
inputs, cost 0.11 ns of insertion and break the clock slew limit. It was
not kept. The remaining narrow segments are the router's pin approaches.

The ECO's reroutes add to the off-layer wire. On the release build's
database before the ECO (detailed routing's own output) the clock check at
ss read 639 narrowed nets and 98 nets with 412 um off met3 and met4; after
it, 619 and 141 nets with 695 um. The rerouted nets keep the trunk rule and
the tree stage's layer range, and the router still takes parts of them
over met1 and met2. Where those parts lie was not read.

Far ways gated at the end of shared chains
------------------------------------------

A fifth structure was budgeted and not built. Its far ways leave the root
on shared chains of ``clkinv_16`` repeater pairs and are gated at the end
of each chain, where a unit gate copy drives one upper inverter. Its budget
review put the far way at about 3.45 to 3.55 ns at the tree stage at
ss_100C_1v60 with the 1.113 derate, against 3.55 ns for the 1.0 tree on
the same stage figures (run 19's latest way, *Clock tree built to a stage
budget*, section Attempt 4: shared chains, a ring at the root, and the
routed result).

The stages that the review recomputed were looked up here in the kit's
ss_100C_1v60 Liberty tables, interpolated linearly in input slew and load.
Each delay is the table value times 1.113, and each output transition is
the next stage's input slew. Wire delay is left out. The root level is the
review's 0.50 pF on five ``clkinv_8`` root inverters, one for each 16
gates, with the 0.57 pF of ten chains' first inputs spread over them, and
their input edge is the 0.30 ns that the specification gives there. The
port, pin inverter and trunk take run 19's 0.80 ns for trunk and root less
the root's 0.31 ns. The upper and region inverters and the row gate copy
are run 19's figures, as in the review. The ranges are for repeaters that
drive 0.17 and 0.18 pF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Load (pF)
     - Input slew (ns)
     - Table delay (ns)
     - Delay x 1.113 (ns)
     - Output slew (ns)
   * - port, pin inverter and trunk
     - ``buf_4``, ``clkinv_16``
     - run 19
     -
     -
     - 0.49
     -
   * - root, rising
     - ``clkinv_8``
     - 0.214
     - 0.300
     - 0.415
     - 0.462
     - 0.371
   * - repeater 1, falling
     - ``clkinv_16``
     - 0.17 to 0.18
     - 0.371
     - 0.317 to 0.326
     - 0.353 to 0.363
     - 0.217 to 0.225
   * - repeater 2, rising
     - ``clkinv_16``
     - 0.17 to 0.18
     - 0.217 to 0.225
     - 0.246 to 0.257
     - 0.273 to 0.286
     - 0.184 to 0.192
   * - repeater 3, falling
     - ``clkinv_16``
     - 0.17 to 0.18
     - 0.184 to 0.192
     - 0.243 to 0.254
     - 0.270 to 0.283
     - 0.194 to 0.204
   * - repeater 4, rising
     - ``clkinv_16``
     - 0.17 to 0.18
     - 0.194 to 0.204
     - 0.235 to 0.246
     - 0.261 to 0.274
     - 0.183 to 0.191
   * - gate copy, rising
     - ``sdlclkp_4``
     - 0.047, one upper inverter 25 um away
     - 0.183 to 0.191
     - 0.487 to 0.490
     - 0.542 to 0.546
     - 0.250
   * - upper and region inverters
     - ``clkinv_16``
     - run 19
     -
     -
     - 0.43
     -
   * - row gate copy
     - ``sdlclkp_4``
     - run 19
     -
     -
     - 0.46
     -
   * - total
     -
     -
     -
     -
     - 3.54 to 3.59
     -

The tables bear out the review's single figures. A ``clkinv_16`` input is
0.0408 pF on the rising edge against 0.0042 pF for the ``sdlclkp_4`` clock
pin, 25 um of wire makes the gate copy's load 0.047 pF, the root inverter
takes 0.31 ns at 0.10 pF and 0.46 ns at 0.214 pF, and the gate copy takes
0.54 to 0.55 ns. The four repeaters take 1.06 to 1.11 ns only when the
first sees their own 0.18 to 0.19 ns edge. The loaded root inverter hands
it 0.37 ns, which adds 0.10 ns.

The far way therefore comes to 3.54 to 3.59 ns. That does not confirm
the review's 3.45 to 3.55 ns, being 0.04 to 0.09 ns later, and the
structure is no better than the 3.55 ns of the 1.0 tree on the same stage
figures. Over the six root inverters of the release layout (0.178 pF each)
the root takes 0.42 ns and the way 3.47 to 3.52 ns, within the review's
range and at most 0.08 ns earlier than the 1.0 tree.

The comparison rests on run 19's figures for the stages that both trees
share. Priced wholly at table values and the specification's caps below
the trunk (upper 0.135 pF, region 0.09 pF, row gate copy 0.045 pF), the
far way of this structure comes to 3.61 to 3.66 ns, and the 1.0 way, with
a gate copy at 0.045 pF, a head at 0.20 pF and the same repeaters, to 3.96
to 4.01 ns against its measured 3.55 ns. On that basis this structure
would be about 0.35 ns earlier, most of it the head stage that it drops
(0.56 ns at 0.20 pF, 0.42 ns in run 19). The wire in the chains' 0.57 pF
at the root and the chains' real loads were not checked.
