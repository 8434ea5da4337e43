Trunk rule of release 1.3: diagnosis, trials and the metal-only ECO
===================================================================

Release 1.3 widens narrow clock trunk segments on met3 and met4 of release
1.2's routed layout (``build/eco/flow/final.def``, commit 3a497d4), as
*Design of the inline ECC engine*, section Release 1.3, the trunk rule by
metal alone, describes. This record gives the diagnosis by class, the
trials, the ECO's result and what stays open. The segment lists come from
``scripts/trunk_segments.tcl`` on release 1.2's layout (``make
build/trunk/segments/start.tsv``) and on release 1.3's, the router's
messages from the flow's logs, and the clock and trunk figures from the
clock check (``scripts/check_clocks.tcl``) at three corners.

Diagnosis by class
------------------

A segment breaks the rule when it runs over 2 um on met3 or met4 at the
default width, or over 2 um on met1 or met2. On release 1.2's layout (the
same as release 1.1's):

.. list-table::
   :header-rows: 1

   * - Class
     - Segments
     - Length
     - Nets
     - Beside it now, within the rule's reach
   * - narrow, within 250 um of the root inverter
     - 2,095 (1,483 met3, 612 met4)
     - 12,931 um
     - 345
     - another trunk net 893, a signal 164, a leaf clock net 8, a supply
       shape 517, nothing 807
   * - narrow, further out, outside a pin box
     - 631
     - 2,913 um
     - 355
     - another trunk net 22, a signal 94, a leaf clock net 18, a supply
       shape 176, nothing 367
   * - narrow, further out, inside a pin box
     - 4
     - 24 um
     - 4
     - a supply shape 2, nothing 2
   * - off met3 and met4 (met1 134, met2 45)
     - 179
     - 695 um
     - 141
     - a signal 168, another trunk net 36, a leaf clock net 27

"Beside it" counts wire of another net on the same layer whose centre line
lies within 0.9 um of the segment's (half the rule's width and its
spacing), supply shapes being the met4 straps and the grid's via pads. The
pin box is taken as three pitches of met1, the layer of the cells' pin
access, round a pin of the net; with three pitches of the segment's own
layer, as the clock check counts it, 62 of the 635 further out lie
inside.

The router states the cause of the narrow class itself. Its log of the
first detailed route counts 19,267 um of trunk wire of 505 nets that could
not keep the rule away from pins and was written at the default width, and
26 nets that miss the layer range; after the flow's timing ECO (release
1.1's final layout) it counts 16,851 um of 495 nets and 54 nets (the
messages stand in ``tools/README.rst``, section Narrow trunk wire in the
router's log).

So a trunk segment is narrow where the router could not keep the rule's
width and spacing when it routed that net, and the same run later spreads
clean wires, which moves neighbours away. Near the root 43 %
of the narrow segments still have another double-width net within the
rule's reach, the crowding that run 24's wider ring relieved, but 39 % near
the root and 58 % further out have nothing beside them in the finished
layout: the room came after the segment was written. Only 4 of the 635
narrow segments further out lie inside a pin box, so pin approaches are not
the cause there.

The wire off met3 and met4 has two causes. 110 of the 179 segments end
within 1 um of a pin of their own net: they approach a pin on met1 or met2
for more than 2 um where the way up from the pin is taken, with a signal
wire beside 168 of the 179. Of the 69 in the middle of a route, 20 lie
inside a global-route guide of their own net on met1 or met2, so the global
route put the net there (``clock_branch0_head_39_out`` has a met1 guide of
200 um, 1,614.6 to 1,814.7 um along y = 717.6 to 724.5 um), and 49 are
detours of the detailed router off its guides. The first detailed route
left 98 nets with 412 um off the layers; the flow's timing ECO, which
routed trunk nets again with the rule and the layer range in force, took
it to 141 nets and 695 um (review row M3).

Samples read on the layout (``build/diag`` scripts printed every shape
within 3 um and the net's guides):

.. list-table::
   :header-rows: 1

   * - Net, class
     - Segment
     - What lies beside it, guide
   * - ``clock_trunk_root_out``, near the root
     - met4, 5.5 um, x = 1,559.49 um, y = 697.14 to 702.67 um, 26 um from
       the root
     - part of a narrow chain of about 15 um among the gate copies and
       balance buffers that the net drives, from beside
       ``u_write_gate.u_cell_copy_3`` to ``u_sub_gate.u_cell_copy_2_balance_6``;
       nothing within the rule's reach in the finished layout; the net's
       guides there are met1 and met2 only (the pins' gcells). The net lies
       on a way that sets insertion or skew at ff, so the ECO leaves it as
       it is
   * - ``clock_branch3_head_50_out``, further out
     - met3, 16.0 um, y = 697.75 um, 290 um from the root
     - the nets of heads 42 and 51 would lie 1.2 and 0.6 um beyond a
       widened edge and the grid's via pad 0.8 um; the fit names a piece of
       its own net as the first shape that a widened wire would come too
       near, so it stays narrow
   * - ``clock_branch5_repeater_325_out``, further out
     - met3, 11.1 um, y = 801.07 um, 893 um from the root
     - nothing within the rule's reach; the guide is met3 along the whole
       segment. Widened (``runs/trunk_sample.png``)
   * - ``clock_branch0_head_39_out``, off met3 and met4
     - met1, 8.3 um, y = 721.65 um, 78 um from its nearest pin
     - signal wires on met1; inside the net's 200 um met1 guide

Trials
------

The plan asks for a trial on the root's nets first, carried on only if the
width and layer range hold there without lengthening any leaf net.

Two trials routed the root's nets again with the detailed router: the 345
trunk nets with narrow segments within 250 um of the root lost their wires
and were routed ahead of every other net, once with the router's timing and
once without it, antenna repair left out, on release 1.2's database, from a
scratch script that is not kept (its commands are in *Tools*, section
Narrow trunk wire in the router's log). Neither was carried on:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Reroute, with timing
     - Reroute, without timing
   * - trunk nets with narrow segments
     - 619
     - 606
     - 577
   * - narrow segments within 250 um of the root
     - 2,095
     - 1,756
     - 1,593
   * - trunk nets off met3 and met4
     - 141
     - 202
     - 210
   * - trunk wire off met3 and met4
     - 695 um
     - 1,152 um
     - 1,235 um
   * - other nets whose wire changed length
     - 0
     - 1,373
     - 1,480
   * - the router's narrow wire, by its log
     - 16,851 um, 495 nets
     - 12,330 um, 483 nets
     - 11,488 um, 466 nets

Both cut the narrow segments near the root by a fifth to a quarter, but the
router again could not keep the rule for most of them, took 61 to 69 more
nets off met3 and met4, and moved over 1,300 other nets, leaf clock nets
among them, which the plan forbids (rows M2 and M3).

The third trial widens the root's segments as they lie (``make
trunk-trial``: segments with both ends within 250 um of the root alone):
291 segments of 168 nets take the rule's width, the router's design rule
check and the antenna check find nothing, no other wire changes, and the
guard passes with every clock figure equal at the three corners. It was
carried on to the whole trunk.

The ECO
-------

The stage, as the release's ``make signoff`` ran it on a clean checkout of
commit 41a4974 (*Release 1.3*), printed:

.. code-block:: text

   trunk fit: 922147 shapes on met3 and met4
   trunk fit: 135 nets on the ways that set insertion and skew are kept as they are
   trunk fit: 495 narrow segments over 2.0 um take the rule's width as they lie, 2048 do not
   widen_def: 495 trunk segments widened in 294 nets
   PASS clock comparison: 78 figures no worse than the start layout's

The widened layout's wiring check found no open, and the router's design
rule check and the antenna check found no violation.

.. list-table::
   :header-rows: 1

   * - Figure (clock check, every corner)
     - Release 1.2
     - Release 1.3
   * - trunk nets with narrow segments
     - 619
     - 532
   * - narrow segments over 2 um
     - 2,730
     - 2,235
   * - their length
     - 15,867.8 um
     - 13,566.3 um
   * - longest narrow segment
     - 49.4 um
     - 49.4 um
   * - trunk nets off met3 and met4
     - 141
     - 141
   * - their wire
     - 695 um
     - 695 um
   * - longest segment off met3 and met4
     - 14.5 um
     - 14.5 um
   * - insertion ``clk``, ss, tt, ff
     - 3.588, 1.963, 1.333 ns
     - 3.588, 1.963, 1.333 ns
   * - skew ``clk``, ss, tt, ff
     - 0.488, 0.268, 0.197 ns
     - 0.488, 0.268, 0.197 ns
   * - clock slew at any tree pin, ss
     - 0.363 ns
     - 0.363 ns
   * - edge at register clock pins, ss, tt, ff
     - 0.235, 0.130, 0.089 ns
     - 0.235, 0.130, 0.089 ns

The 135 kept nets are the ways to every register clock pin within 15 ps of
the latest or earliest arrival at the three corners; 187 narrow segments
lie on them. The frozen check of the sign-off counts 294 nets changed and
no cell added, removed, resized or moved.

The guard and the own checks use the same comparison
(``scripts/compare_clocks.py``), which now reads the register clock pin
edge, the narrow and off-layer segment counts, their lengths and the
longest of each besides insertion, skew and clock slew. Its bad-input case
(``make trunk-own-check-faults``, ``tests/cases/clock_compare_faults.sed``)
worsens the ss and tt logs of release 1.3's own check, and the comparison
stopped on each planted figure:

.. code-block:: text

   FAIL clock comparison: 8 figures worse than the start layout's: ss_100C_1v60 func clk insertion ns: 3.588 -> 3.999;
   ss_100C_1v60 longest of the trunk segments off met3 and met4 um: 14.5 -> 99.9; ss_100C_1v60 narrowed trunk nets: 619 -> 9999;
   ss_100C_1v60 trunk nets off met3 and met4: 141 -> 9999; tt_025C_1v80 func clk clock pin slew ns: 0.13 -> 0.999; ...

Two earlier builds of the stage were refused on the way:

* With no spacing kept to pieces of the segment's own net, 1,038 segments
  fitted, and the router's design rule check found 446 metal spacing
  violations, each between a widened segment and a piece of its own net.
  The fit now keeps the layer's spacing to such pieces: 608 fitted, with
  no violation.
* With every trunk net open to widening, the guard found insertion at ss
  3.590 ns against 3.588 ns and at tt 1.965 ns against 1.963 ns; the
  wider wire on the latest way loads its drivers. Keeping the ways that set
  insertion and skew gave 3.589 ns, a wider wire beside them adding
  coupling; keeping 1.5 um off them as well gave every figure equal.

What stays narrow, and why
--------------------------

Of the 2,730 narrow segments, 495 were widened and 187 lie on the kept
ways. The first shape that blocks each of the other 2,048:

.. list-table::
   :header-rows: 1

   * - Blocked by
     - Near the root
     - Further out
     - Cause
   * - a piece of its own net
     - 584
     - 176
     - the router's jogs leave pieces of the net on neighbouring tracks; a
       wider wire would come within the layer's spacing of them
   * - another double-width trunk net
     - 503
     - 68
     - the crowding round the root; one of the two must move
   * - the supply grid
     - 102
     - 61
     - met4 straps and the grid's via pads on met3
   * - a signal or leaf clock net
     - 107
     - 97
     - the net would have to move
   * - within 1.5 um of a kept way
     - 334
     - 16
     - coupling onto the ways that set insertion and skew

Each needs other wire moved, which this router did only at the cost of the
trials above, so these segments stay, with the wire off met3 and met4, in
the trunk rule's row of ``signoff/pending``.

Pictures
--------

``runs/trunk_root.png`` (``make trunk-pictures``) shows the trunk
segments of the 600 um square round the root inverter on release 1.3's
layout: grey at the rule's width, green widened by the ECO, red still
narrow, blue off met3 and met4, the root as a black square at the centre.
``runs/trunk_sample.png`` shows ``clock_branch5_repeater_325_out``
highlighted over met3 and met4 round its widened segment, 893 um from the
root.

What failed or was not checked
------------------------------

* The first sign-off configuration listed the changed layers, met3 and
  met4, under the frozen table's ``layers``, which names the layers that
  must not change, and the frozen check failed on 212 and 152 changes. It
  now lists every other layer and names met3 and met4 in its reason.
* The router's log gives its narrow wire as totals; the cause of a single
  segment was read from the finished layout, not from the router.
* Guides were read only on the start layout; the widened layout, read from
  its DEF, carries none.
* Rerouting a net's own jogs, moving blocking signals with every other net
  held as special wiring, and taking wire off met1 and met2 were not tried.
