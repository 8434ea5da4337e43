Release 1.0
===========

Release 1.0 of the inline ECC engine is commit 6f52a38 (the repository
carries no tags).
Every figure below comes from one ``make signoff SIGNOFF_FLAGS=--record``
run on a clean checkout of that commit (*Release sign-off*). The commits
after it change records, documents, the writing of the hand-off views'
SPEF (``flow/views.mk``, ``flow/write_views.tcl``, ``tools/``), the
views check's fault case and the CI script's install of pytest; none of them is an input of the layout or of the
sign-off. The hand-off views and their check come from commit 8027657 on
the layout of 6f52a38.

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
   * - static IR drop, straps fed at their ends
     - 0.73 %
   * - power on the workload, tt; idle standard-cell power
     - 225.7 mW; 4.5 % of full load
   * - DRC, LVS
     - clean
   * - cells after synthesis; placed
     - 74,321; 127,963
   * - coverage; mutants
     - 99.13 % lines, 98.91 % branches; 27 of 30 and 16 of 20
   * - timing models against the sign-off's timing
     - within 0.009 ns at every corner (limit 0.05 ns)

Listed misses
-------------

- ``clock_insertion``: 3.588 ns at ss against 3.5 ns. Three tree
  structures were built against it; in the last, the far ends of the read
  and write buffers need two repeater pairs and the two gate levels take
  about 1 ns (*Clock tree built to a stage budget*).
- ``clock_trunk_rule``: 619 of 6,196 trunk nets narrowed to the default
  width for over 2 um and 141 nets with 695 um off met3 and met4, most
  round the tree's root and on the head buffers' nets (*Long-life grade
  evidence* lists every net).

Also open, without a limit or a pending row: global routing goes into
detailed routing with tracks over the capacity that the layer adjustments
keep (1,369 at the end of global routing), though no gcell edge over its
tracks; short unaligned writes run at 0.049 beats per cycle; the busy
synchronizer's mutant survives, equivalent under the specification; the
sign-off's rtl check rests 224 of 93,734 compare points on random cycles.

Release check
-------------

``signoff run signoff/iecc.toml --release -D flowdir=build/flow --out
build/signoff/release`` ran once, alone, on a clean checkout of commit
b964c22, the commit that adds this run's record to ``runs/signoff.csv``,
with the layout of 6f52a38 (the flow's inputs are the same in both
commits, so no stage ran again). It took about 55 minutes, and its report
holds ``"verdict": "PASS"``, ``"release": true`` and nothing left unrun:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1750 s
   PASS  drc          3 of 3 items passed, 3176 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS iecc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The earlier attempts are kept for the record: on the build of 3a5fc66 the
release run was stopped by hand when CI found the scan port fault, and
given together with ``--record`` on c87a5ae it was refused ("CI and
releases compare figures with the record; write it in a run of your
own").

Rebuilding
----------

From a clean checkout of 6f52a38 on a machine with the tools of
``tools/README.rst`` and the sky130A kit in ``$PDK_ROOT``:

.. code-block:: text

   make signoff      # layout to GDS, whole sign-off, own checks and their bad inputs
   make long-life    # the long-life excerpt from that sign-off
   make views        # GDS, LEF, netlist, SPEF and Liberty per corner, SDC per mode
   make views-check  # the models against flat timing on the sign-off's parasitics
   make ci           # the test command of CI

``make views`` and ``make views-check`` as described here need the views'
SPEF rule of the commits after 6f52a38; on 6f52a38 itself they write
the views' SPEF with the layout tool's extraction, whose models fail the
check at ss and tt (*Timing models against flat timing*). ``make signoff``
took about 18 minutes for the flow on 8 threads and about 50 minutes for
the sign-off; it exits with an error while the clock check fails.
