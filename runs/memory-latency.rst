Memory latency and OUTSTANDING
==============================

The rate goals of the specification are set for a memory that returns the
first read beat and the write response 32 cycles after the request. This
run measures how far the tracker depth of 14 carries them when the memory
is slower. It is an analysis only, and the sign-off's goals stay at the
32-cycle memory.

Runs
----

``make rates`` ran the bench's workload run (``+test=workload``) with the
memory model's read and write latency both set to *L* cycles
(``+mem_read_latency`` and ``+mem_write_latency``, default 32), for *L* of
32, 40, 48 and 60 at ``OUTSTANDING`` of 14, 16 and 24, on the sources of
commit 169cba9. Each depth is a build of its own from a copy of the package
with only that line changed, because the top takes no parameter. The
generated table, *Workload rates against memory latency*, holds every
figure and the phase means. The whole target took 16 s from an empty build
folder, 14 s of it for the twelve runs.

A second sweep ran every latency from 32 to 60 at depths 14 and 16, to find
the last latency at which each goal holds (``make rates RATE_DEPTHS="14 16"
RATE_LATENCIES="32 33 ... 60" RATE_PHASE_LATENCIES="32 40 48 60"
RATE_TABLE=build/rates/fine.rst`` on the same sources, at commit 5f66eb7).
Its table is kept in the build folder only, and the limits below are taken
from it.

With the default latency the bench's own runs give the same figures as
before (sign-off groups design and bench on the same sources, 12 of 12
items, hit rates 1.0 and stream rates 0.88889).

Rates
-----

Rates at ``OUTSTANDING`` = 14, in beats per cycle:

.. list-table::
   :header-rows: 1

   * - *L*
     - hit read
     - hit write
     - stream read
     - stream write
   * - 32
     - 1.000000
     - 1.000000
     - 0.888889
     - 0.888889
   * - 40
     - 1.000000
     - 0.965833
     - 0.861538
     - 0.853333
   * - 48
     - 1.000000
     - 0.849583
     - 0.777778
     - 0.771084
   * - 60
     - 0.835833
     - 0.715833
     - 0.678788
     - 0.673684

The last latency at which each goal holds, with the figure one cycle
later:

.. list-table::
   :header-rows: 1

   * - Goal
     - ``OUTSTANDING`` = 14
     - ``OUTSTANDING`` = 16
     - ``OUTSTANDING`` = 24
   * - hit read, 1.0
     - 49 (0.982500 at 50)
     - 57 (0.984583 at 58)
     - 60, every point swept
   * - hit write, 1.0
     - 38 (0.982500 at 39)
     - 46 (0.984583 at 47)
     - 60, every point swept
   * - read stream, 0.888888
     - 32 (0.885375 at 33)
     - 40 (0.885375 at 41)
     - 60, every point swept
   * - write stream, 0.888888
     - 37 (0.876712 at 38)
     - 45 (0.876712 at 46)
     - 60, every point swept

Entry phases
------------

A monitor bound into the sweep's build times every piece. Allocation, the
last write beat in the write buffer, the check byte merge and the release
are read from the tracker's live, data and merge flags through hierarchical
probes, because no port shows them. The AR, R, AW, W and B steps are
handshakes at the manager port, with W beats matched to their AW in order,
and a read's last beat out is found by counting the subordinate port's R
beats in request order. The figures are mean cycles between the rising
edges of the steps, at ``OUTSTANDING`` = 14, for the pieces allocated in
the hit window and in the measured periods of each stream.

.. list-table::
   :header-rows: 1

   * - Read piece
     - hits, *L* = 32
     - hits, *L* = 60
     - stream, *L* = 32
     - stream, *L* = 60
   * - allocation to manager AR
     - 1
     - 1
     - 1
     - 1
   * - AR to first R beat
     - 50
     - 61
     - 40.39
     - 62.71
   * - first to last R beat
     - 3
     - 3
     - 3
     - 3
   * - last R beat to entry freed
     - 1
     - 1
     - 17.61
     - 14.79
   * - life
     - 55
     - 66
     - 62.00
     - 81.50
   * - mean live entries
     - 13.75
     - 13.79
     - 13.78
     - 13.83

The last decoded beat leaves at the subordinate port 4 cycles after the
entry is freed in every case, outside the entry's life.

.. list-table::
   :header-rows: 1

   * - Write piece
     - hits, *L* = 32
     - hits, *L* = 60
     - stream, *L* = 32
     - stream, *L* = 60
   * - allocation to last beat buffered
     - 10
     - 4
     - 5.00
     - 6.06
   * - buffered to manager AW
     - 4
     - 4
     - 4.06
     - 4.00
   * - AW to first W beat
     - 2
     - 2
     - 13.44
     - 2.75
   * - first to last W beat
     - 3
     - 3
     - 3
     - 3
   * - last W beat to B
     - 33
     - 61
     - 33
     - 61
   * - B to check bytes merged
     - 2
     - 2
     - 2.44
     - 4.06
   * - merged to release
     - 1
     - 1
     - 1
     - 1
   * - life
     - 55
     - 77
     - 61.94
     - 81.88
   * - mean live entries
     - 13.75
     - 13.82
     - 13.76
     - 13.79

At 32 cycles the hit traffic is held to one beat per cycle by the
subordinate channels, and the tracker fills all the same. The spare life
is spent waiting, the reads in the memory's R queue (50 cycles from AR to
the first beat against 33) and the writes for their data (10 cycles
against 4). At 60 cycles only the memory's step has grown. A hit read then
lives 1 + (*L* + 1) + 3 + 1 = *L* + 6 cycles and a hit write
4 + 4 + 2 + 3 + (*L* + 1) + 2 + 1 = *L* + 17 cycles, since a memory
latency of *L* shows as *L* + 1 edges at the port. The specification's
estimates were *L* + 5 and *L* + 17.

What limits the rates
---------------------

An entry is allocated again one cycle after its release at the earliest,
so a piece holds its entry for its life plus one cycle. With 4-beat
pieces a direction therefore keeps *R* beats per cycle only while
*R* / 4 x (life + 1) is at most ``OUTSTANDING``. For the hit goal of 1.0
this allows a life of 55 cycles at 14 entries, which gives *L* + 6 <= 55
(reads to 49 cycles) and *L* + 17 <= 55 (writes to 38 cycles), exactly the
measured limits, and 63 cycles at 16 entries (57 and 46). Wherever a goal
is missed, 13.7 to 13.8 of the 14 entries are live on average, so the
tracker depth and nothing else sets these limits.

A stream's goal of 8/9 is 2/9 of a piece per cycle, which 14 entries keep
up for a life of at most 62 cycles. A stream piece already lives 62 cycles
at 32. Its manager channel also carries the line fills (R) or the dirty
write-backs (W), which hold a read about 7 cycles in the memory's R queue
and a write about 11 cycles before its W beats, and a read waits in order
about 17 cycles after its last beat for the check bytes of its line's
fill. The read stream is
therefore at its limit at 32 cycles and drops below 8/9 from 33. The write
stream's wait before its W beats shrinks as the latency grows (13.4 cycles
at 32, 5.4 at 39), which keeps its life at 62 cycles up to 37.

With ``OUTSTANDING`` = 14 the goals of the 32-cycle bench hold up to a
memory latency of 49 cycles for hit reads, 38 for hit writes, 37 for the
write stream and 32 for the read stream. Every goal holds to 40 cycles at
16 entries and to 60 at 24. By *First synthesis and the choice of
OUTSTANDING*, each entry costs about 3,500 cells.

Not covered
-----------

The memory model returns one read burst at a time in request order, with
one fixed latency for every access, and the read and write latencies were
always equal. Only the workload's traffic was run, and its short-burst
figures are printed but not tabulated. Depths other than 14, 16 and 24
were not run, and 24 only at the four latencies of the target. The sweep
uses the two-state build of the bench only. The phase monitor covers
checked pieces of the hit window and the streams. Pass-through and error
pieces do not occur there, and a piece that misses a step is left out of
the means.
