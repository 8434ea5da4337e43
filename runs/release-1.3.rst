Release 1.3
===========

Release 1.3 of the inline ECC engine is commit 41a4974. Its layout is a
metal-only ECO on release 1.2's routed layout that widens 495 narrow clock
trunk segments of 294 nets on met3 and met4 to the trunk rule's width where
the rule fits as they lie (*Trunk rule of release 1.3*). Cells, netlist,
RTL, bench and ID register (0x1ECC0102) are release 1.2's. The hand-off is
this layout and its views (``build/trunk/views``).

Every figure below comes from one ``make signoff SIGNOFF_FLAGS=--record``
run on a clean checkout of commit 41a4974 with an empty build folder. The
run built release 1.1's layout from the RTL, release 1.2's ECO on it and
release 1.3's ECO on that, ran the whole sign-off of release 1.3
(``signoff/iecc-trunk.toml``), the own checks on its layout with the clock
comparison against release 1.2's figures, and every own check's bad-input
case. The rebuilt layouts of releases 1.1 and 1.2 equal those of the
earlier runs: their final DEFs match line for line but for the header. The
commits after 41a4974 change documents and the record, and one changes the
ECO stage's reading of the widened DEF (c0ce0a5), after which the stage,
run again, wrote the same DEF.

The release 1.3 configuration passed every check (SIGNOFF PASS, 30
checks). The own clock check fails on insertion delay and on the trunk rule,
so ``make signoff`` exits with an error; both stay open in
``signoff/pending``, the trunk rule with 532 nets in place of 619. Every
other own check and every bad-input case passed.

``signoff run signoff/iecc-trunk.toml --release`` ran on commit 90d1293,
which is 41a4974 with the record and documents, in the same build folder:
SIGNOFF PASS with release true, 31 checks passed, its comparison with the
record 28 of 28. A first start of it, on 41a4974 with the record not yet
committed, was stopped by hand after its first two checks, since the
checkout was not clean; the verdict above is that of the one run that
finished.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.2
   * - sign-off command
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - frozen check against the start layout
     - 17 items: ports, pins, pin order, outline, netlist, placement, base
       layers, clock tree and nine layers kept; no cell added, removed,
       resized or moved; 294 nets changed
     - 6 items; 11 cells added, 54 nets routed again
   * - setup at ss_100C_1v60, OCV and aging
     - +0.387 ns (0.386706)
     - +0.387 ns (0.386883)
   * - hold at ss_100C_1v60 and ff_n40C_1v95
     - +0.335 ns and +0.098 ns
     - +0.334 ns and +0.098 ns
   * - register clock pin slew at tt
     - 142.9 ps
     - 142.9 ps (limit 150 ps)
   * - clock insertion at ss, tt, ff (own check)
     - 3.588, 1.963, 1.333 ns (limit 3.5 ns)
     - the same
   * - clock skew and tree pin transition at ss (own check)
     - 0.488 ns and 0.363 ns
     - the same
   * - trunk nets narrowed over 2 um; narrow segments (own check)
     - 532; 2,235, 13,566 um
     - 619; 2,730, 15,868 um
   * - trunk nets off met3 and met4 (own check)
     - 141 nets, 695 um
     - the same
   * - static IR drop
     - 0.73 %
     - 0.73 %
   * - power on the workload, tt; idle standard-cell power
     - 225.7 mW (225.673); 4.5 % of full load
     - 225.7 mW (225.660); 4.5 %
   * - DRC, LVS, antennas
     - clean
     - clean
   * - cells after synthesis; placed
     - 74,361; 127,974
     - the same
   * - coverage; mutants caught
     - 99.13 % lines, 98.91 % branches; 28 of 30, 19 of 20
     - the same

Sign-off report, as printed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 30 s
   PASS  coverage     3 of 3 items passed, 40 s
   PASS  antenna      1 of 1 items passed, 279 s
   PASS  mutants      2 of 2 items passed, 366 s
   PASS  frozen       17 of 17 items passed, 624 s
   PASS  gatesim      24 of 24 items passed, 700 s
   PASS  equiv        6 of 6 items passed, 831 s
   PASS  slack        48 of 48 items passed, 1073 s
   PASS  rtl          7 of 7 items passed, 1509 s
           note: not a full proof: 193 of 93734 compare points rest on 20000 random cycles
   PASS  clocks       16 of 16 items passed, 1606 s
   PASS  lvs          12 of 12 items passed, 1886 s
   PASS  routing      6 of 6 items passed, 1920 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 3025 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS iecc-trunk: 30 passed; not applicable: rebuilt, levels, faults, record

The routing check holds trunk wire to the LEF's spacing only, so the
rule's spacing of the widened segments rests on the ECO stage's own fit,
which keeps 0.6 um from every shape of another net.

Own checks on the release 1.3 layout:

.. code-block:: text

   PASS scan shift: 17 chains, 30929 flops, each pattern out after exactly its chain's length
   PASS reset outputs: 12 control outputs known in 9564 samples, from the end of each minimum reset through 200 clk cycles after each release
   FAIL ss_100C_1v60 func clk: insertion 3.588 ns over 3.50 ns at u_read_path.buffer_data[4985]/CLK
   FAIL 532 trunk nets have segments on met3 and met4 at the default width over 2.0 um
   FAIL 141 of 6196 trunk nets run 695 um off met3 and met4 in segments over 2.0 um
   PASS idle power: standard cells 7.544 mW at idle is 4.5% of 167.161 mW at full load, limit 15%
   PASS utilization 43.96% at 2_4_scan, planned 44.0% within 2.0 points
   PASS clock comparison: 78 figures no worse than the start layout's
   every own check stopped on its bad input
   the clock comparison stopped on every planted regression

Views
-----

``make trunk-views`` wrote the hand-off views from release 1.3's layout into
``build/trunk/views``, and ``make trunk-views-check``, run after the
sign-off in the same build folder, compared each corner's timing model with
flat timing on the sign-off's parasitics: every model within 0.050 ns,
worst leniency 0.006 ns at ss (``s_axi_`` hold), as on release 1.2's views.

Worst paths
-----------

The five worst setup paths at ss_100C_1v60 and the five worst hold paths at
ff_n40C_1v95, read from the timing reports of this run and of release
1.2's, are the same paths with the same slacks to the digits shown:

.. code-block:: text

   setup, ss_100C_1v60              release 1.3  release 1.2
   rst_n -> u_core_reset.meta            +0.387       +0.387
   rst_n -> u_core_reset.released        +0.387       +0.387
   u_sweep.sweep_next[6] -> u_tracker.ar_below_watermark       +0.547  +0.547
   u_sweep.head_piece[7] -> u_tracker.aw_below_watermark       +0.571  +0.571
   u_tracker.write_deps[89] -> u_write_path.order_used[3]      +0.614  +0.614

   hold, ff_n40C_1v95
   u_lookup.s3_addr[26] -> u_lookup.s4_addr[26]                +0.098  +0.098
   u_read_path.s1_addr[23] -> u_read_path.s2_addr[23]          +0.100  +0.100
   u_read_path.s1_addr[26] -> u_read_path.s2_addr[26]          +0.101  +0.101
   u_read_path.s1_addr[10] -> u_read_path.s2_addr[10]          +0.102  +0.102
   u_read_path.s1_addr[8] -> u_read_path.s2_addr[8]            +0.103  +0.103

At ss_100C_1v60 the worst hold path, ``rst_n`` to
``u_core_reset.released``, moved from +0.334 to +0.335 ns, and a read
data path (``u_axi_mgr.r_data[112]`` to ``u_read_path.buffer_data[4848]``)
from +0.459 to +0.460 ns: widened trunk wire away from the kept ways moves
some register clock arrivals by a picosecond or less. Their classes are
those of *Release 1.1*, section Worst paths.

Clock check
-----------

The clock check's summary lines at each corner in functional mode, from
the ``make signoff`` of run 37 (commit f52171f, the same DEF as this
release's), with the register names cut. Shift mode gives the same figures.
Runs 30 and 33 built the same DEF.

.. code-block:: text

   clk: 59027 tree pins, 30841 register and 14 macro clock pins, 6196 nets above the leaves
   reg_clk: 98 tree pins, 88 register and 0 macro clock pins, 2 nets above the leaves
   ss_100C_1v60 func clk port: driver's share 0.157 ns, edge 0.201 ns at clock_trunk_pin_0/A
   ss_100C_1v60 func clk port: load on the port 0.0381 pF
   ss_100C_1v60 func reg_clk port: driver's share 0.169 ns, edge 0.217 ns at clkbuf_0_reg_clk/A
   ss_100C_1v60 func reg_clk port: load on the port 0.0442 pF
   ss_100C_1v60 func clk (12.500000 ns): insertion 3.588 ns, skew 0.488 ns, early to late 0.928 ns, 30855 clock pins
   ss_100C_1v60 func reg_clk (50.000000 ns): insertion 0.690 ns, skew 0.019 ns, early to late 0.109 ns, 88 clock pins
   tt_025C_1v80 func clk port: driver's share 0.094 ns, edge 0.124 ns at clock_trunk_pin_0/A
   tt_025C_1v80 func clk port: load on the port 0.0372 pF
   tt_025C_1v80 func reg_clk port: driver's share 0.101 ns, edge 0.133 ns at clkbuf_0_reg_clk/A
   tt_025C_1v80 func reg_clk port: load on the port 0.0429 pF
   tt_025C_1v80 func clk (12.500000 ns): insertion 1.963 ns, skew 0.268 ns, early to late 0.507 ns, 30855 clock pins
   tt_025C_1v80 func reg_clk (50.000000 ns): insertion 0.398 ns, skew 0.015 ns, early to late 0.065 ns, 88 clock pins
   ff_n40C_1v95 func clk port: driver's share 0.068 ns, edge 0.092 ns at clock_trunk_pin_0/A
   ff_n40C_1v95 func clk port: load on the port 0.0370 pF
   ff_n40C_1v95 func reg_clk port: driver's share 0.073 ns, edge 0.099 ns at clkbuf_0_reg_clk/A
   ff_n40C_1v95 func reg_clk port: load on the port 0.0421 pF
   ff_n40C_1v95 func clk (12.500000 ns): insertion 1.333 ns, skew 0.197 ns, early to late 0.358 ns, 30855 clock pins
   ff_n40C_1v95 func reg_clk (50.000000 ns): insertion 0.276 ns, skew 0.014 ns, early to late 0.048 ns, 88 clock pins

Targets
-------

Release 1.3 is an ECO on release 1.2's routed layout (``eco/trunk.mk``).
``make trunk-layout`` runs the clock check on release 1.2's layout, lists
the narrow trunk segments that take the rule's width as they lie
(``eco/trunk_fit.tcl``), widens them in release 1.2's DEF
(``eco/widen_def.py``), reads and checks the result (``eco/trunk_rule.tcl``)
and keeps it only if the clock check on it gives no clock or trunk figure
worse than release 1.2's. The other targets:

.. code-block:: text

   make trunk-trial         # the same on the root's nets alone
   make trunk-function      # the configuration's lock and design checks (in CI)
   make trunk-own-checks    # own checks on the layout, compared with release 1.2's
   make trunk-views         # views in build/trunk/views, the hand-off
   make trunk-views-check   # the models against flat timing
   make trunk-pictures      # runs/trunk_root.png and runs/trunk_sample.png
   make trunk-route-image   # runs/iecc_routed.png, the hand-off layout
   make signoff             # releases 1.1 to 1.3 from a clean checkout, the whole
                            # sign-off of release 1.3 and every own check
