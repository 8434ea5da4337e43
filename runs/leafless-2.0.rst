Release 2.0 stage: far ways without a leaf stage
================================================

Release 2.0 was planned to take the leaf stage off the latest ways. Every
tree built up to release 1.3 ends each way in a leaf driver, a row gate
copy or a leaf buffer, and the unit-gated ways with two repeater pairs
miss the insertion target by that stage alone. On such a way the region
inverter drives the clock pins directly. A flip-flop that a removed row
gate copy served becomes ``sedfxtp`` (the kit's scan flip-flop with a data
enable), with the gate's enable net on its data enable, and a reset
flip-flop keeps its cell and holds through a ``mux2_1`` ahead of D. Macro
clock pins and flip-flops on a unit gate's own output lose their leaf
buffer. The unit gates stay at the root, so a converted flip-flop still
stops when its unit's clock stops, and the free-clock branch keeps its
copies. Synthesis, the frozen RTL and scan are unchanged, since
``sedfxtp`` shifts on its scan enable whatever its data enable.

The change was measured on release 1.3 and then built as a variant of the
tree stage (``flow/leafless.mk``, ``flow/leafless_tree.tcl`` and the hooks
in ``flow/cts.tcl`` and ``flow/clock_tree.tcl``) on a new placement of
release 1.2's netlist. The stage stopped at its own count after four
rounds: the rebuilt trees kept putting row gate copies on ways above the
aim, and the flip-flops that it had converted by then price the change
over the 260 mW bound. No release 2.0 layout was routed, and release 1.3
(commit 41a4974) stays the hand-off. The figures come from ``make
leafless-measure``, ``make leafless-cts`` and ``make leafless-reprice``
with the scripts of commit 1bbc8d1 (the stage's rounds run again on that
commit gave the same counts as the first run), and from the two trials
named below, run with the same scripts.

Before the build
----------------

The ways were measured on release 1.3's routed clock check at
ss_100C_1v60 with the derate (``make leafless-measure``, which reads that
check's extraction and writes ``build/leafless/pre``). A way's class is its
branch and its count of repeater pairs. The arrivals without delay cells
take the balancing cells' share off each way, so they show where the tree
as built puts each way before balancing.

.. list-table:: Way classes of release 1.3 at ss_100C_1v60, routed
   :header-rows: 1

   * - Class
     - Clock pins
     - Row gate copies
     - Leaf buffers
     - Arrival (ns)
     - Without delay cells (ns)
   * - unit-gated, no pair
     - 4,506 (3,878 ``sdfxtp_1``, 553 ``sdfrtp``, 1 macro)
     - 1,090
     - 39
     - 3.169 to 3.489
     - 2.289 to 2.970
   * - unit-gated, one pair
     - 20,138 (18,115 ``sdfxtp_1``, 1,791 ``sdfrtp``, 8 macros)
     - 5,146
     - 145
     - 3.100 to 3.487
     - 2.387 to 3.410
   * - unit-gated, two pairs
     - 5,494 (5,276 ``sdfxtp_1``, 202 ``sdfrtp``, 5 macros)
     - 1,327
     - 19
     - 3.162 to 3.588
     - 2.892 to 3.588
   * - free clock, one pair
     - 415
     - 67
     - 13
     - 3.158 to 3.508
     - 2.323 to 3.083
   * - free clock, two pairs
     - 302
     - 44
     - 1
     - 3.192 to 3.417
     - 3.053 to 3.329

The aim is a routed latest arrival of 3.40 ns at ss. On release 1.3's
build the tree stage's estimate (3.428 ns, wires estimated from placement
with the trunk on met3 and met4) lies 0.16 ns under the routed check
(3.588 ns), so the tree stage works to 3.24 ns. On release 1.3, 701 row
gate copies (all ``sdlclkp_4``) have a clock pin above 3.40 ns without
delay cells, 699 of them on the two-pair class and 2 on the one-pair
class. They serve 2,928 flip-flops, every one ``sdfxtp_1``. No leaf buffer
and no free-clock copy is above the aim. The copy's stage on these ways is
0.31 to 0.50 ns (0.41 ns on average), from its clock pin to its latest
flip-flop.

The budget per class after the change is read routed at ss, with each
converted way taking off its copy's stage and 0.04 ns added for the region
inverter's heavier load (about 0.09 pF of flip-flop pins and leaf wire). The
two-pair class falls from 3.588 to about 3.40 ns, set by its unconverted
ways just under the aim, the one-pair class from 3.410 to 3.400 ns, and the
other classes keep 2.97 ns (no pair), 3.08 and 3.33 ns (free clock). The new
latest arrival is about 3.40 ns and the balancing floor 0.40 ns under it,
3.00 ns. Of the 3,874 delay cells on the clock, 2,104 sit on branches that
end above that floor without them, and the rebuilt tree places none there.

Full-load power at tt, priced from the typical library
(``scripts/leafless_estimate.py``), against release 1.3's 225.7 mW:

.. list-table:: Power estimate before the build
   :header-rows: 1

   * - Item
     - mW
   * - 2,928 ``sedfxtp_1``, clock pin energy 0.0493 pJ a cycle
     - +11.54
   * - their pins and leaf wire (the copies' nets, 1.8 fF of pin and 4.4 fF of wire each on average), clocked every cycle
     - +3.99
   * - 701 removed copies, clock pin energy, input and leakage
     - -2.31
   * - 207 added ``clkinv_16`` (far regions held to 0.09 pF, 17.3 uW each)
     - +3.58
   * - 2,104 delay cells on branches above the new floor
     - -5.54
   * - change
     - +11.26 (+16.80 without the delay-cell credit)

The estimate is 237.0 mW (242.5 mW without the credit), under the 260 mW
bound (release 1.3's figure plus 15 %), so the change was built. It prices
every converted flip-flop as clocked on every cycle, which is the full-load
case for a unit that is busy, and takes no credit for the clock edges
that the removed copies passed before.

For setup into the converted flip-flops, the 3,621 data and enable pins of
these copies' flip-flops (the flip-flops' D and the copies' enable) were
read on release 1.3 with 0.9 ns taken off, the most that a converted
flip-flop loses (its clock about 0.45 ns earlier and ``sedfxtp_1``'s longer
setup). None fails, and the worst is a copy's enable at +0.542 ns after the
loss. Eight D pins of the manager port's address queues have no timed path
(constant data) and were not read.

The measurement's own lines::

   aim 3.40 ns: 701 leaf drivers have a sink above it without the delay cells
     converted (unit-gated): 701 row gate copies, 0 leaf buffers under 101 region inverters; sinks sdfxtp_1 2928
   budget unit-gated, 2 pairs: latest without delay cells 3.588 ns, after the change about 3.400 ns (2919 clock pins leafless)
   setup read: 3621 data and enable pins, 0 fail with 0.90 ns taken off; worst clockgate$_316_copy_3/GATE 0.542 ns (now 1.442)

The stage
---------

Release 1.2's netlist was placed by the flow's own stages (the placed DEF
of the main run and of both trials is the same). The stage runs the tree
stage in rounds from that placement. Each round converts the clock pins
listed by the rounds before it, builds the tree with those pins on region
inverters of their own, and reads every leaf driver's latest clock pin
with wires estimated from placement and the trunk on met3 and met4. The
stage stops if a net drives both clock pins and tree cells, and lists the
clock pins of every row gate copy or leaf buffer on a unit-gated way above
3.24 ns for the next round. It goes on to balancing only when none
remains, and stops with the count after four rounds. The flow's clock
network and the clock check call any net with a tree cell among its loads
a trunk, so no trunk escapes the rule. The root ring is 100 um, where
release 1.3 has 60 um. Release 1.3's trunk widening follows the finished
layout as a stage, kept only if no clock or trunk figure gets worse.

.. list-table:: Rounds of ``make leafless-cts``
   :header-rows: 1

   * - Round
     - Clock pins without a leaf stage
     - Converted flip-flops (held by a multiplexer)
     - Copies and leaf buffers above 3.24 ns
     - Latest below a copy / on a region inverter (ns)
     - Repeaters
     - Unit gate copies at the root, clock at their pins (ns)
     - ``clkinv_16`` in the tree
   * - 1
     - 0
     - 0
     - 1,147
     - 3.451 / none
     - 567
     - 85, 0.809 to 0.857
     - 1,949
   * - 2
     - 4,927
     - 4,689 (0)
     - 755
     - 3.471 / 3.105
     - 781
     - 107, 0.852 to 0.888
     - 2,605
   * - 3
     - 7,903
     - 7,354 (7)
     - 248
     - 3.423 / 3.157
     - 876
     - 124, 0.869 to 0.919
     - 2,997
   * - 4
     - 8,800
     - 8,169 (18)
     - 229
     - 3.441 / 3.173
     - 878
     - 124, 0.893 to 0.931
     - 3,061

::

   leafless round 4: 0 nets with both sinks and tree cells, 229 row gate copies and leaf buffers on unit-gated ways above 3.24 ns
   FLOW-STOP 229 row gate copies and leaf buffers still stand on ways above the aim after 4 rounds

No round built a net with both clock pins and tree cells. The ways that
lost their leaf stage come in well under the aim (3.17 ns at most), as the
budget said. What fails is the rest of the tree:

- Far regions held to 0.09 pF take about 13 flip-flops each (4,800 clock
  pins on 371 regions in round 4), where a region over copies serves
  about 32 (eight copies of about four, on release 1.3), so the converted
  areas need about two and a half times the region inverters. Their uppers form more far groups, the
  groups more repeater chains (567 to 878 repeaters), and each far group
  a head of its own, so the unit gate copies at the root grow from 85 to
  124 and the root inverters from 6 to 8. The clock at the unit gates
  comes 0.07 to 0.08 ns later, and every way with it.
- Copies that were on one-pair ways move onto two-pair chains when their
  uppers are grouped again (review row L1). In round 1 the two-pair ways
  held 1,416 copies; in round 4, after 8,800 clock pins had left them,
  they still held 68, and the one-pair ways, 0.06 ns later at the unit
  gates, put 179 copies above the aim (3.337 ns at most, 3.279 in round
  1).

Two trials
----------

Both trials use one load limit of 0.20 pF for the regions of clock pins
without a leaf stage wherever they lie (``LEAF_BARE_LOAD=0.20``), so that
far areas need fewer of them, and six rounds. Trial C also keeps release
1.3's 60 um root ring. Commands: ``make leafless-cts
LEAF_DIR=build/leafless/trial-b LEAF_BARE_LOAD=0.20 LEAF_ROUNDS=6`` and the
same with ``LEAF_DIR=build/leafless/trial-c LEAF_ROOT_RING=60``.

.. list-table::
   :header-rows: 1

   * - Run
     - Copies above the aim, rounds 1 to 6
     - Converted flip-flops at the stop
     - Latest below a copy at the stop (ns)
     - Root at the stop
   * - stage (0.09 pF far, 100 um ring)
     - 1,147, 755, 248, 229 (four rounds)
     - 8,187
     - 3.441
     - 124 unit gate copies, 8 root inverters
   * - trial B (0.20 pF, 100 um ring)
     - 1,147, 524, 254, 168, 88, 69
     - 8,534
     - 3.363
     - 87 unit gate copies, 6 root inverters
   * - trial C (0.20 pF, 60 um ring)
     - 1,110, 666, 219, 57, 66, 82
     - 8,320
     - 3.360
     - 89 unit gate copies, 6 root inverters

With one limit the root stays as in round 1 and the one-pair ways stay
under the aim (3.239 ns at most in trial C's last round), but two-pair
chains keep forming over copies next to converted areas: trial C's last
round has 237 copies on two-pair ways, 82 of them above the aim. The free
clock's far copies also come above it (3.309 ns) and are kept, as the
first section says (review row L4). Neither trial converges: trial B's count falls
slowly to 69 after six rounds, and trial C's rises again after round 4.

Power at the stop
-----------------

``make leafless-reprice`` prices the stage's own counts at the
estimate's unit prices (a converted flip-flop 5.30 uW with its pin and
leaf wire, a removed copy 3.29 uW, an added ``clkinv_16`` 17.29 uW; a
flip-flop held by a multiplexer is priced as a converted one) and keeps
the estimate's delay-cell credit of 5.54 mW, since the stage did not reach
balancing:

.. list-table::
   :header-rows: 1

   * - Run
     - Converted
     - Copies removed
     - ``clkinv_16`` added
     - Full load, estimated
   * - before the build (release 1.3's ways)
     - 2,928
     - 701
     - 207
     - 237.0 mW
   * - stage, round 4
     - 8,187
     - 1,853
     - 1,112
     - 276.7 mW
   * - trial B, round 6
     - 8,534
     - 2,003
     - 166
     - 261.7 mW
   * - trial C, round 6
     - 8,320
     - 1,949
     - 214
     - 261.6 mW

Every stop is over the 260 mW bound, so no layout was built past the tree
stage (review row L2), and the stage's stop stands as its result.

Not run
-------

Balancing, repair, routing, the trunk widening stage, finishing, the
sign-off configuration ``signoff/iecc-leafless.toml`` (checked by ``signoff
validate`` only), the own checks and the idle power check (review row L4)
were not run on a release 2.0 layout, since none was made. The clock
check's new bad-input case (``fault_mixed``) ran on release 1.3's layout,
and that layout's clock check gives the same log as before the change of
the trunk definition (6,196 trunk nets). Release 1.1's tree stage, run
again with the changed tree scripts, wrote the same DEF as before, and
``make signoff`` on a clean checkout of commit f52171f with an empty build
folder rebuilt releases 1.1 to 1.3 in about 80 minutes with DEFs equal to
commit 178dd4e's (runs table row 37)::

   SIGNOFF PASS iecc-trunk: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS clock comparison: 84 figures no worse than the start layout's
   FAIL trunk net fault_mixed does not carry the rule clock_trunk
   every own check stopped on its bad input

Targets
-------

.. code-block:: text

   make leafless-measure    # way classes, leaf drivers above the aim, setup read and
                            # power estimate on the hand-off layout (build/leafless/pre)
   make leafless-cts        # release 1.2's netlist placed in build/leafless/flow and
                            # the tree stage in rounds
   make leafless-reprice    # the stage's own counts priced
   make leafless-layout     # routing, finishing and trunk widening after a converged
                            # tree stage, for signoff/iecc-leafless.toml; not run
   make leafless-function   # the configuration's lock and design checks (in CI)
