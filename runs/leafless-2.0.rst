Release 2.0 stage: far ways without a leaf stage
================================================

The plan of *Design of the inline ECC engine*, section Far ways without a
leaf stage, was measured on release 1.3 and then built as a variant of the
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

Release 1.3's routed clock check at ss_100C_1v60 gives the way classes in
the plan's table. With the delay cells' share taken off each way, 701 row
gate copies (all ``sdlclkp_4``) have a clock pin above the 3.40 ns aim,
699 of them on unit-gated ways with two repeater pairs. They serve 2,928
``sdfxtp_1`` and nothing else; no leaf buffer and no free-clock copy is
above the aim::

   aim 3.40 ns: 701 leaf drivers have a sink above it without the delay cells
     converted (unit-gated): 701 row gate copies, 0 leaf buffers under 101 region inverters; sinks sdfxtp_1 2928
   budget unit-gated, 2 pairs: latest without delay cells 3.588 ns, after the change about 3.400 ns (2919 clock pins leafless)
   setup read: 3621 data and enable pins, 0 fail with 0.90 ns taken off; worst clockgate$_316_copy_3/GATE 0.542 ns (now 1.442)

The priced estimate was 237.0 mW at full load (242.5 mW without the
delay-cell credit) against the 260 mW bound, so the stage was built.

The stage
---------

Release 1.2's netlist was placed by the flow's own stages (the placed DEF
of the main run and of both trials is the same). Each round of the tree
stage starts from that placement, converts the clock pins listed so far,
builds the tree with a root ring of 100 um and reads every leaf driver on
the estimate with the trunk on met3 and met4. The tree stage's aim is
3.24 ns.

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
clock's far copies also come above it (3.309 ns) and are kept, as the plan
says (review row L4). Neither trial converges: trial B's count falls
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
folder rebuilt releases 1.1 to 1.3 with DEFs equal to commit 178dd4e's
(runs table row 37)::

   SIGNOFF PASS iecc-trunk: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS clock comparison: 84 figures no worse than the start layout's
   FAIL trunk net fault_mixed does not carry the rule clock_trunk
   every own check stopped on its bad input
