Release 1.0
===========

Release 1.0 of the inline ECC engine is commit 3a5fc66, tagged ``v1.0``.
Every figure below comes from one ``make signoff SIGNOFF_FLAGS=--record``
run on a clean checkout of that commit with an empty build folder (*Third
whole sign-off*). Commits after it add records and documents; they change
no RTL, constraint, setting or layout stage, and the one flow file they
touch, ``flow/route.mk``, gains only the rule for the clock tree picture.

The block is not signed off. The sign-off command gave SIGNOFF PASS on all
29 of its checks, but the project's own clock check fails, and three items
stay in ``signoff/pending``.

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
     - +0.103 ns (``rst_n`` recovery), +0.901 ns register to register
   * - hold at ss_100C_1v60 and ff_n40C_1v95
     - +0.450 ns and +0.099 ns
   * - clock insertion at ss, tt, ff
     - 3.598, 1.973, 1.332 ns (limit 3.5 ns)
   * - clock skew and transition at ss
     - 0.448 ns and 0.364 ns
   * - static IR drop, straps fed at their ends
     - 0.73 %
   * - power on the workload, tt; idle standard-cell share
     - 225.7 mW; 4.6 %
   * - DRC, LVS
     - clean
   * - cells after synthesis; placed
     - 74,321; 127,401
   * - coverage; mutants
     - 99.13 % lines, 98.91 % branches; 27 of 30 and 16 of 20

Listed misses
-------------

- ``clock_insertion``: 3.598 ns at ss against 3.5 ns; the far ends of the
  read and write buffers need two repeater pairs and the two gate levels
  take about 0.95 ns (*Clock tree built to a stage budget*).
- ``clock_trunk_rule``: 632 of 6,130 trunk nets narrowed to the default
  width for over 2 um and 101 nets with 407 um off met3 and met4, most
  round the tree's root.
- ``views_timing``: the Liberty models are up to 0.108 ns (input setup) and
  0.177 ns (output early arrival) more lenient than the sign-off's timing
  at ss; the integration notes give the margins to add.

Also open, without a limit or a pending row: global routing leaves 8,384
tracks over the capacity that the layer adjustments keep, though no gcell
edge over its tracks; short unaligned writes run at 0.049 beats per cycle;
the busy synchronizer's mutant survives, equivalent under the
specification; the sign-off's rtl check rests 211 of 93,734 compare points
on random cycles.

Release check
-------------

``signoff run signoff/iecc.toml --release -D flowdir=build/flow --out
build/signoff/release`` ran once on the same build. Its verdict is given in
section Release verdict below, as printed.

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
