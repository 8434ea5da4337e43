Third whole sign-off
====================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
3a5fc66 with an empty build folder: synthesis of the RTL with the fix of
review row D9, the floorplan with 150 um channels, placement at 50% with a
free site beside every cell, the clock tree of *Clock tree built to a stage
budget*, routing, the ECO stage and the finish, then the whole sign-off and
every own check with its bad-input case. The flow took about 18 minutes on
8 threads and the sign-off about 61 minutes. The sign-off command passed
every check, and its figures are recorded in ``runs/signoff.csv``. The own
clock check failed on insertion delay and the trunk rule, so ``make
signoff`` failed and the block is not signed off.

.. code-block:: text

   PASS  lock, design, size, bench, coverage, structure, mutants, crossings,
         antenna, gatesim, equiv, placement, grid, power, macros, parasitics,
         electrical, corners, slack, ir, rtl, lvs, exceptions, constrained,
         clocks, sdc, routing, drc, goals
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iecc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS scan shift: 17 chains, 30929 flops, each pattern out after exactly its chain's length
   PASS reset outputs: 12 control outputs known in 9564 samples, from the end of each
        minimum reset through 200 clk cycles after each release
   FAIL ss_100C_1v60 func clk: insertion 3.598 ns over 3.50 ns at u_read_path.buffer_data[4710]/CLK
   FAIL 632 trunk nets have segments on met3 and met4 at the default width over 2.0 um
   FAIL 101 of 6130 trunk nets run 407 um off met3 and met4 in segments over 2.0 um,
        longest clock_branch1_head_8_balance_65_out 12.9 um
   PASS idle power: standard cells 7.694 mW at idle is 4.6% of 167.090 mW at full load, limit 15%
   PASS utilization 43.96% at 2_4_scan, planned 44.0% within 2.0 points
   every own check stopped on its bad input

.. list-table::
   :header-rows: 1

   * - Figure
     - Second whole sign-off (commit 3db206d)
     - Third whole sign-off (commit 3a5fc66)
   * - setup at ss_100C_1v60, func
     - +0.126 ns
     - +0.103 ns (``rst_n`` recovery); +0.901 ns register to register
   * - hold at ss_100C_1v60 and ff_n40C_1v95
     - +0.250, +0.071 ns
     - +0.450, +0.099 ns
   * - clock insertion at ss, tt, ff (own check)
     - 4.698, 2.520, 1.651 ns
     - 3.598, 1.973, 1.332 ns
   * - clock skew at ss (own check, SRAM clock pins included)
     - 0.530 ns
     - 0.448 ns
   * - clock slew at tree pins, ss (own check)
     - 0.383 ns
     - 0.364 ns
   * - clock pin slew at tt (sign-off)
     - 132.3 ps
     - 138.1 ps
   * - port registers from the mean arrival, ss
     - 0.244 ns
     - 0.147 ns
   * - trunk nets with default-width segments over 2 um
     - 418 of 6,262
     - 632 of 6,130
   * - trunk wire off met3 and met4 in segments over 2 um
     - 31 um on 12 nets
     - 407 um on 101 nets
   * - static IR drop
     - 0.047 % (rails fed along every strap)
     - 0.731 %, 13.2 mV (straps fed at their ends)
   * - power on the workload's full window, tt
     - 198.3 mW, clock network 80.8 mW
     - 225.7 mW, clock network 107.2 mW
   * - idle standard-cell power
     - 3.8 %
     - 4.6 %
   * - cells after synthesis, placed
     - 74,282; 121,467
     - 74,321; 127,401
   * - utilisation with taps and fill
     - 50.3 %
     - 51.0 %
   * - coverage, lines and branches
     - 99.13 %, 98.91 %
     - 99.13 %, 98.91 %
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20

The IR drop rose because the supply pins are now only the strap ends where
the SoC joins them, so the drop along the straps is counted. The clock
network's power rose with the tree's inverters and its 3,808 balancing
cells.

Worst paths
-----------

Setup at ss_100C_1v60, functional mode (``timing/func/ss_100C_1v60/setup.rpt``
of the sign-off run):

.. list-table::
   :header-rows: 1

   * - Slack
     - Path
     - Class
   * - +0.103
     - ``rst_n`` to ``u_core_reset.meta`` and ``.released`` (two paths)
     - port, reset recovery
   * - +0.204
     - ``u_core_reset.released`` to ``u_lookup.s1_valid``
     - reset release into the lookup chain
   * - +0.661
     - ``u_core_reset.released`` to ``u_check_cache.t2[23]``
     - reset release into the check merge
   * - +0.901
     - ``u_tracker.write_deps[103]`` to ``u_write_path.row_select[22]``
     - tracker to write buffer row select

Hold at ff_n40C_1v95 (both modes):

.. list-table::
   :header-rows: 1

   * - Slack
     - Path
     - Class
   * - +0.099
     - ``u_lookup.s3_addr[26]`` to ``u_lookup.s4_addr[26]``, and
       ``s1_addr[8]`` to ``s2_addr[8]``
     - lookup chain
   * - +0.100
     - ``u_lookup.s1_addr[18]`` to ``u_lookup.s2_addr[18]``
     - lookup chain
   * - +0.101
     - ``u_lookup.s1_addr[16]`` to ``u_lookup.s2_addr[16]``
     - lookup chain
   * - +0.102
     - ``u_lookup.s3_addr[29]`` to ``u_lookup.s4_addr[29]``
     - lookup chain

Hold at ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - Slack
     - Path
     - Class
   * - +0.450
     - ``u_check_cache.p0_mask[13]`` to the ``u_check_data3`` macro
     - check merge into SRAM
   * - +0.454
     - ``reg_rst_n`` to ``u_port_reset.meta`` and ``.released``
     - port, reset removal
   * - +0.459
     - ``u_port_reset.released`` to ``u_reg_port.req``
     - register port reset release
   * - +0.460
     - ``u_port_reset.released`` to ``u_reg_port.reg_ack``
     - register port reset release

No path of the four classes of the plan's risks (SRAM output, lookup chain,
check merge, port) misses; the lookup chain holds the narrowest hold
margin at ff and the reset release the narrowest setup margin at ss.

Clock tree against its budget
-----------------------------

The latest sink is ``u_read_path.buffer_data[4710]`` at the east end of
the read buffer, 2.0 mm of wire from the ring at the root. Its way at
ss_100C_1v60 on the own check's extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget (ns)
     - Built (ns)
   * - port, pin inverter and root inverter, to the gate copy
     - 0.70
     - 0.82
   * - unit gate copy
     - 0.45
     - 0.50
   * - head
     - 0.50
     - 0.49
   * - repeaters
     - 0.65 (one pair)
     - 1.05 (two pairs)
   * - upper and region inverters
     - 0.55
     - 0.33
   * - row gate copy
     - 0.45
     - 0.41
   * - total
     - 3.30
     - 3.60

The build departs from the budget at the repeaters: the far ends of the
read and write buffers lie 2.0 mm from the ring, beyond one pair's reach
at the 0.18 pF that keeps the edges under 0.40 ns after routing, so they
take two pairs. The trunk and root take 0.12 ns more than budgeted because
the pin inverter drives 0.26 pF (the trunk and six root inverters). The
upper and region inverters of the far groups, held to 0.45 of their loads,
came out 0.22 ns under their budget and do not make that up.

Pictures
--------

``runs/iecc_routed.png`` shows the routed layout and
``runs/iecc_clock_tree.png`` the clock tree's cells and trunk nets over the
floorplan, other cells left out (``make tree-image``). The trunk leaves the
pin at the bottom edge between ``u_check_data2`` and ``u_check_data3``; the
bright knot above that gap is the root with its ring of gate copies and
heads, where most of the trunk rule's narrow segments lie.

Rebuild after the scan port fix
-------------------------------

The CI run on the commit after 3a5fc66 failed the floorplan check: with
150 um channels, the channel west of ``u_check_data1`` falls outside the
core, and ``scan_in[0]`` had been put at the die's corner. Commit c87a5ae
moves such a port into the channel east of the macro. ``make signoff
SIGNOFF_FLAGS=--record`` ran again on a clean checkout of c87a5ae, with the
build folder of the run above, so that synthesis, the floorplan and global
placement were kept (their inputs were unchanged) and every stage from the
scan stitching on ran again. Its figures are those in ``runs/signoff.csv``.

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 167.73 ps (at most 150), u_read_path.check_bytes[131]$_DFFE_PP_/CLK; 3 of 30929 pins over
           fail slew/shift/tt_025C_1v80: 167.73 ps (at most 150), u_read_path.check_bytes[131]$_DFFE_PP_/CLK; 3 of 30929 pins over
   SIGNOFF FAIL iecc (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

   PASS scan shift: 17 chains, 30929 flops, each pattern out after exactly its chain's length
   PASS reset outputs: 12 control outputs known in 9564 samples
   FAIL ss_100C_1v60 func clk: insertion 3.579 ns over 3.50 ns at u_read_path.buffer_data[4985]/CLK
   FAIL 638 trunk nets have segments on met3 and met4 at the default width over 2.0 um
   FAIL 97 of 6196 trunk nets run 410 um off met3 and met4 in segments over 2.0 um,
        longest clock_trunk_root_1_out 13.8 um
   PASS idle power: standard cells 7.543 mW at idle is 4.5% of 167.081 mW at full load, limit 15%
   PASS utilization 43.96% at 2_4_scan, planned 44.0% within 2.0 points

.. list-table::
   :header-rows: 1

   * - Figure
     - 3a5fc66
     - c87a5ae
   * - sign-off verdict
     - PASS, 29 checks
     - FAIL on clocks (clock pin slew at tt)
   * - register clock pin slew at tt (limit 150 ps)
     - 138.1 ps
     - 167.7 ps at 3 pins
   * - setup at ss, func
     - +0.103 ns
     - +0.384 ns (``rst_n`` recovery); +0.551 ns register to register
   * - hold at ss and ff
     - +0.450, +0.099 ns
     - +0.339, +0.098 ns
   * - clock insertion at ss, tt, ff
     - 3.598, 1.973, 1.332 ns
     - 3.579, 1.961, 1.332 ns
   * - clock skew and slew at ss
     - 0.448, 0.364 ns
     - 0.479, 0.363 ns
   * - trunk nets with default-width segments over 2 um
     - 632 of 6,130
     - 638 of 6,196
   * - trunk wire off met3 and met4
     - 407 um on 101 nets
     - 410 um on 97 nets
   * - static IR drop
     - 0.731 %
     - 0.733 %
   * - power on the workload, tt; clock network
     - 225.7 mW; 107.2 mW
     - 225.7 mW; 107.6 mW
   * - placed cells
     - 127,401
     - 127,955

The worst setup path between registers at ss is now
``u_sweep.sweep_next[6]`` to ``u_tracker.ar_below_watermark`` (+0.551 ns,
the sweep's watermark compare), and the worst hold paths at ff are the
lookup chain (``u_lookup.s3_addr[26]`` to ``s4_addr[26]``, +0.098 ns) and the
read path's address stages (``u_read_path.s1_addr[23]`` to ``s2_addr[23]``,
+0.100 ns).

The three slow clock pins hang on one row gate copy of the read path's
check bytes. The flow doubles a tree cell whose sinks see more than
0.20 ns at ss by its placement estimate; this copy's routed load came out
heavier, and no later stage looks at the sinks' edges again. The miss is
listed in ``signoff/pending``. Not run on this layout: ``make views`` and
the views check, which stand on the layout of 3a5fc66.
