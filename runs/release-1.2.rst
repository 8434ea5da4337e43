Release 1.2
===========

Release 1.2 of the inline ECC engine is commit 3a497d4. It holds an
uncorrectable or DRAM error record in the error log until software clears
its interrupt bit, logs the uncorrectable word of a beat, and reads version
0x0102 in the ID register (*Interface of the inline ECC engine*, section
Error log). The change is an ECO on release 1.1's routed layout (*ECO of
release 1.2*). The hand-off is the ECO's layout and its views
(``build/eco/views``).

Every figure below comes from one ``make signoff SIGNOFF_FLAGS=--record``
run on a clean checkout of that commit, which began from a copy of the
build folder in which the ECO had been built and checked. The run brought
every stage up to date without running one again, and made only the
patched copy of the testbench and model afresh: release 1.1's layout is
that of commit 6f52a38, and the ECO's that of the stage's one build on the
same inputs. It then ran the whole sign-off of release 1.1
(``signoff/iecc.toml``), the own checks on its layout and their bad-input
cases, the sign-off's equiv check on the ECO's placed layout before routing,
the whole sign-off of release 1.2 (``signoff/iecc-eco.toml``) and the own
checks on the ECO's layout with the clock comparison and its bad-input
case. The record of release 1.1 that the run wrote equals the committed one,
figure for figure, and the record of release 1.2 was committed after it.

Both configurations passed every check (SIGNOFF PASS). The own clock check
fails on insertion delay and on the trunk rule on both layouts, with the
same figures, so ``make signoff`` exits with an error. These two stay open
in ``signoff/pending``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (ECO layout)
     - Release 1.1
   * - sign-off command
     - SIGNOFF PASS, 30 checks (the frozen check added)
     - SIGNOFF PASS, 29 checks
   * - bench runs
     - 16, including ``+test=error_log``
     - 15
   * - rate goals at the bench's 32-cycle memory
     - 1.000000, 1.000000, 0.888889, 0.888889
     - the same
   * - address and read latency
     - 6 and 4 cycles
     - the same
   * - setup at ss_100C_1v60, OCV and aging
     - +0.387 ns
     - +0.387 ns
   * - hold at ss_100C_1v60 and ff_n40C_1v95
     - +0.334 ns and +0.098 ns
     - +0.334 ns and +0.098 ns
   * - register clock pin slew at tt
     - 142.9 ps
     - 142.9 ps (limit 150 ps)
   * - clock insertion at ss, tt, ff
     - 3.588, 1.963, 1.333 ns (limit 3.5 ns)
     - the same
   * - clock skew and tree pin transition at ss
     - 0.488 ns and 0.363 ns
     - the same
   * - trunk nets narrowed over 2 um; off met3 and met4
     - 619; 141 nets, 695 um
     - the same
   * - static IR drop
     - 0.73 %
     - 0.73 %
   * - power on the workload, tt; idle standard-cell power
     - 225.7 mW; 4.5 % of full load
     - 225.7 mW; 4.5 %
   * - DRC, LVS
     - clean
     - clean
   * - cells after synthesis; placed
     - 74,361 (patched RTL); 127,974
     - 74,321; 127,963
   * - coverage
     - 99.13 % lines, 98.91 % branches of the patched RTL
     - 99.13 %, 98.91 %
   * - mutants caught
     - 28 of 30, 19 of 20, with the patched bench
     - 28 of 30, 19 of 20
   * - frozen check
     - 11 cells added, none removed, resized or moved, 54 nets routed again
     - not applicable

Sign-off reports, as printed:

.. code-block:: text

   SIGNOFF PASS iecc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  equiv        6 of 6 items passed, 84 s      (ECO's placed layout, before routing)

.. code-block:: text

   PASS  bench        16 of 16 items passed, 30 s
   PASS  coverage     3 of 3 items passed, 35 s
   PASS  mutants      2 of 2 items passed, 362 s
   PASS  frozen       6 of 6 items passed, 560 s
   PASS  gatesim      24 of 24 items passed, 660 s
   PASS  equiv        6 of 6 items passed, 881 s
   PASS  slack        48 of 48 items passed, 982 s
   PASS  rtl          7 of 7 items passed, 1378 s
   PASS  clocks       16 of 16 items passed, 1537 s
   PASS  lvs          12 of 12 items passed, 1688 s
   PASS  drc          3 of 3 items passed, 2832 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS iecc-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The mutant draw of the patched RTL left the same three survivors as release
1.1's: the busy synchronizer, the lookup's gate held open and the sweep's
last piece loaded at every edge, which the review table shows equivalent.

Own checks, identical on both layouts but for the ECO's netlist:

.. code-block:: text

   PASS scan shift: 17 chains, 30929 flops, each pattern out after exactly its chain's length
   PASS reset outputs: 12 control outputs known in 9564 samples, from the end of each minimum reset through 200 clk cycles after each release
   FAIL ss_100C_1v60 func clk: insertion 3.588 ns over 3.50 ns at u_read_path.buffer_data[4985]/CLK
   FAIL 619 trunk nets have segments on met3 and met4 at the default width over 2.0 um
   FAIL 141 of 6196 trunk nets run 695 um off met3 and met4 in segments over 2.0 um
   PASS idle power: standard cells 7.542 mW at idle is 4.5% of 167.131 mW at full load, limit 15%
   PASS utilization 43.96% at 2_4_scan, planned 44.0% within 2.0 points
   PASS clock comparison: 33 figures no worse than the start layout's

The reset check runs the patched RTL for release 1.2, and the utilization
check reads the floorplan, which the ECO shares with release 1.1.

Worst paths
-----------

The five worst setup paths at ss_100C_1v60 and the five worst hold paths
at ff_n40C_1v95, read from both runs' timing reports, are the same paths
with the same slacks on both layouts; they are listed with their classes in
*Release 1.1*, section Worst paths. The ECO's own paths are given in *ECO
of release 1.2*, section Timing.

The worst setup path at ss_100C_1v60 is ``rst_n`` to
``u_core_reset.meta`` and ``.released`` (+0.387 ns, port, reset recovery)
on both layouts, and the worst hold path at ff_n40C_1v95 is
``u_lookup.s3_addr[26]`` to ``u_lookup.s4_addr[26]`` (+0.098 ns) on both;
the sign-off's slack figures at ss and ff are equal, figure for figure.

Listed misses
-------------

- ``clock_insertion``: 3.588 ns at ss against 3.5 ns on both layouts. The
  ECO touches no clock net, and the clock comparison holds its 33 clock
  figures to release 1.1's.
- ``clock_trunk_rule``: 619 of 6,196 trunk nets narrowed and 141 off met3
  and met4 on both layouts, for the same reason.

Also open, without a limit or a pending row: the global-route overflow
against the adjusted capacity (1,369 tracks, release 1.1's routing); short
unaligned writes at 0.049 beats per cycle; three mutants that the proofs
show equivalent; the rtl check's compare points on random cycles.

Release check
-------------

``signoff run signoff/iecc-eco.toml --release -D flowdir=build/flow -D
ecodir=build/eco/flow --out build/signoff/release`` ran once, alone, on a
clean checkout of commit e0a41b8, which adds the release 1.2 record to
commit 3a497d4, with the same build folder. Its verdict, as printed:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 586 s
   PASS  lvs          12 of 12 items passed, 1731 s
   PASS  drc          3 of 3 items passed, 2964 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS iecc-eco: 31 passed; not applicable: rebuilt, levels, faults

The report marks the run a release run (``release: true``). Release 1.1's
configuration was not run with ``--release`` again; its verdict of
release 1.1 stands for the same layout (*Release 1.1*).

Targets
-------

The register map is described once in ``doc/registers.toml``, as of
release 1.2, and ``scripts/regmap.py`` writes the C header
``sw/iecc_regs.h`` and the testbench include ``tb/iecc_tb_regmap.svh`` from
it. The testbench is frozen at release 1.1, so its include holds the old
ID, and the testbench patch of ``eco/`` brings it to release 1.2. The
register map tests fail when the header or the patched include differs
from a fresh run or the description disagrees with the interface
specification, and the bench run ``+test=registers`` checks every register
of the include against the RTL.

Release 1.2 is an ECO on release 1.1's routed layout (``eco/``). Its
targets, from a clean checkout:

.. code-block:: text

   make eco-layout        # patch the RTL into build/eco/src, synthesize it as the
                          # equivalence reference, run eco/error_log.tcl on release
                          # 1.1's routed database (about 3 minutes)
   make eco-equivalence   # the sign-off's equiv check on the placed ECO before routing
   make eco-function      # patched model tests, lock, design and bench checks (in CI)
   make eco-own-checks    # own checks, clock figures compared with release 1.1's
   make eco-views         # views in build/eco/views
   make eco-views-check   # the models against flat timing
   make eco-image         # the area round the new cells (runs/eco_error_log.png)
   make signoff-1.2       # equivalence before routing, the release 1.2
                          # configuration, its own checks and clock comparison
