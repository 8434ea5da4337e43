Release 1.1
===========

Release 1.1 of the inline ECC engine is commit 5b7a11b. Every figure below
comes from one ``make signoff SIGNOFF_FLAGS=--record`` run on a clean
checkout of that commit, which began from the build folder of release 1.0
(*Release sign-off*). No layout stage ran again: the inputs of every flow
stage are those of commit 6f52a38, release 1.0, so the layout, its GDS and
its hand-off views are those of release 1.0. The record that the run wrote
to ``runs/signoff.csv`` equals the one committed, figure for figure.

What changed since release 1.0:

- Four bench subtests for mutants that had survived the bench
  (``+test=errors +only=poison``, ``+test=review`` with ``flush``,
  ``reserve`` and ``watermark``), and two proofs in ``make proof`` for the
  two that change nothing at the ports (the lookup's gate held open and the
  sweep's last piece loaded at every edge). The review table's section
  Mutants that survived the bench gives each with its evidence.
- The project's clock check fails on any clock pin with an odd count of
  inverters on its way, and its fault case adds one inverter on one way.
- A fourth clock tree, a shared distribution to taps with the unit gate
  copies at the taps, was specified, reviewed (rows C1 to C3) and built at
  the tree stage in 13 variants and through global routing in one. It
  missed its budget by about 1 ns and was not taken further, so the flow
  keeps the third tree (*Clock tree round a shared distribution*). A wider
  ring round the third tree's root was routed (run 24) and not kept.

The sign-off command passed all 29 of its checks (SIGNOFF PASS). The
project's own clock check fails on insertion delay and on the trunk rule,
so ``make signoff`` exits with an error; these two stay open.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - rate goals at the bench's 32-cycle memory
     - 1.000000 hit reads, 1.000000 hit writes, 0.888889 each stream
   * - address and read latency
     - 6 and 4 cycles
   * - setup at ss_100C_1v60, OCV and aging
     - +0.387 ns (``rst_n`` recovery), +0.547 ns register to register
   * - hold at ss_100C_1v60 and ff_n40C_1v95
     - +0.334 ns and +0.098 ns
   * - register clock pin slew at tt
     - 142.9 ps (limit 150 ps)
   * - clock insertion at ss, tt, ff
     - 3.588, 1.963, 1.333 ns (limit 3.5 ns)
   * - clock skew and tree pin transition at ss
     - 0.488 ns and 0.363 ns
   * - clock pins with an odd count of inverters on their way
     - none
   * - static IR drop, straps fed at their ends
     - 0.73 %
   * - power on the workload, tt; idle standard-cell power
     - 225.7 mW (clock 107.6 mW); 4.5 % of full load
   * - DRC, LVS
     - clean
   * - cells after synthesis; placed
     - 74,321; 127,963
   * - coverage
     - 99.13 % lines, 98.91 % branches
   * - mutants caught
     - 28 of 30 and 19 of 20 in control logic (27 and 16 in release 1.0)
   * - timing models against the sign-off's timing
     - within 0.009 ns at every corner (limit 0.05 ns), views check on
       this layout

Sign-off report, as printed:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 26 s
   PASS  coverage     3 of 3 items passed, 33 s
   PASS  mutants      2 of 2 items passed, 381 s
   PASS  gatesim      22 of 22 items passed, 645 s
   PASS  slack        48 of 48 items passed, 1080 s
   PASS  clocks       16 of 16 items passed, 1772 s
   PASS  lvs          12 of 12 items passed, 1591 s
   PASS  drc          3 of 3 items passed, 2714 s
   SIGNOFF PASS iecc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS scan shift: 17 chains, 30929 flops, each pattern out after exactly its chain's length
   FAIL ss_100C_1v60 func clk: insertion 3.588 ns over 3.50 ns at u_read_path.buffer_data[4985]/CLK
   FAIL 619 trunk nets have segments on met3 and met4 at the default width over 2.0 um
   FAIL 141 of 6196 trunk nets run 695 um off met3 and met4 in segments over 2.0 um
   PASS idle power: standard cells 7.542 mW at idle is 4.5% of 167.131 mW at full load, limit 15%
   PASS utilization 43.96% at 2_4_scan, planned 44.0% within 2.0 points
   every own check stopped on its bad input

The mutant draw is the same as release 1.0's. Two mutants that the new
proofs show equivalent and the busy synchronizer's stay survivors in the
sign-off's count, and the mutant of ``u_sweep.last_piece`` bit 30 ends as
hung, which the check counts as caught.

Worst paths
-----------

Setup at ss_100C_1v60, functional mode (shift mode's worst is +9.069 ns):

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Path
     - Class
   * - +0.387
     - ``rst_n`` to ``u_core_reset.meta`` and ``.released`` (two paths)
     - port, reset recovery
   * - +0.547
     - ``u_sweep.sweep_next[6]`` to ``u_tracker.ar_below_watermark``
     - watermark compare, sweep into the tracker
   * - +0.571
     - ``u_sweep.head_piece[7]`` to ``u_tracker.aw_below_watermark``
     - watermark compare, sweep into the tracker
   * - +0.614
     - ``u_tracker.write_deps[89]`` to ``u_write_path.order_used[3]``
     - tracker to write path order
   * - +0.676
     - ``u_tracker.write_deps[89]`` to ``u_write_path.order_used[2]``
     - tracker to write path order

Hold at ff_n40C_1v95 (both modes alike):

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Path
     - Class
   * - +0.098
     - ``u_lookup.s3_addr[26]`` to ``u_lookup.s4_addr[26]``
     - lookup chain
   * - +0.100
     - ``u_read_path.s1_addr[23]`` to ``u_read_path.s2_addr[23]``
     - read data pipeline
   * - +0.101
     - ``u_read_path.s1_addr[26]`` to ``u_read_path.s2_addr[26]``
     - read data pipeline
   * - +0.102
     - ``u_read_path.s1_addr[10]`` to ``u_read_path.s2_addr[10]``
     - read data pipeline
   * - +0.103
     - ``u_read_path.s1_addr[8]`` to ``u_read_path.s2_addr[8]``
     - read data pipeline

Hold at ss_100C_1v60 (both modes alike):

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Path
     - Class
   * - +0.334
     - ``rst_n`` to ``u_core_reset.released`` and ``.meta`` (two paths)
     - port, reset removal
   * - +0.444
     - ``reg_rst_n`` to ``u_port_reset.meta``
     - port, reset removal
   * - +0.459
     - ``u_axi_mgr.r_data[112]`` to ``u_read_path.buffer_data[4848]``
     - manager read data into the read buffer
   * - +0.463
     - ``u_check_cache.p0_mask[13]`` to the ``u_check_data3`` macro
     - check merge into SRAM
   * - +0.469
     - ``reg_req`` to ``u_reg_port.request_q``
     - port, register request

Listed misses
-------------

- ``clock_insertion``: 3.588 ns at ss against 3.5 ns. Four tree
  structures were built against it. In the third, which the layout keeps,
  the far ends of the read and write buffers need two repeater pairs and
  the two gate levels take about 1 ns. The fourth reached 4.24 ns at the
  tree stage, because a shared distribution must fan out to about 160 taps
  before any gating.
- ``clock_trunk_rule``: 619 of 6,196 trunk nets narrowed to the default
  width for over 2 um and 141 nets with 695 um off met3 and met4. 2,093 of
  the 2,730 narrow segments lie round the tree's root, where a wider ring
  helps only at a cost in insertion and clock slew (run 24); the rest are
  the router's pin approaches (*Long-life grade evidence* lists every net).

Also open, without a limit or a pending row: global routing goes into
detailed routing with tracks over the capacity that the layer adjustments
keep (1,369 at the end of global routing), though no gcell edge over its
tracks; short unaligned writes run at 0.049 beats per cycle; the sign-off's
rtl check rests 224 of 93,734 compare points on random cycles.

Release check
-------------

``signoff run signoff/iecc.toml --release -D flowdir=build/flow --out
build/signoff/release`` ran once, alone, on a clean checkout of commit
758fcea, which adds this note's records to the release commit, with the
same build folder (the flow's inputs are the same, so no stage ran again).
It took about 53 minutes, and its report holds ``"verdict": "PASS"``,
``"release": true`` and nothing left unrun:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1353 s
   PASS  drc          3 of 3 items passed, 2618 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS iecc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release is identified by its commit. This repository carries no tags,
so release 1.0 is found by its commit, 6f52a38, as well.

Pictures
--------

The layout and the clock tree are those of release 1.0, and so are
``runs/iecc_routed.png`` and ``runs/iecc_clock_tree.png`` (``make
route-image``, ``make tree-image``).

Rebuilding
----------

From a clean checkout of 5b7a11b on a machine with the tools of
``tools/README.rst`` and the sky130A kit in ``$PDK_ROOT``:

.. code-block:: text

   make signoff      # layout to GDS, whole sign-off, own checks and their bad inputs
   make long-life    # the long-life excerpt from that sign-off
   make views        # GDS, LEF, netlist, SPEF and Liberty per corner, SDC per mode
   make views-check  # the models against flat timing on the sign-off's parasitics
   make ci           # the test command of CI

From an empty build folder the flow takes about 15 minutes on 8 threads
and the sign-off about 50 minutes; ``make signoff`` exits with an error
while the clock check fails.

Since release 1.3, ``make signoff`` runs the sign-off of the hand-off
layout, and ``make signoff-1.1`` runs release 1.1's configuration, its own
checks and their bad inputs.
