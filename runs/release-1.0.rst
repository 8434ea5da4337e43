Release 1.0
===========

Release 1.0 of the inline ECC engine is commit c87a5ae, tagged ``v1.0``.
Every figure below comes from one ``make signoff SIGNOFF_FLAGS=--record``
run on a clean checkout of that commit (*Third whole sign-off*, section
Rebuild after the scan port fix). Commits after it add records and
documents only.

The block is not signed off. The sign-off command failed one check of 29:
three register clock pins see a 167.7 ps edge at tt against 150 ps. The
project's own clock check fails on insertion delay and the trunk rule. The
build of commit 3a5fc66, which differs only in the place of one scan port,
passed all 29 checks of the sign-off command.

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
     - +0.384 ns (``rst_n`` recovery), +0.551 ns register to register
   * - hold at ss_100C_1v60 and ff_n40C_1v95
     - +0.339 ns and +0.098 ns
   * - clock insertion at ss, tt, ff
     - 3.579, 1.961, 1.332 ns (limit 3.5 ns)
   * - clock skew and transition at ss
     - 0.479 ns and 0.363 ns
   * - register clock pin slew at tt
     - 167.7 ps at 3 of 30,929 pins (limit 150 ps)
   * - static IR drop, straps fed at their ends
     - 0.73 %
   * - power on the workload, tt
     - 225.7 mW
   * - DRC, LVS
     - clean
   * - cells after synthesis; placed
     - 74,321; 127,955
   * - coverage; mutants
     - 99.13 % lines, 98.91 % branches; 27 of 30 and 16 of 20

Listed misses
-------------

- ``iecc:clocks:slew/*/tt_025C_1v80``: 167.7 ps at three clock pins of the
  read path against 150 ps at tt.
- ``clock_insertion``: 3.579 ns at ss against 3.5 ns; the far ends of the
  read and write buffers need two repeater pairs and the two gate levels
  take about 1 ns (*Clock tree built to a stage budget*).
- ``clock_trunk_rule``: 638 of 6,196 trunk nets narrowed to the default
  width for over 2 um and 97 nets with 410 um off met3 and met4, most round
  the tree's root.
- ``views_timing``: on the layout of 3a5fc66, the Liberty models are up to
  0.108 ns (input setup) and 0.177 ns (output early arrival) more lenient
  than the sign-off's timing at ss; the integration notes give the margins
  to add.

Also open, without a limit or a pending row: global routing goes into
detailed routing with thousands of tracks over the capacity that the layer
adjustments keep, though no gcell edge over its tracks; short unaligned
writes run at 0.049 beats per cycle; the busy synchronizer's mutant
survives, equivalent under the specification; the sign-off's rtl check
rests about 210 of 93,734 compare points on random cycles. The hand-off
views and their check stand on the layout of 3a5fc66 and were not written
again from the layout of c87a5ae.

Release check
-------------

``signoff run signoff/iecc.toml --release`` has no verdict to record. It
ran first on the build of 3a5fc66 and was stopped, by hand, when CI
found the scan port fault; by then 14 checks had passed (lock, design,
size, bench, coverage, structure, grid, placement, mutants, crossings,
macros, gatesim, equiv, antenna) and none had failed. Given together with ``--record`` on c87a5ae it was refused before
any check ran:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A separate release run, which takes about an hour, was not made.

Rebuilding
----------

From a clean checkout of ``v1.0`` on a machine with the tools of
``tools/README.rst`` and the sky130A kit in ``$PDK_ROOT``:

.. code-block:: text

   make signoff      # layout to GDS, whole sign-off, own checks and their bad inputs
   make views        # GDS, LEF, netlist, SPEF and Liberty per corner, SDC per mode
   make views-check  # the models against flat timing on the sign-off's parasitics
   make ci           # the test command of CI

``make signoff`` took about 18 minutes for the flow on 8 threads and about
an hour for the sign-off; it exits with an error while the clock check
fails.
