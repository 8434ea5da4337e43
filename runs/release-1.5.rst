Release 1.5
===========

Release 1.5 of the inline ECC engine repairs five faults of release 1.2's
RTL and applies the clock trunk rule to the register clock's trunk as well.
Its RTL is ``rtl/`` as it stands, release 1.2's held error log included, and
its layout is a new run of the flow from that RTL, with release 1.3's trunk
widening as the flow's last stage (``flow/trunk.mk``). The hand-off is this
layout and its views (``build/trunk/views``). The ID register reads
0x1ECC0102, as in release 1.2.

The bench is release 1.1's testbench with release 1.2's patch
(``eco/tb.patch``) and this release's (``patches/tb.patch``) applied to a
copy under ``build/bench/src`` (``flow/bench.mk``). The release 1.2 tests of
the held error log and this release's tests run together as the bench's
twelfth run, ``+test=release``, since the sign-off allows twelve runs.
Its make targets are ``make trunk-layout``, ``make signoff``, ``make
trunk-views``, ``make trunk-views-check``, ``make trunk-own-checks`` and
``make bench-src``.

Repairs
-------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Fault
     - Cause
     - Repair
   * - Accesses allocated in the cycle in which a region's sweep ends
       passed through unchecked, a write held on the last piece among them
     - The sweep cleared ``sweeping`` at the edge at which it raised
       ``done``, and the register file set the protected bit one edge
       later, so the tracker's mode decisions saw neither for a cycle.
       A region that ends at 2^32 had the same gap from its last merge on,
       since the next piece wraps to 0.
     - ``sweeping`` stays high in the done cycle, and once the last piece
       is issued and merged every piece counts as below the watermark
   * - A check line whose fill DRAM answered with an error was written
       back whole, over the good check bytes of the pieces that nothing
       wrote
     - The line was marked dirty by merges like any other, and every
       write-back carried strobes 0xFFFF
     - Four failed-line entries keep the check bytes merged since the
       failed fill, and the write-back strobes those alone. A line that
       finds no free entry is never written back, a write that merges
       into it answers SLVERR, and a sweep merge into it waits
   * - The sweep merged check bytes encoded from data that DRAM answered
       with an error
     - Every sweep beat was encoded and the entry merged whatever the
       response
     - A piece with an error beat is read again, under the room rule of a
       new piece, until all four beats come back without error. A stopped
       sweep merges its pieces with no byte written
   * - A region enabled while CTRL.ENABLE was 0 was swept and read
       protected, with the check bytes of data written before the enable
     - The descriptor fetch started on any queued region
     - The fetch waits for CTRL.ENABLE, so such a region stays queued
   * - A core reset during a descriptor table write could write the data
       into word 1 of another region
     - The descriptor macro's port 0 address select came from ``s2_table``,
       a flop that the reset clears at once, on a different path from the
       enables that the same flop drives
     - The select comes from ``s2_table_port``, a copy without reset, so an
       asserted reset can only take the enables away
   * - The register clock's trunk nets carried no trunk rule and the clock
       check took the ``clk`` trunk alone
     - The register clock's tree is built with ``-apply_ndr none``, and the
       layer range and the check named ``clk`` only
     - Both trees' trunk nets take the rule after the tree stage, are held
       to met3 and met4 in routing and take part in the widening, and the
       check counts both

Tests
-----

Each repair's test is in ``+test=release`` and was seen to fail on release
1.2's RTL (rtl/ at commit 14e4d3d with ``eco/rtl.patch``) and to pass on
this release's. The failing lines, from that run of the same bench:

.. code-block:: text

   TEST sweep_waits_for_enable FAIL (150 errors)
     register 006 REGION_PROTECTED while CTRL.ENABLE is 0: read 00000800, expected 00000000
   TEST sweep_end_allocation FAIL (30 errors)
     trial 0: last piece after the flush: check byte of 8000ffc0 is 38, encoding of 49da79ebda044998 is 08
   TEST failed_fill_write_back FAIL (276 errors)
     fill after 1 cycles: check bytes after the flush: 62 mismatches in 8000ec00..8000edff
   TEST sweep_read_error FAIL (63 errors)
     piece 80000400: 8 mismatches in 80000400..8000043f
   SUMMARY test=release seed=1 tests=12 failed=4 errors=519 cycles=309603

The release run also holds the tests of the review of these repairs
(*Design review*, section Repairs of release 1.5): a sweep piece whose
reads keep failing (``sweep_piece_held``), six check lines whose fills keep
failing (``failed_fill_overflow``), a stopped sweep's failed piece
(``stopped_sweep_way``) and the sweep merging into failed lines
(``sweep_failed_line``, ``stopped_sweep_failed_line``,
``sweep_untracked_line``). Each was seen to fail on an RTL without the
repair it covers (the first RTL of this release, or a copy with that one
line changed) and passes on this release's.

The sign-off's mutant draw on this RTL left the read path's read-modify-write
beat count out of the reset, and the bench did not see it. The test
``rmw_read_core_reset`` (a core reset after two of the four beats of a
read-modify-write read, then a multi-beat read-modify-write through every
write entry) fails with that mutant and passes on the RTL. The three
survivors that remain are those that ``make proof`` covers (*Design
review*, section Mutants that survived the bench).

Descriptor port
---------------

A zero-delay simulation cannot show the fault of the descriptor port, so the
netlist is checked instead. ``scripts/descriptor_port.tcl`` reads a netlist
in the static timer, traces the descriptor macro's port 0 address and write
data pins back to their start points and fails if any start is a flop with
a reset pin. ``make signoff`` runs it on the hand-off layout's netlist as
the own check ``own-check-descriptor``, with a bad-input case that gives the
select flop a reset. On release 1.2's synthesized netlist it fails:

.. code-block:: text

   descriptor port 0: 40 address and data pins from 46 start points, 46 flops
   FAIL descriptor port 0 address or data from 1 starts with a reset: {u_lookup.s2_table$_DFF_PN0_ (sky130_fd_sc_hd__dfrtp_2)}

The check reads the netlist's connections only. That the macro's enables
fall before its address could change under an asserted reset rests on the
address now coming from a flop that the reset does not clear.

Layout
------

The flow took the repaired RTL from synthesis to GDS with the settings of
release 1.1, and synthesis gave 76,581 cells against release 1.2's
74,361. Run 38, in a working build folder, reached GDS and the trunk stage
and passed every sign-off check but slack and the record. The recovery
check of the core reset's pin missed at ss:

.. code-block:: text

   FAIL  slack        47 of 48 items passed
           fail recovery/func/ss_100C_1v60: -0.021695 ns (at least 0), rst_n to
           u_core_reset.released$_DFF_PN0_/RESET_B; 2 of 2642 endpoints miss, by 0.0284 ns in all

The pin is on the south edge and the synchronizer about 960 um north of it,
among the reset's loads, clocked 0.51 ns before the port budgets' reference
register. The 2.08 ns from the pin to ``RESET_B`` ran through nine buffers,
and two of them (``load_slew32540`` and ``load_slew47590``, a ``buf_8``
driving only a ``buf_12``) stood 6 um apart, left by the slew repair and the
timing repair in turn. The flow's timing repair could not mend the path,
since it sizes and adds buffers but did not take one out. The ECO round now
takes out, on every input whose path still misses, each buffer that drives
only the next buffer beside it, and repairs timing again (``flow/eco.tcl``).
Run 39 took run 38's layout from the ECO round on: the round took out
``load_slew32540``, and the sign-off's slack, clocks and electrical checks
passed, setup +0.137 ns at ss and hold +0.097 ns at ff. Moving the
synchronizer nearer the pin was not taken, because its output also starts
the paths to the unit gates' enables, which had 0.27 ns in hand.

Run 40, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
84f313a with an empty build folder, built the same layout: its DEFs equal
run 39's from synthesis to the ECO round.

Figures
-------

Every figure of this table comes from run 40 but the views check, which ran
after it in the same build folder. Release 1.3's are those of *Release
1.3*.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.3
   * - sign-off command
     - SIGNOFF PASS, 28 checks (lock not applicable in the clean clone)
     - SIGNOFF PASS, 30 checks
   * - setup at ss_100C_1v60, OCV and aging
     - +0.137 ns (0.136589, ``rst_n`` recovery)
     - +0.387 ns
   * - hold at ss_100C_1v60 and ff_n40C_1v95
     - +0.280 ns and +0.097 ns
     - +0.335 ns and +0.098 ns
   * - register clock pin slew at tt
     - 127.9 ps
     - 142.9 ps (limit 150 ps)
   * - clock insertion at ss, tt, ff (own check)
     - 3.699, 2.035, 1.380 ns (limit 3.5 ns)
     - 3.588, 1.963, 1.333 ns
   * - clock skew and tree pin transition at ss (own check)
     - 0.523 ns and 0.366 ns
     - 0.488 ns and 0.363 ns
   * - trunk nets narrowed over 2 um; narrow segments (own check)
     - 891 of 6,389; 4,585, 26,804 um
     - 532 of 6,196; 2,235, 13,566 um
   * - trunk nets off met3 and met4; shapes within the rule's spacing
     - 114 nets, 458 um; 10,645
     - 141 nets, 695 um; 5,904
   * - the trunk stage against the finished layout
     - 725 segments widened, 84 figures no worse
     - 495 segments widened, no figure worse
   * - static IR drop
     - 0.74 %
     - 0.73 %
   * - power on the workload, tt; idle standard-cell power
     - 232.5 mW; 4.3 % of full load
     - 225.7 mW; 4.5 %
   * - DRC, LVS, antennas
     - clean
     - clean
   * - cells after synthesis; placed
     - 76,581; 132,364
     - 74,361; 127,974
   * - utilization at the floorplan
     - 44.39 %
     - 43.96 %
   * - global route over the adjusted capacity, none over the tracks
     - 8,403 tracks, 10,795 after the repairs
     - 1,369 (run 22), 6,826 on its netlist (run 31)
   * - coverage; mutants caught
     - 99.16 % lines, 98.96 % branches; 28 of 30, 19 of 20
     - 99.13 %, 98.91 %; 28 of 30, 19 of 20
   * - rtl check points on random cycles
     - 192 of 95,420
     - 193 of 93,734
   * - bench: address and read latency, hit and stream rates
     - 6 and 4 cycles; 1.0 and 0.888889
     - the same

The insertion and the trunk rule are worse than on release 1.3's layout.
The tree stage built the same structure on the new placement, and its
latest way, to ``u_read_path.buffer_data[2802]``, ends 0.11 ns later. The
router left more trunk wire narrow round the root, where 10,645 shapes now
lie within the rule's spacing, and the widening found room for 725
segments. Both stay open in ``signoff/pending``.

Sign-off report, as printed (run 40):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 64 s
   PASS  coverage     3 of 3 items passed, 365 s
   PASS  mutants      2 of 2 items passed, 490 s
   PASS  equiv        6 of 6 items passed, 1127 s
   PASS  gatesim      24 of 24 items passed, 1192 s
   PASS  slack        48 of 48 items passed, 1452 s
   PASS  ir           2 of 2 items passed, 1518 s
   PASS  rtl          7 of 7 items passed, 1866 s
           note: not a full proof: 192 of 95420 compare points rest on 20000 random cycles
   PASS  clocks       16 of 16 items passed, 2382 s
   PASS  lvs          12 of 12 items passed, 2408 s
   PASS  routing      6 of 6 items passed, 2619 s
   PASS  drc          3 of 3 items passed, 3959 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iecc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check compares the project with the locked limits beside the
checkout, which the clean clone does not have. It passed in the working
tree in run 38 and in this release's function checks.

Own checks on the hand-off layout (run 40), and their bad-input cases:

.. code-block:: text

   PASS scan shift: 17 chains, 31492 flops, each pattern out after exactly its chain's length
   PASS reset outputs: 12 control outputs known in 9564 samples, from the end of each minimum reset through 200 clk cycles after each release
   FAIL ss_100C_1v60 func clk: insertion 3.699 ns over 3.50 ns at u_read_path.buffer_data[2802]/CLK
   FAIL 891 trunk nets have segments on met3 and met4 at the default width over 2.0 um
   FAIL 114 of 6389 trunk nets run 458 um off met3 and met4 in segments over 2.0 um
   FAIL 10645 shapes of other nets lie within the rule's spacing (met3 0.60 um, met4 0.60 um) of trunk wire on met3 and met4
   PASS idle power: standard cells 7.450 mW at idle is 4.3% of 174.124 mW at full load, limit 15%
   PASS utilization 44.39% at 2_4_scan, planned 44.0% within 2.0 points
   PASS descriptor port 0 address and data come from flops without reset
   PASS clock comparison: 84 figures no worse than the start layout's
   the clock comparison stopped on every planted regression

In run 40 the own checks' bad-input cases stopped after the scan case: the
reset case could not put its changed file in place of
``rtl/iecc_axi_mgr.sv``, because the trunk stage's checks passed every
make of the hand-off layout the bench copy's design description, whose RTL
lies under ``build/bench/src``. Commit bd8df52 passes it to the own checks
alone. Run 41 ran the cases again in run 40's build folder at that commit,
and every case stopped its check, the descriptor port's among them:

.. code-block:: text

   FAIL scan shift: 1 of 17 chains do not deliver their pattern after their length
   FAIL reset outputs: 797 unknown values on 12 control outputs
   FAIL trunk net fault_mixed does not carry the rule clock_trunk
   FAIL idle power: standard cells 146.367 mW at idle is 84.1% of 174.124 mW at full load, limit 15%
   FLOW-STOP FAIL utilization 40.15% at 2_4_scan, planned 44.0% within 2.0 points
   FAIL descriptor port 0 address or data from 1 starts with a reset: {u_lookup.s2_table_port$_DFF_P_ (sky130_fd_sc_hd__sdfrtp_1)}
   every own check stopped on its bad input

Clock check
-----------

The clock check's summary lines at each corner in functional mode, from run
40, with the register names cut. Shift mode gives the same figures.

.. code-block:: text

   clk: 61032 tree pins, 31404 register and 14 macro clock pins, 6387 nets above the leaves
   reg_clk: 100 tree pins, 88 register and 0 macro clock pins, 2 nets above the leaves
   ss_100C_1v60 func clk port: driver's share 0.158 ns, edge 0.202 ns at clock_trunk_pin_0/A
   ss_100C_1v60 func clk port: load on the port 0.0384 pF
   ss_100C_1v60 func reg_clk port: driver's share 0.131 ns, edge 0.167 ns at clkbuf_0_reg_clk/A
   ss_100C_1v60 func reg_clk port: load on the port 0.0328 pF
   ss_100C_1v60 func clk (12.500000 ns): insertion 3.699 ns, skew 0.523 ns, early to late 0.975 ns, 31418 clock pins
   ss_100C_1v60 func reg_clk (50.000000 ns): insertion 0.549 ns, skew 0.010 ns, early to late 0.082 ns, 88 clock pins
   tt_025C_1v80 func clk port: driver's share 0.094 ns, edge 0.124 ns at clock_trunk_pin_0/A
   tt_025C_1v80 func clk port: load on the port 0.0374 pF
   tt_025C_1v80 func reg_clk port: driver's share 0.077 ns, edge 0.102 ns at clkbuf_0_reg_clk/A
   tt_025C_1v80 func reg_clk port: load on the port 0.0318 pF
   tt_025C_1v80 func clk (12.500000 ns): insertion 2.035 ns, skew 0.310 ns, early to late 0.555 ns, 31418 clock pins
   tt_025C_1v80 func reg_clk (50.000000 ns): insertion 0.312 ns, skew 0.006 ns, early to late 0.047 ns, 88 clock pins
   ff_n40C_1v95 func clk port: driver's share 0.068 ns, edge 0.092 ns at clock_trunk_pin_0/A
   ff_n40C_1v95 func clk port: load on the port 0.0372 pF
   ff_n40C_1v95 func reg_clk port: driver's share 0.056 ns, edge 0.076 ns at clkbuf_0_reg_clk/A
   ff_n40C_1v95 func reg_clk port: load on the port 0.0314 pF
   ff_n40C_1v95 func clk (12.500000 ns): insertion 1.380 ns, skew 0.228 ns, early to late 0.391 ns, 31418 clock pins
   ff_n40C_1v95 func reg_clk (50.000000 ns): insertion 0.218 ns, skew 0.005 ns, early to late 0.033 ns, 88 clock pins

The two ``reg_clk`` trunk nets (``reg_clk`` and ``clknet_0_reg_clk``)
carry the rule and are not among the nets that the check lists.

Views
-----

``make trunk-views`` wrote the hand-off views from release 1.5's layout
into ``build/trunk/views``, and ``make trunk-views-check``, run after run 40
in its build folder, compared each corner's timing model with flat timing
on the sign-off's parasitics: every model within 0.050 ns, worst leniency
0.005 ns at ss (``s_axi_`` hold).

.. code-block:: text

   corner        group    ports    setup     hold  out late  out early
   ss_100C_1v60  s_axi_     415   +0.000   +0.005    -0.010     -0.002
   ss_100C_1v60  m_axi_     401   +0.000   -0.000    -0.009     -0.002
   ss_100C_1v60  reg_        81   +0.000   -0.000    -0.001     +0.000
   PASS views check: every model within 0.050 ns of flat timing at 3 corners

What was not checked
--------------------

- The reference model still poisons a sweep piece that DRAM answers with an
  error, where the RTL reads it again. Its DRAM errors are permanent, so it
  cannot show a read again.
- A REGION_ENABLE clear or CTRL.FLUSH written in the cycle in which a drain
  ends is lost (the drain's end clears the disable mask and the flush
  request after the write has set them). It was found by reading the RTL
  and is neither repaired nor tested.
- The descriptor port check reads connections. That an asserted reset
  takes the macro's enables away before its address could change rests on
  the address coming from a flop that the reset does not clear, not on a
  timing analysis of the asynchronous assertion.
