Timing models against flat timing
=================================

On the layout of release 1.0 the check passes at every corner (section
Release layout). The sections before it record the earlier layouts, on
which it failed.

``make views-check`` ran on the hand-off views that ``make views`` wrote
from the layout of run 14 (commit 3db206d, RTL frozen at b99bb50), the
layout of *Second whole sign-off*. For each corner it timed the routed
database in functional mode with the parasitics of that sign-off run, and
compared the Liberty model of the corner with the flat timing of every
``s_axi_``, ``m_axi_`` and ``reg_`` port. The check failed at ss_100C_1v60
and tt_025C_1v80.

How the check compares
----------------------

Both sides are put in ns from the clock port's edge, with the flat run's
driving cells, loads and slews, and without clock uncertainty, which the
model holds none of and a top adds for itself.

.. list-table::
   :header-rows: 1

   * - Check
     - Model
     - Flat figure
   * - setup, recovery
     - latest arrival the setup arc allows, read at the flat clock and data
       slews
     - port arrival plus slack of the worst path from the port
   * - hold, removal
     - earliest arrival the hold arc allows
     - port arrival less slack of the worst hold path
   * - clock-to-output, late and early
     - delay arc times the grade's late (1.113) or early (0.95) cell
       derate, read at the pin's capacitance plus the 10 fF load
     - arrival at the port of the worst late or early path

The model agrees when it is nowhere more lenient than flat timing by more
than 0.05 ns, the clocks' hold uncertainty. It may be stricter by any
amount. The check also fails where a model arc has no flat path, a flat
path has no arc, a port is untimed on both sides without being listed as a
constant output or unread input in the sign-off configuration, or the flat
run's worst setup and hold slacks differ from the sign-off's by over
5 ps. Those were within 2 ps at every corner (+0.124 and +0.248 ns at ss,
against the sign-off's +0.126 and +0.250 ns).

Two properties of the models set the columns. Their delay arcs hold times
without the grade's derates, while their setup and hold arcs hold the
grade, so a top must derate the delay arcs as it derates any cell. Their
output pins carry the block's own wire to the port as capacitance, and the
tables count it into the load. A small top with the ss model confirmed that
the layout tool's timer adds that capacitance to the net.

Results
-------

On the sign-off's parasitics (``make views-check``):

.. code-block:: text

   model optimism against flat timing, ns (negative: the model is the stricter); margin 0.050 ns
   corner        group    ports    setup     hold  out late  out early   worst port
   ss_100C_1v60  s_axi_     415   +0.135   -0.060    -0.087     +0.201   s_axi_bid[1] fall agrees by -0.151
   ss_100C_1v60  m_axi_     401   +0.140   -0.033    -0.021     +0.218   m_axi_awvalid fall agrees by -0.168
   ss_100C_1v60  reg_        81   -0.012   +0.036    +0.034     +0.030   reg_wdata[8] rise agrees by +0.014
   tt_025C_1v80  s_axi_     415   +0.060   -0.016    -0.006     +0.070   s_axi_bid[1] fall agrees by -0.020
   tt_025C_1v80  m_axi_     401   +0.053   -0.019    +0.047     +0.072   m_axi_awvalid fall agrees by -0.022
   tt_025C_1v80  reg_        81   -0.008   +0.019    +0.025     +0.011   reg_rdata[8] rise agrees by +0.025
   ff_n40C_1v95  s_axi_     415   +0.032   -0.002    +0.001     +0.034   s_axi_bid[1] fall agrees by +0.016
   ff_n40C_1v95  m_axi_     401   +0.026   -0.009    +0.031     +0.035   m_axi_arvalid rise agrees by +0.015
   ff_n40C_1v95  reg_        81   -0.005   +0.011    +0.016     +0.004   reg_rdata[8] rise agrees by +0.034
   FAIL ss_100C_1v60: m_axi_ early: 496 arcs beyond the margin, the worst m_axi_awvalid fall 0.218 ns optimistic
   FAIL ss_100C_1v60: m_axi_ setup: 275 arcs beyond the margin, the worst m_axi_rdata[21] rise 0.140 ns optimistic
   FAIL ss_100C_1v60: s_axi_ setup: 505 arcs beyond the margin, the worst s_axi_wstrb[5] rise 0.135 ns optimistic
   FAIL ss_100C_1v60: s_axi_ early: 292 arcs beyond the margin, the worst s_axi_bid[1] fall 0.201 ns optimistic
   FAIL tt_025C_1v80: m_axi_ early: 58 arcs beyond the margin, the worst m_axi_awvalid fall 0.072 ns optimistic
   FAIL tt_025C_1v80: m_axi_ setup: 1 arcs beyond the margin, the worst m_axi_rdata[21] rise 0.053 ns optimistic
   FAIL tt_025C_1v80: s_axi_ setup: 4 arcs beyond the margin, the worst s_axi_wdata[51] rise 0.060 ns optimistic
   FAIL tt_025C_1v80: s_axi_ early: 22 arcs beyond the margin, the worst s_axi_bid[1] fall 0.070 ns optimistic
   FAIL views check: 8 faults

On the views' own parasitics (``make views-check
VIEW_CHECK_SPEF=build/views/iecc_%.spef VIEW_CHECK_REPORT=``), the worst
figure of every column at every corner lay between -0.006 and +0.003 ns,
and the check passed:

.. code-block:: text

   ss_100C_1v60  s_axi_     415   +0.001   +0.003    -0.006     +0.001   s_axi_wdata[125] fall agrees by +0.047
   ss_100C_1v60  m_axi_     401   +0.001   -0.001    -0.005     +0.000   m_axi_rdata[106] fall agrees by +0.049
   ss_100C_1v60  reg_        81   +0.001   -0.001    -0.001     +0.000   reg_rst_n rise agrees by +0.049
   PASS views check: every model within 0.050 ns of flat timing at 3 corners

Cause
-----

The models are faithful to the parasitics they were written on. Those are
the views' SPEF, which the layout tool extracts with the kit's rules files.
It estimates the via resistances from the via sizes where the sign-off
takes the kit's values, and the two extractions may differ in other ways
that were not separated here. At ss the views' parasitics put the early
clock about 0.12 ns later than the sign-off's (3.53 against 3.41 ns from
the clock pin to ``u_axi_sub.aw_addr_q[0]``), so the setup arcs of the AXI
inputs allow data that much later than the signed-off layout takes, and the
early clock-to-output arcs show the AXI outputs changing up to 0.22 ns later
than they do, which is optimistic for hold at the receiving side. The
register port, on its short ``reg_clk`` tree, stays within the margin.

The fix is to write the views from the sign-off's parasitics, or to extract
them the way the sign-off does, and it is not made here. Until then the
interim margins of *Integration of the inline ECC engine* apply.

Rerun on the layout of the third sign-off
-----------------------------------------

The flow then gave every cut the kit's typical resistance before any
extraction, as the sign-off does (commit 0dc676c), and ``make views`` and
``make views-check`` ran again on the layout of *Third whole sign-off*
(commit 3a5fc66), with that run's parasitics. The models came closer to
flat timing but still fail at ss and tt, so the via resistances explain
only part of the gap:

.. code-block:: text

   corner        group    ports    setup     hold  out late  out early   worst port
   ss_100C_1v60  s_axi_     415   +0.108   +0.056    -0.052     +0.127   s_axi_bvalid rise agrees by -0.077
   ss_100C_1v60  m_axi_     401   +0.095   +0.021    -0.064     +0.177   m_axi_wstrb[4] fall agrees by -0.127
   ss_100C_1v60  reg_        81   -0.012   +0.028    +0.058     +0.026   reg_rdata[29] rise agrees by -0.008
   tt_025C_1v80  s_axi_     415   +0.049   +0.021    -0.004     +0.037   s_axi_awaddr[6] rise agrees by +0.001
   tt_025C_1v80  m_axi_     401   +0.032   +0.013    +0.000     +0.062   m_axi_awprot[2] rise agrees by -0.012
   tt_025C_1v80  reg_        81   -0.008   +0.017    +0.040     +0.009   reg_rdata[29] rise agrees by +0.010
   ff_n40C_1v95  s_axi_     415   +0.027   +0.011    +0.003     +0.015   s_axi_awaddr[6] rise agrees by +0.023
   ff_n40C_1v95  m_axi_     401   +0.017   +0.010    +0.002     +0.028   m_axi_awprot[2] rise agrees by +0.022
   ff_n40C_1v95  reg_        81   -0.006   +0.011    +0.023     +0.004   reg_rdata[29] rise agrees by +0.027
   FAIL views check: 7 faults

Release layout
--------------

On the layout of release 1.0 (commit 6f52a38, *Release sign-off*),
``make views`` ran with the layout tool's extraction first, and the
models failed against the sign-off's parasitics as before (up to 0.100 ns
on AXI input setup and 0.207 ns on AXI output early arrival at ss). The two
extractions were then compared net by net at ss: the layout tool's SPEF
held 1,812 pF of wire capacitance, OpenROAD's 1,678 pF, and OpenROAD's SPEF
of the same layout equalled the sign-off's except for its date line. Both
extractions used the same rules file and the kit's cut resistances, and
naming the process corner as the sign-off does changed nothing in the
layout tool's. So the gap was the layout tool's extraction, not
the model writer: models written on the layout tool's SPEF agreed with
flat timing on that SPEF within 7 ps.

The views' SPEF is now extracted by OpenROAD from the final DEF (commits
1d4c279 and 087a034; *Tools*, the section on steps outside the layout
tool), and the models are written by the layout tool on it. ``make views``
and ``make views-check`` on that layout, against the sign-off's parasitics and report
(commit 8027657, with the fault case below):

.. code-block:: text

   corner        group    ports    setup     hold  out late  out early   worst port
   ss_100C_1v60  s_axi_     415   +0.000   +0.006    -0.009     -0.002   s_axi_wdata[19] fall agrees by +0.044
   ss_100C_1v60  m_axi_     401   +0.000   +0.002    -0.008     -0.002   m_axi_bid[3] fall agrees by +0.048
   ss_100C_1v60  reg_        81   +0.001   -0.001    -0.002     -0.000   reg_req fall agrees by +0.049
   tt_025C_1v80  s_axi_     415   +0.003   +0.003    -0.007     -0.001   s_axi_wdata[19] fall agrees by +0.047
   tt_025C_1v80  m_axi_     401   +0.000   +0.001    -0.007     -0.001   m_axi_bid[3] fall agrees by +0.049
   tt_025C_1v80  reg_        81   +0.000   -0.000    -0.001     +0.000   reg_rst_n rise agrees by +0.050
   ff_n40C_1v95  s_axi_     415   +0.004   +0.002    -0.006     -0.000   s_axi_wdata[74] rise agrees by +0.046
   ff_n40C_1v95  m_axi_     401   +0.001   +0.001    -0.005     -0.000   m_axi_bid[3] rise agrees by +0.049
   ff_n40C_1v95  reg_        81   -0.000   +0.000    -0.001     -0.000   reg_wdata[17] fall agrees by +0.050
   PASS views check: every model within 0.050 ns of flat timing at 3 corners

Every model is within 9 ps of the sign-off's timing of its ports, so the
interim margins of earlier layouts no longer apply.

``make views`` and ``make views-check`` ran again on a clean checkout of
commit 5b7a11b, release 1.1, whose layout is the same. No view was written
again, since no input of the views had changed, and the check against that
release's sign-off printed the table above, figure for figure.

Fault case
----------

``make views-check-faults`` edits a copy of the ss model with
``tests/cases/liberty_faults.sed``, which makes the setup arcs of
``s_axi_awaddr[0]`` 2 ns more lenient and takes the hold arcs of
``m_axi_bvalid`` out, and checks it against flat timing on which the
unedited model passes. The check failed with:

.. code-block:: text

   FAIL ss_100C_1v60: s_axi_ setup: 2 arcs beyond the margin, the worst s_axi_awaddr[0] fall 2.001 ns optimistic
   FAIL ss_100C_1v60: m_axi_bvalid hold fall against clk is timed flat but missing from the model
   FAIL ss_100C_1v60: m_axi_bvalid hold rise against clk is timed flat but missing from the model

On the release models the first form of the edit, which turned values
near -1 ns into values near -3 ns, changed nothing in that pin's setup
tables, whose values lie near -0.7 ns, and the case missed it. Since
commit 8027657 the edit moves every negative value of the pin block 2 ns
lower, and on the release models the check failed with:

.. code-block:: text

   FAIL ss_100C_1v60: m_axi_bvalid hold fall against clk is timed flat but missing from the model
   FAIL ss_100C_1v60: m_axi_bvalid hold rise against clk is timed flat but missing from the model
   FAIL ss_100C_1v60: s_axi_ setup: 2 arcs beyond the margin, the worst s_axi_awaddr[0] rise 2.000 ns optimistic

A flat file cut short, one without a clock edge, and a parasitics path that
does not exist also stopped it. Held to the sign-off's report while timing
the views' parasitics, it failed on the worst slacks (+0.135 against
+0.126 ns of setup and +0.206 against +0.250 ns of hold at ss).

Not checked
-----------

Shift mode, and the ports outside the three groups (``rst_n``,
``scan_en``, ``test_mode``, the scan chains), are not compared. The models'
clock tree path, pulse width and minimum period arcs are not compared
either, nor is a top's timer other than the layout tool's. Each corner's
flat run took about 1.5 minutes on two threads.
