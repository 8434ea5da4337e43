Second whole sign-off
=====================

``make signoff SIGNOFF_FLAGS=--record`` ran on the layout of run 14 (commit
3db206d, RTL frozen at b99bb50): the flow of *Clock trunk rule and
insertion delay* with the ECO stage's second round, in which two nets that
the first round had rerouted round the crowded centre (1.02 and 1.07 ns of
slew) were repaired and routed again. The sign-off command passed every
check, and its figures are recorded in ``runs/signoff.csv``. The project's
own clock check failed, so ``make signoff`` failed and the block is not
signed off.

.. code-block:: text

   PASS  lock, design, size, bench, coverage, structure, crossings, placement,
         equiv, grid, mutants, antenna, gatesim, parasitics, electrical, corners,
         slack, power, macros, ir, rtl, clocks, constrained, exceptions, sdc,
         lvs, routing, drc, goals
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iecc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS scan shift: 17 chains, 30929 flops, each pattern out after exactly its chain's length
   PASS reset outputs: 12 control outputs known in 9564 samples, from the end of each
        minimum reset through 200 clk cycles after each release
   FAIL ss_100C_1v60 func clk: insertion 4.698 ns over 3.50 ns at u_read_path.buffer_data[3209]/CLK
   FAIL 418 trunk nets have segments on met3 and met4 at the default width over 2.0 um
   FAIL 12 of 6262 trunk nets run 31 um off met3 and met4 in segments over 2.0 um,
        longest _000403_ 4.6 um
   PASS idle power: standard cells 5.331 mW at idle is 3.8% of 139.659 mW at full load, limit 15%
   PASS utilization 43.97% at 2_4_scan, planned 44.0% within 2.0 points
   every own check stopped on its bad input

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole sign-off
     - Second whole sign-off
   * - setup at ss_100C_1v60, func
     - -0.047 ns
     - +0.126 ns
   * - hold at ss_100C_1v60 and ff_n40C_1v95
     - +0.328, +0.048 ns
     - +0.250, +0.071 ns
   * - clock insertion at ss (own check)
     - 4.49 ns (flow report)
     - 4.698 ns
   * - clock skew at ss (own check, SRAM clock pins included)
     - 0.515 ns (flow report)
     - 0.530 ns
   * - clock pin slew at tt
     - 134.7 ps
     - 132.3 ps
   * - port registers from the mean arrival, ss
     - 0.222 ns
     - 0.244 ns
   * - slew, capacitance misses
     - 10
     - 0
   * - power on the workload's full window
     - 178.9 mW
     - 198.3 mW, 80.8 mW of it in the clock network
   * - static IR drop
     - 0.047 %
     - 0.047 %
   * - cells placed, wire length
     - 120,641, 7.70 m
     - 121,467, 7.70 m
   * - DRC, LVS
     - clean
     - clean, 635,877 instances and 122,369 nets matched

The clock tree of run 14 has 13,149 cells, against 11,158 in the first
(counted by their names in the final DEF), most of the rise being delay
cells of the second balancing and twins of slow gate copies, so the clock
network's power rose to 80.8 mW. Idle standard-cell power stays at
3.8 % of full load.

What stays open is listed in ``signoff/pending``: the insertion delay,
1.2 ns over the specification's limit at ss, and the trunk rule, where the
router narrows 418 trunk nets to the default width for more than 2 um on
their way into pins and leaves 12 nets with short segments on met1 and
met2. The SRAM timing and power are estimates, since the macros have a
typical view only.

``make views`` then wrote the eleven hand-off views from this layout in
about two minutes: the GDS, an abstract LEF of the die's size, the netlist,
a SPEF and a Liberty model for each corner, and the SDC of each mode. The
layout tool warns that a timing model leaves out exceptions with
``-through`` or ``-to``, so the two crossing bounds between ``clk`` and
``reg_clk`` are not in the models, which may make them too tight there.
