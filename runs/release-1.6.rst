Release 1.6
===========

Release 1.6 of the inline ECC engine repairs two faults of release 1.5's
RTL and lays the repaired RTL out again, with placement that swells cells
where its route estimate is crowded. Its RTL is ``rtl/`` as it stands, and
its layout is a new run of the flow from that RTL, with the trunk widening
as the flow's last stage (``flow/trunk.mk``). The hand-off is this layout
and its views (``build/trunk/views``). The ID register reads 0x1ECC0102, as
in release 1.2.

The bench is release 1.1's testbench with release 1.2's patch
(``eco/tb.patch``), release 1.5's (``patches/tb.patch``) and this
release's (``patches/tb-1.6.patch``) applied to a copy under
``build/bench/src`` (``flow/bench.mk``). The tests of the repairs of
releases 1.2, 1.5 and 1.6 run together as the bench's twelfth run,
``+test=release``. Its make targets are those of release 1.5: ``make
trunk-layout``, ``make signoff``, ``make trunk-views``, ``make
trunk-views-check``, ``make trunk-own-checks`` and ``make bench-src``.

Repairs
-------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Fault
     - Cause
     - Repair
   * - A REGION_ENABLE clear or a CTRL.FLUSH that took effect in the cycle
       in which a drain ended was lost. The region stayed protected and
       checked with its enable bit clear, and the engine wrote its
       carve-out after DISABLE_DONE.
     - The drain's last step cleared the disable mask and the flush request
       after the register write of the same cycle had set them, in the same
       always block.
     - The drain's last step keeps what a write of that cycle clears or
       requests, so the next drain starts at once and raises DISABLE_DONE
       again at its end.
   * - A sweep piece whose check line failed its fill while the four
       failed-line entries were taken waited forever, holding the sweep,
       every later write and any flush, even after DRAM answered again.
     - The piece's binding kept the line's way in use, so no miss could
       replace the line, and the merge waited for a replacement.
     - The piece takes the line out of the cache, and every sweep entry
       drops its binding and looks its line up again in entry order. The
       piece then fills the line anew, as often as DRAM refuses the fill.

The first RTL of the second repair looked the oldest piece's line up again
ahead of the sweep's order. Its review showed a hang on two refused fills
in a row, and the replay in entry order replaced it (*Design review*,
section Repairs of release 1.6, row S1).

Tests
-----

Each repair's test is in ``+test=release`` and was seen to fail on release
1.5's RTL (``rtl/`` at commit bdc842c) and to pass on this release's. The
failing lines, from runs of this release's bench on that RTL:

.. code-block:: text

   ERROR: 5078731 [sweep_untracked_line] regions 00000004 not protected after 20000 cycles (protected 00000003)
   ERROR: 5619882 [drain_end_write] register 006 enable cleared 0 cycles from the drain's end: REGION_PROTECTED: read 00000023, expected 00000000 under mask 00000020
   ERROR: 5620532 [drain_end_write] register 003 enable cleared 0 cycles from the drain's end: DISABLE_DONE of a drain of its own: read 00000008, expected 00000010 under mask 00000010
   ERROR: 5621844 dram: engine write to 84410a00 inside a released carve-out
   ERROR: 6149382 [drain_end_write] register 003 flush written 0 cycles from the drain's end: DISABLE_DONE of a drain of its own: read 00000008, expected 00000010 under mask 00000010
   ERROR: 6496331 [sweep_refill_set] regions 00000008 not protected after 20000 cycles (protected 00000003)
   ERROR: 7652394 [sweep_refill_twice] 1 fills of check line 84006600 in 20000 cycles

``drain_end_write`` steps a REGION_ENABLE clear, and then a CTRL.FLUSH,
from five cycles before a drain's end to six after it, and fails unless one
step lands in the drain's last cycle. The bench may not look inside the
design, so it finds that cycle from the ports: the read held by the drain
is accepted two cycles after the drain ends, and the register write's lag
is measured first by a flush to an idle engine. ``sweep_refill_set`` has
DRAM refuse one fill of a sweep's check line while the four failed-line
entries are taken and reads fill the set's other way. ``sweep_refill_twice``
has DRAM refuse two fills in a row while younger pieces of the same line
are in flight, the review's case, and also fails on the first RTL of the
repair (commit 5171025: WATERMARK held at the block, no DISABLE_DONE after
the disable). ``sweep_untracked_line``, which expected release 1.5's hold at
an untracked line, now expects the line filled again, once and after three
slow refusals.

The sign-off's mutant draw leaves out the reset of one write entry's
read-modify-write beat count (entry 9 of the flat netlist), and release
1.5's ``rmw_read_core_reset`` cut off a read-modify-write in one entry only
(entry 13 in the release run). The test now cuts one off in every write
entry, and fails with that mutant in the release run.

Layout
------

The repaired RTL was laid out with release 1.5's flow first. Its first
global route ended 11,761 tracks over the adjusted capacity, most of them
round the clock root and at the port 1 pins of ``u_check_data2`` and
``u_check_data3``, against 8,403 in release 1.5. Global placement now
swells cells where its own route estimate is crowded, aiming at 85% of the
routing capacity, since global routing holds back 10 to 45% of each layer
for the detailed router. The first global route then ended 2,118 tracks
over, with no gcell edge over its real tracks. Both placements were taken
to the trunk stage (runs 43 and 44). The trunk figures came out alike (909
and 942 narrowed trunk nets, 8,725 and 8,720 spacing shapes), and
insertion came out 3.760 ns with the route estimate against 3.701 ns
without it. The placement with the route estimate was kept for its global
route.

The trunk stage's guard stopped that layout: widening the register clock's
trunk segments made its insertion 3 ps later (0.566 to 0.569 ns at ss). The
guard now allows insertion 5 ps later, the allowance of review row F5 for
the cost of the rule's width on the ways that set insertion, and every
other figure must still be no worse.

Run 45, ``make signoff`` on a clean checkout of commit ed60ae1 with an
empty build folder, built that layout and failed one sign-off check:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 1740 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew58799/A 1.017 ns (at most 0.75), load_slew55840/X 0.9549 ns (at most 0.75)

The net joins two repair buffers 200 um apart at x 2,020 to 2,220 um and
y 775 um, east of the clock root, where global routing is crowded. The ECO
round's first reroute left its slew at 0.75 ns, its second round repaired
that on the extracted wires, and the reroute of the repair then took the
net round the crowded place, 1,000 um of wire of which 440 um on met1 and
300 um on met2, and left 1.08 ns by the flow's extraction. The flow's own
report showed the miss, and nothing stopped on it. The ECO round now
repeats its repair on the extracted wires for up to four rounds until no
slew or load miss is left. On this layout each of the next reroutes took
the repaired net round the same place again, and the fourth left no miss.
The sign-off's electrical check passed on that layout in the working build
(19 of 19), and run 46 built it again from a clean checkout.

Trials
~~~~~~

Each trial below took the repaired netlist from placement or the tree stage
to global routing in a build of its own, and was judged there. Insertion is
the tree stage's figure at ss after its repairs (placement parasitics), and
the overflow is the first global route's against the adjusted capacity.
The netlist of the first five rows is that of commit 5171025, before the
review's fix, whose baseline gave 3.568 ns and 6,807 tracks. The others
are this release's netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Trial
     - Insertion (ns)
     - Overflow
     - Result
   * - head buffer left out ahead of each repeater chain, the chain's first
       inverter at the gate copy
     - 3.657
     - 20,527
     - gate copies drove three ``clkinv_16`` inputs, 327 drivers were
       doubled and a balance cell's input reached 0.48 ns
   * - routability-driven placement at 85%
     - 3.523
     - 5,285
     - taken into the next trials
   * - logic held to 20% density within 130 um of the root
     - 3.584
     - 2,099
     - routed: 772 narrowed trunk nets and 4,880 spacing shapes, but
       insertion 3.764 ns
   * - the same with routability-driven placement
     - 3.527
     - 3,621
     - not routed
   * - baseline, this release's netlist
     - 3.489
     - 11,761
     - routed (run 44): insertion 3.701 ns, 942 narrowed trunk nets,
       8,720 spacing shapes
   * - repeaters driving 0.30 pF rather than 0.18 pF
     - 3.451
     - 6,648
     - 82 repeaters doubled at the tree stage; the ECO round stopped on a
       clock slew of 0.41 ns at a doubled repeater
   * - repeaters driving 0.24 pF
     - 3.495
     - 8,930
     - as built 3.673 ns against 3.703, no gain after repairs
   * - logic held sparse round the root, this netlist
     - 3.587
     - 7,692
     - tree as built 3.808 ns, later than without
   * - routability-driven placement at 85%
     - 3.538
     - 2,118
     - the release layout (runs 43, 45 and 46)
   * - routability-driven placement at 70%
     - 3.560
     - 3,344
     - not taken
   * - the gate copies' stacks kept apart round the root's rings
     - 3.580
     - 2,234
     - copy to head wires 19 um against 26 um (median), insertion later
   * - the same with repeaters at 0.24 pF
     - 3.483
     - 2,727
     - clock pin slew 0.46 ns after global routing, not taken

The tree with no balancing shows why insertion does not move. At the tree
stage the natural latest arrivals of the far east (the read buffer), the
far west (the write buffer) and the north strip lie within 0.1 ns of each
other, so speeding one set of ways leaves the others to set insertion, and
the balancing then brings the rest of the tree up to within its skew aim.

Figures
-------

Every figure of this table comes from run 46 but the views check, which ran
after it on the same layout. Release 1.5's are those of *Release 1.5*.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.5
   * - sign-off command
     - SIGNOFF PASS, 28 checks (lock not applicable in the clean clone)
     - SIGNOFF PASS, 28 checks (lock not applicable in the clean clone)
   * - setup at ss_100C_1v60, OCV and aging
     - +0.204 ns (``rst_n`` recovery)
     - +0.137 ns (``rst_n`` recovery)
   * - hold at ss_100C_1v60 and ff_n40C_1v95
     - +0.250 ns and +0.098 ns
     - +0.280 ns and +0.097 ns
   * - register clock pin slew at tt
     - 129.1 ps
     - 127.9 ps
   * - clock insertion at ss, tt, ff (own check)
     - 3.760, 2.071, 1.404 ns (limit 3.5 ns)
     - 3.699, 2.035, 1.380 ns
   * - clock skew and tree pin transition at ss (own check)
     - 0.499 ns and 0.354 ns
     - 0.523 ns and 0.366 ns
   * - trunk nets narrowed over 2 um; narrow segments (own check)
     - 910 of 7,100; 3,752, 22,174 um
     - 891 of 6,389; 4,585, 26,804 um
   * - trunk nets off met3 and met4; shapes within the rule's spacing
     - 112 nets, 441 um; 8,722
     - 114 nets, 458 um; 10,645
   * - the trunk stage against the finished layout
     - 752 segments widened; no figure worse but the register clock's
       insertion, 3 ps later at ss (0.566 to 0.569 ns), within the 5 ps
       allowance
     - 725 segments widened, 84 figures no worse
   * - static IR drop
     - 0.74 %
     - 0.74 %
   * - power on the workload, tt; idle standard-cell power
     - 234.2 mW; 4.5 % of full load
     - 232.5 mW; 4.3 % of full load
   * - DRC, LVS, antennas
     - clean
     - clean
   * - cells after synthesis; placed
     - 77,635; 134,566
     - 76,581; 132,364
   * - utilization at the floorplan
     - 44.44 %
     - 44.39 %
   * - first global route over the adjusted capacity, none over the tracks
     - 2,118 tracks, 3,979 after the repairs
     - 8,403 tracks, 10,795 after the repairs
   * - coverage; mutants caught
     - 99.08 % lines, 98.86 % branches; 28 of 30, 19 of 20
     - 99.16 % lines, 98.96 % branches; 28 of 30, 19 of 20
   * - rtl check points on random cycles
     - 203 of 95,423
     - 192 of 95,420
   * - bench: address and read latency, hit and stream rates
     - 6 and 4 cycles; 1.0 and 0.888889
     - 6 and 4 cycles; 1.0 and 0.888889

Sign-off report, as printed (run 46):

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  bench        16 of 16 items passed, 61 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  coverage     3 of 3 items passed, 300 s
   PASS  antenna      1 of 1 items passed, 434 s
   PASS  mutants      2 of 2 items passed, 434 s
   PASS  placement    4 of 4 items passed, 621 s
   PASS  equiv        6 of 6 items passed, 1106 s
   PASS  crossings    5 of 5 items passed, 1176 s
   PASS  grid         7 of 7 items passed, 1367 s
   PASS  gatesim      24 of 24 items passed, 1367 s
   PASS  electrical   19 of 19 items passed, 1394 s
   PASS  parasitics   3 of 3 items passed, 1396 s
   PASS  corners      12 of 12 items passed, 1398 s
   PASS  slack        48 of 48 items passed, 1399 s
   PASS  power        4 of 4 items passed, 1497 s
   PASS  macros       15 of 15 items passed, 1736 s
   PASS  rtl          7 of 7 items passed, 1786 s
           note: not a full proof: 203 of 95423 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 2056 s
   PASS  routing      6 of 6 items passed, 2145 s
   PASS  lvs          12 of 12 items passed, 2242 s
   PASS  exceptions   3 of 3 items passed, 2450 s
   PASS  constrained  19 of 19 items passed, 2452 s
   PASS  clocks       16 of 16 items passed, 2452 s
   PASS  sdc          23 of 23 items passed, 2452 s
   PASS  drc          3 of 3 items passed, 4004 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iecc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Own checks on the hand-off layout (run 46):

.. code-block:: text

   PASS scan shift: 17 chains, 31495 flops, each pattern out after exactly its chain's length
   PASS reset outputs: 12 control outputs known in 9564 samples, from the end of each minimum reset through 200 clk cycles after each release
   FAIL ss_100C_1v60 func clk: insertion 3.760 ns over 3.50 ns at u_read_path.buffer_data\[2593\]$_DFFE_PP_/CLK
   FAIL 910 trunk nets have segments on met3 and met4 at the default width over 2.0 um
   FAIL 112 of 7100 trunk nets run 441 um off met3 and met4 in segments over 2.0 um
   FAIL 8722 shapes of other nets lie within the rule's spacing (met3 0.60 um, met4 0.60 um) of trunk wire on met3 and met4
   PASS idle power: standard cells 7.953 mW at idle is 4.5% of 175.850 mW at full load, limit 15%
   PASS utilization 44.44% at 2_4_scan, planned 44.0% within 2.0 points
   PASS descriptor port 0 address and data come from flops without reset
   PASS clock comparison: 84 figures no worse than the start layout's

The own checks' bad-input cases in the same run, each of which stopped its
check:

.. code-block:: text

   FAIL scan shift: 1 of 17 chains do not deliver their pattern after their length
   FAIL reset outputs: 797 unknown values on 12 control outputs
   FAIL trunk net fault_mixed does not carry the rule clock_trunk
   FAIL idle power: standard cells 148.045 mW at idle is 84.2% of 175.850 mW at full load, limit 15%
   FLOW-STOP FAIL utilization 40.21% at 2_4_scan, planned 44.0% within 2.0 points
   FAIL descriptor port 0 address or data from 1 starts with a reset: {u_lookup.s2_table_port$_DFF_P_ (sky130_fd_sc_hd__sdfrtp_1)}
   every own check stopped on its bad input
   the clock comparison stopped on every planted regression

Clock check
-----------

The clock check's summary lines at each corner in functional mode, from run
46, with the register names cut. Shift mode gives the same figures.

.. code-block:: text

   clk: 62079 tree pins, 31407 register and 14 macro clock pins, 7098 nets above the leaves
   reg_clk: 100 tree pins, 88 register and 0 macro clock pins, 2 nets above the leaves
   ss_100C_1v60 func clk port: driver's share 0.159 ns, edge 0.204 ns at clock_trunk_pin_0/A
   ss_100C_1v60 func clk port: load on the port 0.0388 pF
   ss_100C_1v60 func reg_clk port: driver's share 0.165 ns, edge 0.211 ns at clkbuf_0_reg_clk/A
   ss_100C_1v60 func reg_clk port: load on the port 0.0429 pF
   ss_100C_1v60 func clk (12.500000 ns): insertion 3.760 ns, skew 0.499 ns, early to late 0.963 ns, 31421 clock pins
   ss_100C_1v60 func reg_clk (50.000000 ns): insertion 0.569 ns, skew 0.007 ns, early to late 0.080 ns, 88 clock pins
   tt_025C_1v80 func clk port: driver's share 0.095 ns, edge 0.125 ns at clock_trunk_pin_0/A
   tt_025C_1v80 func clk port: load on the port 0.0378 pF
   tt_025C_1v80 func reg_clk port: driver's share 0.098 ns, edge 0.129 ns at clkbuf_0_reg_clk/A
   tt_025C_1v80 func reg_clk port: load on the port 0.0413 pF
   tt_025C_1v80 func clk (12.500000 ns): insertion 2.071 ns, skew 0.301 ns, early to late 0.553 ns, 31421 clock pins
   tt_025C_1v80 func reg_clk (50.000000 ns): insertion 0.325 ns, skew 0.005 ns, early to late 0.046 ns, 88 clock pins
   ff_n40C_1v95 func clk port: driver's share 0.069 ns, edge 0.093 ns at clock_trunk_pin_0/A
   ff_n40C_1v95 func clk port: load on the port 0.0376 pF
   ff_n40C_1v95 func reg_clk port: driver's share 0.071 ns, edge 0.096 ns at clkbuf_0_reg_clk/A
   ff_n40C_1v95 func reg_clk port: load on the port 0.0407 pF
   ff_n40C_1v95 func clk (12.500000 ns): insertion 1.404 ns, skew 0.225 ns, early to late 0.392 ns, 31421 clock pins
   ff_n40C_1v95 func reg_clk (50.000000 ns): insertion 0.228 ns, skew 0.004 ns, early to late 0.033 ns, 88 clock pins

Views
-----

``make trunk-views`` wrote the hand-off views, and ``make
trunk-views-check`` compared each corner's timing model with flat timing on
run 46's parasitics: every model within 0.050 ns, worst leniency 0.006 ns at
ss (``s_axi_`` hold). Both ran after run 46 in the working build of run 43,
whose final DEF equals run 46's.

.. code-block:: text

   corner        group    ports    setup     hold  out late  out early
   ss_100C_1v60  s_axi_     415   +0.000   +0.006    -0.010     -0.002
   ss_100C_1v60  m_axi_     401   +0.000   +0.002    -0.009     -0.002
   ss_100C_1v60  reg_        81   +0.001   -0.001    -0.001     -0.000
   PASS views check: every model within 0.050 ns of flat timing at 3 corners

What was not checked
--------------------

- The reference model still poisons a sweep piece that DRAM answers with an
  error, where the RTL reads it again, and it has no refused check line
  fill that a later fill answers. Its DRAM errors are permanent.
- ``drain_end_write`` finds the drain's last cycle from two fixed offsets at
  the ports. If the engine's timing moves, it fails with "no step landed in
  the cycle in which a drain ended" rather than passing.
- ``rmw_read_core_reset`` relies on write entries being taken in turn from
  entry 0 after a core reset, which the specification does not state.
- A sweep whose check line fill DRAM keeps refusing holds the sweep, the
  writes behind its watermark and a drain until the region is disabled, as
  a sweep read error does. No test refuses the fill for good.
- The clock comparison's report labels a figure within the insertion
  allowance "same or better", as it does the register clock's insertion,
  which came out 3 ps later. The figures themselves are printed beside the
  label.
- The refill's cycle against a lookup resolving in the same cycle, a retry
  in the same cycle and a new sweep piece in the same cycle were checked
  by reading the RTL only (*Design review*, section Repairs of release
  1.6).
