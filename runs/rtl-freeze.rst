RTL freeze and outline
======================

The RTL is frozen at commit b99bb50. Its last change made the core's busy
level a flop of its own, after the first whole sign-off's crossing search
(*First whole sign-off*). From this commit on, an RTL change needs a reason
from a report, a review row or a failing test, written in its commit
message.

At the freeze the bench's eight runs pass, and together they reach 99.13 %
of the RTL's lines (2,057 of 2,075) and 98.91 % of its branches (906 of
916), with no exclusion (coverage check of the sign-off run in *Second whole sign-off*). The points not
reached are the full-queue branches of the subordinate port's skid
registers, one sweep lookup count branch, the table-only branch of the
lookup's fourth stage, the register interface's wait for a busy table port,
the error counter's saturation, and the SRAM wrappers' same-address
assertion branches. The mutant check catches 27 of 30 drawn mutants and 16
of 20 in control logic (90 % and 80 %).

The frozen netlist has 74,282 cells after synthesis, 30,929 of them
flip-flops. The outline is the 3:2 rectangle that gives 44 % utilization,
counted as the cells with their scan twins and the tap cells, plus the
macros, over the core, and it is fixed in ``flow/settings.tcl``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 3,193.78 x 2,137.92 um, 6.828 mm²
   * - core
     - 3,173.54 x 2,116.16 um, 6.716 mm², aspect 1.50
   * - cells at the floorplan, scan flops and taps included
     - 1,230,068 um²
   * - macros
     - 1,722,852 um²
   * - utilization at the floorplan
     - 43.97 % (own utilization check, run 13)
   * - utilization after detailed placement
     - 46.06 %, before the clock tree

Runs 9 and later were built on this outline.

Change after the freeze
-----------------------

One RTL change was made after the freeze, at commit aa7ca2e, for review row
D9. The bench run ``+test=findings +only=fetch``, written for the review of
the register reset, failed on the frozen RTL: a register table access that
reached its table state while the sweep's descriptor fetch was offered took
the fetch's grant and read data, so a table write was lost or a read
returned a descriptor word (3 of 20 trials at seed 1, 5 at seed 3). The
access now leaves its table state only on a grant of its own. Both seeds of
that run joined the sign-off's bench runs, and ``make proof`` bounds an
access at 26 cycles instead of 15. Synthesis of the changed RTL gives 74,321
cells; the outline stays as fixed.
