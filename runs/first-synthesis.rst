First synthesis and the choice of OUTSTANDING
=============================================

The first synthesis of the whole block ran on the core RTL as first
completed (committed as fb82d4c) with ``OUTSTANDING`` = 16, using the flow's
synthesis script at ss_100C_1v60 with the SRAM run-time views, layout wires,
kept register names and row clock gates of at most 40 flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - total cells (macros aside)
     - 76,740
   * - logic cells (buffers and ties aside)
     - 75,632
   * - registers
     - 32,656
   * - clock gates
     - 1,041 (9 unit gates of the RTL, 1,032 inferred)
   * - cell and macro area
     - 2.729 mm2 (cells 1.006 mm2, macros 1.723 mm2)

The area is close to the plan's estimate (0.80 mm2 of cells), but the
count is about twice the planned 36,000, because the flop buffers and their
read selects are built from small cells.

Cells against OUTSTANDING
-------------------------

Each count is a full synthesis of a copy of the RTL with only
``OUTSTANDING`` changed (RTL of commit cfccb1f with the timing edits that
followed it, counts from the flow's own script). Each entry costs about 3,500 cells over a fixed part of about
24,000, so no value in the specification's range of 8 to 24 comes near
36,000; that would need about 3 entries.

.. list-table::
   :header-rows: 1

   * - OUTSTANDING
     - total cells
     - registers
   * - 8
     - 52,354
     - 21,752
   * - 12
     - 66,429
     - 27,809
   * - 16
     - 80,382
     - 33,905
   * - 24
     - 110,390
     - 46,306

Rates against OUTSTANDING
-------------------------

The rates come from a directed bench kept outside the repository (the
design team's smoke bench, 32-cycle memory, the same traffic shapes as the
workload run), on the RTL of commit fb82d4c with only ``OUTSTANDING``
changed. Hit rates are reads and writes running together.

.. list-table::
   :header-rows: 1

   * - OUTSTANDING
     - hit read
     - hit write
     - read stream
     - write stream, dirty victims
   * - 8
     - 0.821
     - 0.640
     - 0.542
     - 0.593
   * - 12
     - 1.000
     - 0.960
     - 0.848
     - 0.889
   * - 13
     - 1.000
     - 1.000
     - 0.871
     - 0.890
   * - 14
     - 1.000
     - 1.000
     - 0.8899
     - 0.8899
   * - 16
     - 1.000
     - 1.000
     - 0.8899
     - 0.8899

Decision
--------

The rate goals of the specification (1.0 on hits in each direction, 8/9 on
each stream) are limits, while the cell count of about 36,000 is a planned
size. ``OUTSTANDING`` = 8, nearest to 36,000, misses all four rate goals;
12 and 13 miss the read stream. ``OUTSTANDING`` is therefore set to 14, the
smallest depth that meets every rate goal, at 71,001 cells in a count on
the RTL of commit fb82d4c (set in commit 20f70bd). The block stays under the specification's
ceiling of 72,000 planned cells and far under the size check's 108,000.
The count moved with later RTL fixes; the current figure is in the runs
table. The plan's 36,000 cells is not met and stays open.
