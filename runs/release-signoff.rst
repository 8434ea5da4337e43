Release sign-off
================

The whole sign-off of the layout built from commit c87a5ae failed one check
of 29: three register clock pins saw a 167.7 ps edge at tt against the
sign-off's 150 ps (*Third whole sign-off*, section Rebuild after the scan
port fix). This record gives the cause, the fix in the ECO stage, and the
whole sign-off of the rebuilt layout, which is the layout of release 1.0.

Cause
-----

A probe on the routed database of c87a5ae, timed at tt with the sign-off's
own tt parasitics, reproduced the sign-off's figure to the tenth of a
picosecond and named the driver of the three pins: the gate copy
``clockgate$_954_copy_6`` (``sdlclkp_4``) at (1,764.6, 783.4) um, about
85 um above the tree's root. Its three registers lie within 90 um of it,
but the routed net carried 0.049 pF of wire, 0.054 pF in all, where the
placement estimate that the tree stage splits by had kept it under
0.045 pF. The router had led the net round the crowded area of the root.
At that load the ``sdlclkp_4`` output edge is about 165 ps at tt by its
Liberty table, so the miss is the cell's drive against the detour, not the wire's
resistance: all three pins saw the same 167.5 to 167.7 ps.

Over the 30,614 register clock pins that the probe counted on that layout, the edge at ss on the
sign-off's ss parasitics was 1.53 to 1.86 times the edge at tt (median
1.73). Every pin over 140 ps at tt was over 0.248 ns at ss.

Fix
---

The ECO round on the routed database (``flow/eco.tcl``) now measures the
register clock edge at ss on the extracted wires before its repairs, and
gives each clock gate or leaf buffer whose registers see more than
0.22 ns a twin on the same input, gate and scan enable for half of its
registers. The nets that lost registers lose their wires and are routed
again with the twins' nets. By the ratio above, 0.22 ns at ss keeps the
edge at tt under 144 ps. The tree's nets carry dont_touch from the tree
stage, so the round lifts it for the split and sets it again after, on
the twins and their nets too.

On the rebuilt layout (run 22 of *Runs*) the ECO split four gate copies
(``clockgate$_189_copy_1``, ``clockgate$_954_copy_6``,
``clockgate$_957_copy_8``, ``clockgate$_965_copy_5``). The stages from the
clock tree on ran again, because the tree script gained the list of split
nets, which that stage does not use; the ECO started from setup +0.273 ns
and hold +0.338 ns at ss on the flow's extraction. Detailed routing of the
ECO ended with no violation and no antenna fault. A probe at tt on the
flow's own extraction then put the worst register clock pin at 130.3 ps.

Whole sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
6f52a38, with the build folder of the run above. Its figures are in
``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS iecc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS scan shift: 17 chains, 30929 flops, each pattern out after exactly its chain's length
   PASS reset outputs: 12 control outputs known in 9564 samples, from the end of each minimum reset
        through 200 clk cycles after each release
   FAIL ss_100C_1v60 func clk: insertion 3.588 ns over 3.50 ns at u_read_path.buffer_data[4985]/CLK
   FAIL 619 trunk nets have segments on met3 and met4 at the default width over 2.0 um
   FAIL 141 of 6196 trunk nets run 695 um off met3 and met4 in segments over 2.0 um,
        longest clock_branch0_head_39_out 17.0 um
   PASS idle power: standard cells 7.542 mW at idle is 4.5% of 167.131 mW at full load, limit 15%
   PASS utilization 43.96% at 2_4_scan, planned 44.0% within 2.0 points

.. list-table::
   :header-rows: 1

   * - Figure
     - c87a5ae
     - 6f52a38 (release)
   * - register clock pin slew at tt (sign-off, limit 150 ps)
     - 167.7 ps
     - 142.9 ps
   * - setup at ss, worst and register to register
     - +0.384, +0.551 ns
     - +0.387, +0.547 ns
   * - hold at ss and ff
     - +0.339, +0.098 ns
     - +0.334, +0.098 ns
   * - clock insertion at ss, tt, ff (own check)
     - 3.579, 1.961, 1.332 ns
     - 3.588, 1.963, 1.333 ns
   * - clock skew and tree pin slew at ss (own check)
     - 0.479, 0.363 ns
     - 0.488, 0.363 ns
   * - trunk nets narrowed over 2 um; off met3 and met4
     - 638; 97 nets, 410 um
     - 619; 141 nets, 695 um
   * - power on the workload, tt
     - 225.7 mW
     - 225.7 mW
   * - static IR drop
     - 0.73 %
     - 0.73 %
   * - placed cells
     - 127,955
     - 127,963

The sign-off's worst register clock pin at tt is 142.9 ps, 12.6 ps above
the probe's figure on the flow's extraction; its limit is met with 7 ps to
spare. The ECO's reroutes moved more trunk wire off met3 and met4 (695 um
against 410 um), mostly on the head buffers' nets, and the list of every
net outside the trunk allowance is in *Long-life grade evidence*.
Insertion grew by 9 ps.
