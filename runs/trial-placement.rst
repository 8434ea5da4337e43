Trial netlist through placement
===============================

Each run is the flow from synthesis to detailed placement (``make place``),
timed at ss_100C_1v60 in functional mode with ideal clocks, wires estimated
from placement, scan flops and clock gates in, the 1.113 late cell derate
(1.166 on the SRAMs), 0.375 ns setup uncertainty and the 10 ns, 5.0 ns and
4.4 ns port budgets. Hold is shown before any hold repair, which the clock
tree stage does.

First placement: a false reset path
-----------------------------------

On the first complete RTL (``OUTSTANDING`` = 16) the report showed a WNS of
-3.50 ns. The path ran from ``rst_n`` through the reset synchronizer's test
mux to every reset pin. Synthesis had built the ``test_mode`` select as a
consensus form (``a222oi_1``) whose redundant term kept an arc from
``rst_n`` to the output, which case analysis with ``test_mode`` = 0 cannot
remove. The wrapper now instantiates a kit mux cell, whose select case
analysis does follow (commit 257aca0). Without that path the worst slack was
-0.52 ns, on the manager R ID decoded and then used to select an entry's
check bytes in one cycle.

.. code-block:: text

   -0.52  27 cells  u_axi_mgr.r_id[1] -> u_read_path.s1_check[8]
   -0.10  42 cells  u_tracker.u_aw_pieces.cur_region[0] -> u_tracker.aw_below_next
   +0.25  33 cells  u_write_path.order_head[2] -> u_write_path.w1_data[71]

RTL changes that followed
-------------------------

The ID is decoded to one-hot entry selects at the R port register, the write
stream's head token and its row select are registered a cycle ahead, the
watermark compares run on every candidate before the select and as balanced
trees instead of ripple chains, the sweep's "all issued" flag and oldest
piece are registers, and the check cache's picks are registered and held
until served (commits 0a71a4f to b940eba).

Landing run
-----------

Commit a998c2f, ``OUTSTANDING`` = 14 (``make place FLOW_DIR=build/flow_land``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells (synthesis, macros aside)
     - 74,360 (30,928 registers, 986 clock gates)
   * - die, core
     - 3,193.78 x 2,137.92 um, 3,173.54 x 2,116.16 um
   * - utilization after detailed placement
     - 46.0 % (cells, taps and macros over the core)
   * - setup WNS, TNS (func)
     - +0.22 ns, 0
   * - setup WNS (shift, 40 ns)
     - +9.73 ns
   * - hold WNS before repair
     - -0.57 ns, ``rst_n`` into the reset synchronizer
   * - scan
     - 16 chains on ``clk``, 1 chain of 88 flops on ``reg_clk``

The worst paths are scan ports against their 10 ns budget. The worst
register-to-register path has 0.78 ns of slack:

.. code-block:: text

   +0.22   3 cells  u_check_cache.u_check_data3.p1_rdata[31] -> scan_out[11]
   +0.71   1 cell   scan_in[1] -> u_write_path.buffer_data[6486]
   +0.78  28 cells  u_tracker.u_aw_pieces.gen_addr[6] -> u_tracker.aw_below_watermark
   +1.19  28 cells  u_lookup.s4_addr[9] -> u_tracker.ar_below_watermark
   +1.27  31 cells  u_tracker.u_aw_pieces.gen_addr[7] -> u_tracker.u_aw_pieces.gen_addr[30]

This meets the aim of placed timing within about 5 % of the period. Paths of
28 to 31 cells keep less than 1.3 ns, which the clock tree and routed wires
will take a part of. The equivalence checker proved the placed netlist equal to the RTL
and ``signoff run --early`` on the placed DEF gave SIGNOFF PARTIAL, the best
an early run gives, in the CI run of the same commit.
