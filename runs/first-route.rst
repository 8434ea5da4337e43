First pass to GDS, and a sign-off run without the decks
=======================================================

The flow ran from synthesis to GDS on the RTL of commit d46a10a (make
``finish`` with ``FLOW_DIR=build/flow_land``), in about 25 minutes on 8
threads. The sign-off then ran its logic, timing and layout groups on that
layout (``signoff run signoff/iecc.toml -D flowdir=build/flow_land --only
logic,timing,layout``). DRC, LVS and the function group were not run in this
pass.

Flow figures
------------

Slack in ns from the flow's own reports, with extracted parasitics after
detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - ss setup WNS
     - ss hold WNS
     - ff hold WNS
     - clk insertion at ss
     - clk skew at ss
   * - global route, repaired
     - +0.009
     - +0.337
     - +0.040
     - 4.544
     - 0.508
   * - detailed route
     - +0.024
     - +0.272
     - +0.049
     - 4.580
     - 0.582
   * - after the ECO round and fill
     - +0.021
     - +0.310
     - +0.052
     - 4.583
     - 0.579

The router left no violation, and antenna repair after global routing left
none. The clock slew stayed at or under 0.377 ns at every tree pin after the
ECO round. Port registers lie within 0.26 ns of the mean arrival at ss.

Sign-off results
----------------

.. code-block:: text

   PASS  size, placement, antenna, grid, corners, macros
   FAIL  slack        setup/func/ss_100C_1v60: -0.086 ns, scan_in[1] to
                      u_write_path.buffer_data[6486]/SCD; 3 of 66448 endpoints
   FAIL  electrical   slew/func/ss: 300 pins over; worst clockgate$_345_copy_6/SCE 2.445 ns
                      capacitance/func/ss: 4 pins over; worst load_slew40992/X 456 fF
                      port_buffers: 200 ports meet logic with no buffer between
   FAIL  parasitics   12,117 of 120,064 loaded nets have no or partial parasitics:
                      clock_branch0_leaf_10, ...
   ERROR rtl, structure, crossings, equiv, power, ir
                      final.v:296549: Cannot add cell `\clock_branch0_leaf_0' because a
                      signal with the same name was already created

Diagnosis
---------

- The clock tree stage names each buffer and the net it drives alike
  (``clock_branch0_leaf_0``). The sign-off's netlist reader refuses the
  clash, so every check that reads the final netlist stopped, and the same
  names leave the clock nets without parasitics. The fix is to give the tree's
  nets their own names in ``flow/clock_tree.tcl``.
- The scan enable reaches the test pins of the copied row clock gates through
  long unbuffered nets (2.4 ns of slew at ss). The scan enable tree must also
  drive these gates, which are created after it.
- 200 ports drive or are driven by logic with no buffer; the flow must buffer
  every port after the tree.
- The only setup miss is a scan input against its 10 ns functional budget,
  where hold buffers of shift mode lie in the path.
- Insertion at ss is 4.58 ns against the specification's 3.5 ns. Each of the
  two clock gate levels costs about 0.55 ns and each further level 0.4 to
  0.5 ns at ss with the aging derate; the farthest sinks lie 2.3 mm from the
  root. This is the main open clock target.

The project's own checks on an earlier routed layout (placement of the RTL
as of commit cfccb1f) gave idle standard-cell power of 3.9 % of full load
(limit 15 %), a clean four-state reset simulation and a clean scan shift of
all 17 chains, and failed on ss insertion (4.62 ns) and on the trunk rule
(4,252 of 7,226 trunk nets have segments longer than 2 um on met1 or met2).

Second trial, after the fixes
-----------------------------

The tree stage then buffered every port, repaired the scan enable nets with
case analysis lifted for one repair, and the ECO round took a 0.15 ns setup
margin (commit 1351923; placement of the RTL of commit d46a10a). The tree's
buffer and net name clash was fixed after this run and is not yet in it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - ff_n40C_1v95
   * - setup WNS, TNS (func, flow)
     - -0.020, -0.05 ns
     - +1.40 ns
   * - hold WNS (both modes)
     - +0.29 ns
     - +0.049 ns
   * - clock insertion
     - 4.49 ns
     - 1.60 ns
   * - clock skew, SRAM clock pins included
     - 0.52 ns
     - 0.20 ns
   * - worst clock pin transition
     - 0.378 ns
     -
   * - router and antenna violations
     - 0
     -

``signoff --only slack,electrical`` on that DEF: setup -0.120 ns on three
``scan_in`` to chain-head paths, recovery -0.0014 ns on ``rst_n`` into the
reset synchronizer, 9 slew misses and one capacitance miss on one buffer
chain across the die centre (300 slew misses and 200 unbuffered ports
before).

Next steps found here: estimate placement wires with the same extraction
rules as the sign-off (the same placed database reads -0.09 ns with the
platform's estimate and -1.59 ns with the sign-off's rules); put each
``scan_in`` pin beside its chain head; hold the trunk nets to met3 and met4
with a per-net layer range (the router applies the clock layer range only to
nets that reach no clock pin); place the unit gates at the centre before
global placement. Insertion at ss stays about 1 ns over the specification's
limit with two gate levels and four buffer levels to the far branches.
