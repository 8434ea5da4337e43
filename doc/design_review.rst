Design review
=============

The plan of the engine was reviewed against its requirements by working
concrete cases through it: transactions that meet on one piece or line,
resets and mode changes, area and pins against the floorplan, and the
timing, clock and power budgets. Only faults that a failing case shows are
listed. Rows R1 to R11 come from the first review and S1 to S6 from a second
reading, and D1 to D7 from the reading made while *Design of the inline ECC
engine* was written. These cases were worked from the plan. Row D8 comes
from the crossing search of the first whole sign-off run, and row D9 from
the proof that bounds a register access (``make proof``). Rows M1 to M3
are counterexamples of the protocol models, and a model variant puts one
wrong rule back and must fail with the named counterexample (``make
model``). Every fix below is part of that specification, and rules H1 to
H15 are those of its section Hazard and ordering rules.

The last column names the testbench runs (``+test=NAME``, with
``+only=NAME`` for one subtest of the review, errors and resets runs) and
the subtest that reports the result. The subtest ``model_counterexamples``
of the review run replays the four model counterexamples on the RTL as
sequences F1 to F4, which belong to rows D1, M1, D2 and M2. Every bench
run named here passes on the current RTL and is among the sign-off's bench
runs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R1
     - One pool of 16 entries served both directions. At 32 cycles of memory
       latency a read entry lives about 40 cycles and a write entry 36 to 42,
       so duplex hits need about 19 entries and each direction got about 0.84
       beats per cycle. The sweep drew on the same pool.
     - high
     - ``OUTSTANDING`` entries in each direction, with separate pools for the
       sweep and for fills and write-backs. The memory model's B latency is
       stated.
     - ``+test=workload``, figures ``hit_read_beats_per_cycle`` and
       ``hit_write_beats_per_cycle`` (1.000000 each)
   * - R2
     - Two writes with one subordinate ID to one piece leave under different
       manager IDs, so the scheduler may commit them in reverse while their
       check bytes merge in engine order. Memory ends with old data under new
       check bytes. A read racing a write to one piece decodes new data
       against old check bytes and returns a false SLVERR or miscorrects.
     - high
     - At most one live write or any number of live reads per piece, with
       the waits of H1 to H3.
     - ``+test=review +only=r2`` (``r2_reorder_races``); protocol model
   * - R3
     - A partial write after a full write that missed the check cache waited
       only for that write's B. Its read-modify-write read returned the new
       data and decoded it against the old check bytes still in DRAM, giving
       poison and SLVERR on good data or a silent miscorrection.
     - high
     - The wait ends only when the earlier write has its B and its check
       bytes are merged (H1, H4).
     - ``+test=review +only=r3`` (``r3_full_miss_then_partial``);
       protocol model
   * - R4
     - In a sequential stream, pieces 1 to 7 of a line looked up its tag
       while piece 0's fill was in flight. They either all missed and fetched
       again, halving the rate, or hit rows that still held the victim's
       bytes. A victim could also be a line that live entries still needed.
     - high
     - A line is pending from miss to fill and later lookups join it (H11).
       The victim is never pending or in use, and a miss with no free way
       retries (H12).
     - ``+test=review +only=r4`` (``r4_fills_per_line``); protocol model
   * - R5
     - A register write to the granule map took no lookup slot, so it could
       write the word that port 1 read in the same cycle. The read data is
       undefined, and a wrong region number can corrupt another region's
       check bytes.
     - medium
     - Granule map writes take a lookup slot, as descriptor accesses and tag
       writes do (H14).
     - ``+test=review +only=r5`` (``r5_granule_rewrite``); same-word
       assertion in the SRAM wrappers, checked in every run while ``rst_n``
       is high
   * - R6
     - The watermark was compared at A4 and the entry allocated at A5. A
       write stalled on a full tracker while the sweep merged its piece, then
       went out as pass-through below the watermark and left the check bytes
       of the old data.
     - high
     - The mode is set in the allocation cycle and again in every cycle that
       the piece waits (H6).
     - ``+test=review +only=r6`` (``r6_tracker_full_sweep``); protocol
       model
   * - R7
     - ``reg_rst_n`` asserted alone after the core had seen a request cleared
       the held write enable, address and data before the core sampled them,
       so an arbitrary table word could be written.
     - high
     - The held fields have no reset and load only on a new request.
       ``reg_rst_n`` clears only the request and acknowledge state.
     - ``+test=resets +only=reg`` (``reg_reset_each_cycle``)
   * - R8
     - With one granule and descriptor lookup per piece, an unaligned 2-beat
       burst needed two lookups, and each direction fell to about 0.5 beats
       per cycle.
     - medium
     - The granule map and descriptor are read once per burst. The tag is
       looked up per piece (S1), at most one lookup every two cycles at full
       rate, within the tag pipeline's one per cycle.
     - ``+test=review +only=r8`` (``r8_short_unaligned``); ``+test=workload``,
       figures ``short_read_beats_per_cycle`` and
       ``short_write_beats_per_cycle``
   * - R9
     - The stream goals were 0.8888, below 8/9. Fixed cell counts and locked
       goals for clock skew and latency were also asked for.
     - medium
     - Stream goals are 0.888888, printed with six decimals. ``cells`` stays
       a ceiling at twice the estimate, because synthesis settings alone move
       the count by half, and ``OUTSTANDING`` is set at first synthesis.
       Skew and insertion are not locked, because the
       sign-off figures count only registers. The project's clock script
       measures both to every register and macro clock pin and fails
       sign-off on a miss.
     - ``+test=workload`` prints the stream figures with six decimals
       (0.888889 each). No bench test covers the rest, which the validation
       of the limits, the run record *First synthesis and the choice of
       OUTSTANDING* and the clock script check. The planned size is now the
       measured 74,282 cells, above the 72,000 setting and within the size
       check's 108,000 (*Design of the inline ECC engine*, section Planned
       size).
   * - R10
     - Idle power came to an estimated 14 to 17% of full load, because about
       1,450 port and control flip-flops stayed clocked at idle.
     - medium
     - Port payload registers load only with their valid, the cache's state
       bits sit behind the check cache's gate, and only a few hundred
       flip-flops are clocked at idle.
     - no bench test of its own; idle power script on the idle window of
       ``+test=workload`` (figures ``idle_start_ns`` and ``idle_end_ns``)
   * - R11
     - With the clock pin in a south-row gap 250 um off centre and the AXI
       port registers in the die's corners, the farthest sink was about
       3.7 mm of trunk away, an estimated 3.7 to 4.2 ns of insertion at the
       slow corner.
     - medium
     - AXI pins within the central band, the root at the centre of the core,
       the clock pin in the channel next to the centre line, and row gates
       driving at most about 40 flip-flops.
     - no bench test; clock script after the tree, at every corner and
       mode
   * - S1
     - A 512-byte read burst hit line L. Piece 4 waited for a free entry
       while RREADY was low, by which time no live entry held L, and a
       waiting write miss evicted it. Piece 4 then used the remembered hit
       and fetched the new line's check bytes, giving a false SLVERR or a
       false correction. In a write burst the piece merged into the wrong
       line.
     - high
     - Every checked piece does its own tag lookup (H9).
     - ``+test=review +only=s1`` (``s1_evicted_line_reuse``); model variant
       ``per-line``
   * - S2
     - A write's manager AW left before its strobes were known. Its tag
       lookup missed behind a dirty victim, and the victim's write-back AW
       followed. The write's data then turned out partial, so its W beats
       waited for check bytes that waited for the fill, which waited for the
       write-back's B, whose W beats were queued behind the write's. The
       manager write channel hung.
     - high
     - A write's AW is sent only with all its final data buffered (H5).
     - ``+test=review +only=s2`` (``s2_late_partial_write``); model variant
       ``early-aw``
   * - S3
     - Sweep pieces N and N+1 were in flight, and N+1 merged first while the
       watermark stayed at N. A live write to N+1 passed through and changed
       the data but not the check bytes. When N merged, the watermark moved
       past N+1, and the next read of N+1 failed.
     - high
     - Sweep pieces merge in address order and the watermark moves in the
       cycle of the merge. A write waiting on that piece is allocated as
       checked once its registered compare sees the move, one cycle later
       (H7, H8).
     - ``+test=review +only=s3`` (``s3_sweep_reorder``); model variant
       ``sweep``
   * - S4
     - Disabling a region left its dirty check lines in the cache. Once the
       carve-out was reused for image data, an eviction wrote obsolete check
       bytes over it, with no error reported.
     - high
     - A disable drains the engine, writes back every dirty line, waits for
       the write responses and invalidates the cache before DISABLE_DONE.
     - ``+test=review +only=s4`` (``s4_disable_then_reuse``); model variant
       ``flush``
   * - S5
     - A copy manager sent a 256-beat AW and its source AR together. The
       write's pieces took all write entries and its next piece waited at
       allocation, and the AR could not pass it in the shared lookup. Without
       the read there was no W data, and the engine hung.
     - high
     - AR and AW have separate queues after lookup, each with its own
       allocation, and a lookup starts only when its queue has a reserved
       place.
     - ``+test=review +only=s5`` (``s5_copy_dma``); model variant
       ``queue``
   * - S6
     - A table read waited for a lookup slot while ``reg_rst_n`` was pulsed.
       After the reset, a new write loaded the held fields, and the core
       either changed its access midway or finished the old read and raised
       an acknowledge that completed the write, which was lost.
     - high
     - The core's busy level, high from request seen until acknowledge low,
       crosses to ``reg_clk``, and the port accepts no request until it is
       low. The minimum reset length covers both synchronizers.
     - ``+test=review +only=s6`` (``s6_reg_reset_table_wait``);
       ``+test=resets +only=busy`` (``reg_reset_busy_hold``) with the memory
       stopped and with the lookup at full load; ``make proof``
   * - D1
     - A copy manager's write pieces W0 and W1 went to two lines of one
       check set. Looked up at allocation, they held both ways while they
       waited for data. A read from another manager, accepted before the
       copy's source read, missed in that set and found no free way. Reads
       return in order, so the source read's data stayed behind that read,
       the copy sent no W data, and the engine hung. The loop also closed
       with W data that was merely late. A read missed in a set whose ways
       were briefly in use and waited. Reads of two pieces in that set were
       allocated behind it while the writes to those pieces still lacked
       data. When the data arrived, the writes hit, held both ways, and
       waited for those younger reads, which sat behind the waiting miss in
       lookup, fetch and decode order.
     - high
     - A write looks up its tag and holds a way only once all its beats are
       buffered (H9, H10). No write waits for a read to be decoded. Its AW
       waits for the reads it follows to have their last beat, and its merge
       for their check bytes (H2, H3). A read miss that waits for a way is
       retried in a class of its own and holds up no younger read lookup or
       fetch. The first miss that waits reserves its set and takes the first
       way that frees there, each read keeps its check bytes in its own
       entry, and write merges go oldest ready first (H10). Write and sweep
       misses still hold up the younger lookups of their own class, because
       AWs, read-modify-writes and sweep merges go in entry order.
     - first case ``+test=review +only=model`` (``model_counterexamples``,
       sequence F1) and model variant ``lookup``. No bench test covers the
       second case yet, and it needs more entries than the model has.
   * - D2
     - A region was disabled between the handshakes of a copy manager's AW
       and its source AR. The drain stopped taking requests and waited for
       the write, whose data needed the read that was not taken, so the
       drain never ended.
     - high
     - The drain holds new writes first and keeps taking reads until every
       accepted write is complete, and only then holds reads.
     - ``+test=review +only=model`` (``model_counterexamples``, sequence
       F3); model variant ``drain``
   * - D3
     - A read miss chose a dirty victim while single-beat reads kept port 1
       busy with fetches. The memory answered the fill within a few cycles,
       and the fill was written into the victim's rows before they had been
       read out, so the write-back carried the new line's check bytes.
     - medium
     - A fill's AR is sent only once its victim's four rows are in the
       write-back slot (H13).
     - none yet. No bench test runs the memory at minimum latency with a
       dirty-victim miss under single-beat reads.
   * - D4
     - With the register port's copies of busy and acknowledge reset to 0,
       they read idle for two ``reg_clk`` edges after a port reset while the
       core was still finishing the old access. A request in the first cycle
       after the reset was accepted and took the old acknowledge, as in S6.
     - high
     - Both copies reset to 1, so the port waits for the core's real levels.
     - ``+test=resets +only=reg`` (``reg_reset_each_cycle``), which sends the
       next request in the first cycle after the release
   * - D5
     - ``rst_n`` asserted after the core had acknowledged a register read but
       before the port had taken the read data. With that data register
       cleared by the reset, the port completed the read with zero data.
     - medium
     - The read data held for the port has no reset and loads only when an
       access completes.
     - ``+test=resets +only=pending`` (``core_reset_reg_pending``)
   * - D6
     - An unaligned 2-beat burst gives two single-beat pieces. Each holds an
       entry for about 34 cycles (read) or 43 cycles (write) at 32 cycles of
       memory latency, so 14 entries carry about 0.41 and 0.33 beats per
       cycle, not the full rate that R8's fix implied. The piece register
       alone bounds such pieces at 0.5.
     - low
     - None. The interface's rate figures are defined on whole pieces, and
       full rate here would need more than twice the entries and a piece
       every cycle. The bounds are stated in the specification.
     - ``+test=review +only=r8`` (``r8_short_unaligned``) for the outcome;
       ``+test=workload`` figures ``short_read_beats_per_cycle`` (0.390000)
       and ``short_write_beats_per_cycle`` (0.049167). The write figure is
       below the bound because consecutive short writes share a piece and
       each waits for the previous one's B and merge.
   * - D7
     - The plan turned every port 1 pin toward the central band. In the kit's
       LEF ``addr1`` is spread over three edges, and bits 7:4 of the 32x256
       macro lie on the port 0 edge. In the mirrored north row these are the
       descriptor's region number bits, which face the north strip about
       1.1 mm of wire from the granule register.
     - low
     - The specification gives the real pin sides. The route runs through
       the channel west of ``u_descriptor`` and has the whole A3 cycle.
     - no bench test; placed timing report at the slow corner,
       granule-to-descriptor path
   * - D8
     - The core's busy level was decoded from its access state and sent to
       the register port's synchronizer. A change between two busy states
       (acknowledge to release) can glitch the decode low, the synchronizer
       can catch it, and the port can then take a new request while the core
       is still busy with the old one. The sign-off's crossing search showed
       the decode as an unlisted crossing from ``u_regs.access``.
     - medium
     - ``busy`` is a flop of its own, set and cleared on the same edges as
       the access state, so only one flop drives the synchronizer.
     - sign-off crossings check (``synchroniser`` entry); ``+test=resets``
       and ``+test=review +only=s6``
   * - D9
     - Region 3 was queued behind a flush, and software wrote and read back
       a descriptor word of an unused region while the flush ended. The
       register access reached its table state while the sweep's descriptor
       fetch for region 3 was offered to the lookup, took that grant and the
       fetch's read data as its own, and acknowledged. A write was never
       made, and a read returned word 0 or 1 of region 3's descriptor. A
       lost granule map or descriptor write leaves a region checked against
       the wrong bounds or check bytes.
     - high
     - The access leaves its table state only on a grant of its own, that
       is while the fetch is idle (RTL change after the freeze, made for
       this row).
     - ``+test=findings +only=fetch``
       (``table_access_during_descriptor_fetch``), which failed on the RTL
       frozen at b99bb50 in 3 of 20 trials at seed 1, all reads, and 5 at
       ``+seed=3``, three of them lost writes, and passes since; both seeds
       are bench runs
   * - M1
     - A full write and then a partial write went to one piece whose line
       was cached. The partial write's data arrived and its check bytes were
       fetched while the full write still waited for its B. Its DRAM read,
       ordered behind the full write, returned the new data, which was
       decoded against the old check bytes. The result was a false
       uncorrectable error, a poisoned word and SLVERR.
     - high
     - The check fetch of a read-modify-write waits, like its DRAM read,
       until every earlier write to the piece is complete (H4).
     - ``+test=review +only=model`` (``model_counterexamples``, sequence
       F2, the full write's B held back 100 cycles with the line cached);
       model variant ``fetch``
   * - M2
     - Two pieces of one uncached line had their tags sampled two cycles
       apart. The first resolved a miss into way 0 while the second was
       sampled, and its tag write took the next slot. With a bypass of only
       the last resolution, the second missed on the old tag word and took
       way 1 for the same line.
     - high
     - The bypass covers at least the last two resolutions, because a tag
       write takes the first lookup slot after its resolution.
     - ``+test=review +only=model`` (``model_counterexamples``, sequence
       F4, a read and a write of one uncached line issued 0 to 3 cycles
       apart); model variant ``bypass``. No RTL assertion checks
       yet that the ways of a set hold different tags.
   * - M3
     - The working formula for the carve-out offset,
       ``{CARVE,6'b0} - {BASE,16'b0} >> 3``, parses as (C - B) >> 3 and gives
       a wrong check address for every region whose base is not 0.
     - medium
     - The offset is C - B/8, ``{CARVE, 6'b0} - {BASE, 13'b0}``.
     - ``tests/test_model.py`` address cases; ``+test=basic``
       (``region_mapping``)

Minor points were corrected in the specification without a test. The north
row is 447 um tall against the granule map's 446.46 um, and the latency
counts state the edges they run between. At the 16 entries first planned,
full rate holds up to about 59 cycles of memory latency for reads and 47 for
writes, not 60, because an entry lives 5 and 17 cycles longer than the
latency. The farthest ``clk`` sink is 2.35 mm of routing from the root, not
2 mm.

Checked and found sound: the macro area (1.723 mm²) and the outline at
43.8%, the pin counts per edge (416 west, 424 east, 82 north, 38 south), the
SRAM half-cycle paths (about 4.6 ns of slack estimated at the slow corner),
the 8-in-9 stream arithmetic, the derates (1.113 and 1.166), the manager ID
width for up to 24 entries, the cache geometry and the register crossing
against its 12.5 ns bound.

Clock tree round a shared distribution
--------------------------------------

The plan of a fourth clock tree (*Clock tree round a shared
distribution*, section Structure and budget) was reviewed in the same way,
its stages recomputed from the kit's Liberty tables with the aging derate.
The structure missed its budget at the tree stage and was not taken to the
layout, so the fixes below were built and measured only at that stage, and
the release keeps the tree of *Design of the inline ECC engine*, section
Tree and trunk rule.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - C1
     - A unit gate copy at a tap drove the area's ``clkinv_16`` upper
       inverters directly. Two uppers 50 um apart load it with 0.090 pF,
       and the ``sdlclkp_4`` edge at ss is then 0.43 ns, over the 0.40 ns
       clock limit. Even one inverter beside it costs 0.50 to 0.58 ns,
       against 0.47 ns for the gate copy of the 1.0 tree.
     - serious
     - One copy for each driver of the level below, its load at most
       0.045 pF. In the build the copies stand beside the tap and each
       drives one ``clkbuf_16`` region driver (0.0075 pF input) within
       150 um. The gate stage was budgeted at 0.40 ns.
     - tree-stage builds c to h3 (*Clock tree round a shared
       distribution*): on the reported late ways the copies took 0.39 to
       0.50 ns and drove 0.028 to 0.040 pF; not routed
   * - C2
     - A copy that drives a region inverter directly leaves an odd count of
       inverters on its way. Its registers then clock on the falling edge,
       6.25 ns from all others, and every path to them becomes a half-cycle
       path.
     - serious
     - Every way has an even count of inverters. The distribution gives
       every way the same count, and the root drivers are inverters or
       buffers to make the total even.
     - the project's clock check fails on any clock pin with an odd count
       of inverters on its way, and fails on the fault case that adds an
       inverter before one register's clock pin (``make own-check-faults``);
       every clock pin of the release layout has an even count
   * - C3
     - A row gate copy's group grown past its cap breaks the 150 ps
       register clock pin slew at tt. The ``sdlclkp_4`` edge at tt is
       151 ps at 0.047 pF and 159 ps at 0.050 pF, and routing turned an
       estimated 0.045 pF into 0.054 pF in release 1.0 (167.7 ps).
     - minor
     - Groups up to 0.039 pF at the tree stage, 0.045 pF as the hard cap,
       in the shared-distribution build. The 1.0 tree that the release
       keeps groups up to 0.045 pF and splits, in its ECO, every gate copy
       whose registers see more than 0.22 ns at ss on the routed wires.
     - the sign-off's register clock pin slew at tt on the release layout

Far ways gated at the end of shared chains
------------------------------------------

The budget of a fifth clock tree, whose far ways leave the root on shared
chains of repeater pairs and are gated at the end of each chain, was
reviewed against the kit's Liberty tables with the aging derate. Its far
way came to no better than the 1.0 tree's, and the structure was not
built, so no row has a fix or a covering run (*Clock tree round a shared
distribution*, section Far ways gated at the end of shared chains).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - T1
     - Each shared chain's first repeater is a ``clkinv_16`` input of about
       0.041 pF, ten times a gate copy's 0.004 pF clock pin. Ten chains add
       about 0.57 pF to a root level of about 0.50 pF, and the root stage
       goes from 0.31 to 0.47 ns.
     - serious
     - None, the structure was not built.
     - none: not built
   * - T2
     - The two repeater pairs of a far chain each drive about 0.17 to
       0.18 pF and take 1.06 to 1.11 ns, against 0.97 ns for the four
       repeaters of the 1.0 tree's latest way.
     - serious
     - None, the structure was not built. From the loaded root inverter's
       0.37 ns edge the tables give 1.16 to 1.21 ns.
     - none: not built
   * - T3
     - A tap of 12 gate copies at the end of a chain leaves 0.13 pF. A
       further level breaks the even count of inverters if it is one
       inverter, or adds 0.45 to 0.49 ns if it is a pair.
     - serious
     - None, the structure was not built.
     - none: not built
   * - T4
     - The gate copies' enable window was read at the copy's output rather
       than at its clock pin.
     - minor
     - None, the structure was not built.
     - none: not built
   * - T5
     - 25 um of wire from a gate copy to its upper inverter makes its load
       0.047 pF, over the 0.045 pF cap.
     - minor
     - None, the structure was not built.
     - none: not built
   * - T6
     - The stage figures mix routed figures with figures at the tree stage.
     - minor
     - None, the structure was not built. Priced wholly at the tables and
       caps, this far way comes to 3.61 to 3.66 ns and the 1.0 way to 3.96
       to 4.01 ns.
     - none: not built
   * - T7
     - The trunk rule's baseline was taken from a run with a 150 um ring
       round the root, not the release layout's 60 um.
     - minor
     - None, the structure was not built.
     - none: not built

Held error log
--------------

The change of release 1.2, which holds an uncorrectable or DRAM error record
in ERR_ADDR and ERR_INFO until software clears its interrupt bit, was
reviewed before it was made, hunting faults at limits, errors and mode
changes. The change is made as an ECO on release 1.1's layout, so its RTL,
testbench and model changes are patches (*Interface of the inline ECC
engine*, section Error log, gives the behaviour). The bench runs named
below are those of the patched testbench, which the release 1.2
configuration runs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - E1
     - Record A (uncorrectable) is held with IRQ_STATUS bit 1 set, and
       software writes 0x2 to IRQ_STATUS in the cycle that uncorrectable
       error B is decoded. The new error wins over the clear, so bit 1 stays
       set and the hold still reads true. B is not logged, and the handler
       reads A again and clears it, so B's address is lost silently.
     - serious
     - A write that clears the holding bit releases the hold in its own
       cycle, so B is logged and held. The ECO's gates take the clear's
       decode that the register file already has.
     - ``+test=error_log``, subtests ``error_log_release_uncorrected`` and
       ``error_log_release_dram``: the error is swept over 48 cycles round
       the clearing write, and the offset where it lands in the write's
       cycle is found from the interrupt bit and checked
   * - E2
     - A beat with a double-bit error in word 0 and a single-bit error in
       word 1. The read path logs word 1 whenever it has any error, so
       ERR_INFO shows a corrected record while UE_COUNT and bit 1 rise, the
       hold never engages, and the next corrected error overwrites the log.
     - serious
     - Word 1 is logged only if it is uncorrectable or word 0 is not. The
       read path joins the RTL patch, and the specification states the
       order within a beat.
     - ``+test=error_log``, subtest ``error_log_beat_words``: both orders
       on reads and on partial-write merges
   * - E3
     - The bench expects the last error of any kind. The errors run's 16
       partial writes over bad words check ERR_ADDR after each without
       clearing bit 1, and the sweep's error leaves bit 2 set before a
       corrected error is checked, so the bench, the netlist simulations
       and the mutants would all fail under the change.
     - serious
     - The testbench patch clears the holding bit before each next record,
       still checks every logged error, and checks that the sweep's record
       is held over the corrected error first. The reference model and its
       tests are patched to match.
     - ``+test=errors``, subtests ``error_sweep`` and
       ``error_region_numbers``, in the release 1.2 configuration's bench,
       netlist and mutant checks
   * - E4
     - The ID register still read 0x1ECC0100, so a driver could not tell
       held logging from last-error logging.
     - minor
     - The version field reads 0x0102.
     - ``+test=error_log``, subtest ``error_log_id``, subtest
       ``register_map`` of ``+test=basic`` and the reset values of
       ``+test=registers``
   * - E5
     - ERR_ADDR and ERR_INFO are two register reads about six register
       clocks apart, so an uncorrectable error can replace an unheld
       corrected record between them, and software pairs the old address
       with UNCORRECTED.
     - minor
     - The specification gives the read order: ERR_INFO first, then
       ERR_ADDR, which is stable while ERR_INFO shows a held kind, and a
       bit is cleared only after its own record is read.
     - none: a rule for software

Found sound: clearing the other bit (each record is held by its own bit
only), a core reset alone (it clears the log and IRQ_STATUS together), a
register port reset alone (the core's state is untouched), the register
file's clock gate (its wake term covers every error and every access), scan
(no flop is added) and the frozen table (the gates change a clock gate's
enable, not the tree). The equivalence check fails on any undecided point,
so it runs on the changed netlist before routing.

Trunk rule by a metal-only ECO
------------------------------

The plan of release 1.3, which takes the clock trunk rule on with a change
of metal alone on release 1.2's routed layout, was reviewed in its first
draft, hunting faults at limits, corners and budgets. The draft measured
insertion from the ``clk`` port's arrival and fixed the trunk rule by
rerouting the trunk nets. The plan was changed as below (*Design of the
inline ECC engine*, section Release 1.3, the trunk rule by metal alone).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - M1
     - The draft took the driving cell's delay into the ``clk`` pin off
       every sink's arrival, so 3.588 ns would have become about 3.37 ns
       and insertion would have left the open list with no change to the
       tree. The stage budget has counted from the driving cell's input
       since the first tree, so the draft moved the origin of a figure
       that had missed.
     - serious
     - Insertion keeps its origin and stays open at 3.588 ns. The
       integration notes state the origin of the clock figures once and
       give the driver's share, the pin's load and the edge at the pin at
       each corner, for information.
     - the clock check, whose port lines give the share, load and edge
       (*Release 1.3*, section Clock check)
   * - M2
     - Restoring the rule's width and spacing round the root pushes other
       nets aside. A leaf net of a row gate copy was led round the crowded
       root in 1.0 and needed a twin gate, a new cell that a metal-only
       change cannot add, and the edge at the register clock pins at tt has
       7.1 ps of margin.
     - serious
     - Leaf clock nets and other nets are not moved. The ECO's layout is
       kept only if insertion, skew, clock slew and the register clock pin
       edge are no worse than release 1.2's at every corner and mode.
     - the ECO stage's guard, which removes the layout on a regression;
       ``make trunk-own-checks``; the release 1.3 configuration's sign-off
   * - M3
     - The flow's timing ECO rerouted trunk nets with the rule and layer
       range in force and made the wire off met3 and met4 worse (98 nets
       and 412 um before, 141 and 695 um after). With goals only on cells
       and nets, a layout with fewer narrow nets but more wire off the
       trunk layers would pass.
     - serious
     - A trial on the root's nets comes first. Every trunk figure (narrow
       nets, narrow segments and their length, nets and wire off met3 and
       met4, the longest segment of each kind) is guarded, each no worse
       than release 1.2's.
     - the trials of *Trunk rule of release 1.3* (two reroutes that made
       the off-layer wire worse and were dropped, and ``make
       trunk-trial``); the clock comparison, seen to fail on a worse log
   * - M4
     - The driver's share depends on the edge and the load at the pin: a
       ``buf_4`` with no input ramp gives about a 0.20 ns edge into the
       pin at ss, and at the grade's 0.40 ns clock edge the first inverter
       takes about 0.09 ns longer.
     - minor
     - The integration notes give the edge and the load with the share.
     - none: figures for the integrator, from the clock check's run

Found sound: skew does not depend on the origin; the timing models' pin
capacitance includes the pin's wire and the first inverter's input; shift
mode shares the tree and its origin; a frozen table that keeps the base
layers allows a change on met1 to met4 with fill untouched, and its clock
tree item covers the tree's cells, places and sinks, not its wires;
antenna misses on trunk nets can be mended by a layer change; hold at ff
(+0.098 ns) shares about 0.87 ns of tree above the split, so a trunk change
there cancels.

Clock nets routed first
-----------------------

The plan of release 1.4, which routes every wire of release 1.3's layout
again with the clock nets first, was reviewed in its first draft, in which
each clock net was routed alone and held as fixed wiring while the signals
were routed. The plan was changed as below (*Release 1.4 stage*, section
The stage). Rows F1 to F5 here
are not the bench sequences F1 to F4 named above.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - F1
     - The router moves wire already in the design, fixed or not, so
       clock wire can be held only as special wiring, which keeps the
       technology's 0.3 um spacing alone. A signal on the next met4 track
       then lies 0.47 um from a 0.6 um trunk wire, legal by the LEF and
       against the rule. The sign-off's routing check holds rule nets to
       the LEF's spacing and the clock check counted width and layer only,
       so nothing would see it.
     - serious
     - No held special wire: the clock nets are routed first in the same
       run with their rule. The clock check counts other nets' shapes
       within the rule's spacing of trunk wire on met3 and met4, with the
       longest run, and the clock comparison guards both figures.
     - the clock check on release 1.3's layout (5,904 shapes) and on the
       stage's trial layout (6,160); its bad-input case, a strap planted
       0.45 um beside a trunk segment; the comparison's planted count
   * - F2
     - The draft kept the netlist frozen yet allowed diodes and timing
       repair, so the first diode or hold buffer fails the frozen check.
       The router cures antennas with repeaters unless told not to, which
       on a clock net also changes the tree.
     - serious
     - Metal only: antennas are cured by metal alone, with no diode,
       repeater or timing repair. The stage compares every cell with the
       start and stops on any change, and the configuration's goals allow
       no cell added, removed, resized or moved.
     - the stage's cell comparison; the frozen check and goals of the
       release 1.4 configuration
   * - F3
     - A clock-only global route takes tracks with no signal demand in
       view. About 100 um from the root some 855 met3 and met4 crossings
       are left after the straps and the adjustments, and the 207 head
       nets need about 621 of them at the rule's width and spacing.
     - serious
     - One global route of all nets, the clock nets detail-routed first on
       its guides. The stage stops before detailed routing if overflow
       against the adjusted capacity is above 1,369 tracks.
     - the stage's overflow read (6,826 tracks on release 1.3's netlist,
       so the stage stopped, *Release 1.4 stage*)
   * - F4
     - The clock check's own register clock pin edge at tt reads about
       13 ps below the sign-off's (0.130 ns against 142.9 ps on release
       1.3), against 7.1 ps of margin, so a candidate could pass the
       guard and fail sign-off after the layout is written.
     - serious
     - The candidate is read by the sign-off's clocks and slack checks
       before it is kept.
     - the sign-off's clocks and slack checks on the candidate, then the
       whole sign-off; the stage stopped before a candidate, and on the
       trial's layout those checks passed (136.1 ps at tt) while the
       electrical check failed
   * - F5
     - The rule's width on the ways that set insertion costs 1 to 2 ps
       (3.590 against 3.588 ns at ss in release 1.3's build), so a guard
       with no tolerance fails on the release's own change, and the stop
       rule had no number.
     - serious
     - Insertion may be at most 5 ps later than release 1.3's at each
       corner. The release is made only if nets with narrow segments fall
       to 266 or fewer and nets off met3 and met4 to 70 or fewer, within
       the guards.
     - the stage's guard on the clock check at three corners; the counts
       of the run record

Found sound: equivalence and scan, since the netlist and placement do not
change and the reference stays release 1.2's patched synthesis; the frozen
clock tree item, since no tree cell moves; pin approaches as a cause of
wire off the trunk layers; shift setup at ss (+9.06 ns); the margins of
clock slew and skew (37 ps and 112 ps); setup and hold read at ss and ff
in both modes.

Far ways without a leaf stage
-----------------------------

The plan of release 2.0, which takes the leaf stage off every unit-gated
way above the aim and drives those clock pins from their region inverter,
was reviewed in its first draft. The plan was changed as below (*Release
2.0 stage*, sections Before the build and The stage).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - L1
     - Way classes exist only once the tree is built, and they move when
       it is built again. A group of two uppers 1.5 mm out gets one
       repeater pair and keeps its copies, and the rebuild's extra far
       region inverters regroup it into a chain of two pairs with its row
       gate copy still in place (3.55 ns, the latest way again).
     - serious
     - The stage builds the tree, takes the copies and leaf buffers off
       the ways above the aim, and builds it again from the placed design
       until none stands on such a way; it stops with the count
       otherwise.
     - the tree stage's count in each round; it stopped after four rounds
       with 229 copies left (*Release 2.0 stage*)
   * - L2
     - The first estimate priced ``sdfxtp_1`` (0.040 pJ) where the
       converted cell is ``sedfxtp_1`` (0.049 pJ), left out the added
       inverters and credited one delay cell on every early branch,
       whatever its gap.
     - serious
     - Each converted cell, removed copy and added inverter is priced from
       the typical library, and only delay cells whose branch ends above
       the new floor are credited; no build past the 260 mW bound.
     - the estimate before the build (237.0 mW); the same prices on the
       stage's own count, over the bound
   * - L3
     - Where converted flip-flops and kept copies share an area, one
       region inverter can drive a copy and flip-flops on one net. The
       flow's clock network and the clock check called a net a leaf once
       any load was a clock pin, so the copy's input would be routed at
       the default width on any layer and never measured.
     - serious
     - Clock pins without a leaf stage get region inverters of their own,
       and the flow's clock network and the clock check call any net with
       a tree cell among its loads a trunk.
     - the clock check's bad-input case (``fault_mixed``); the stage's
       count of such nets, zero in every round
   * - L4
     - The skid payload registers (528 flip-flops, 1.6 to 2.2 mm from the
       root) are on the free clock with inferred row gates; without their
       copies they would be clocked at idle, about +2.3 mW.
     - minor
     - The free-clock branch has no unit gate, arrives about 0.47 ns
       earlier and keeps its copies; the stage judges unit-gated ways only.
     - the stage's judgement (free-clock copies above the aim are left
       and listed); the idle power check on a built layout, not run
   * - L5
     - ``sedfxtp_1`` needs 0.53 and 0.92 ns of D setup at ss against 0.26
       and 0.47 ns for ``sdfxtp_1``, so paths into converted flip-flops
       lose up to about 0.9 ns, not 0.45 ns.
     - minor
     - Before the build, the data and enable slack of the flip-flops to
       be converted is read on release 1.3 with 0.9 ns taken off, and
       each failing path is listed with its fix.
     - the read on release 1.3: 3,621 pins, none fails, worst +0.542 ns
   * - L6
     - The 3.55 ns far way is the sum of routed stage figures, while the
       first draft called it a tree-stage figure and added 0.16 ns for
       routing on top.
     - minor
     - One basis: the aim is 3.40 ns routed at ss, and the tree stage
       works to 3.24 ns, the routed aim less the 0.16 ns that release
       1.3's tree stage read under its routed check.
     - the way classes and budget written from release 1.3's routed check
       (``make leafless-measure``)

Found sound: polarity, since the removed copies and leaf buffers do not
invert; the region inverter at 0.09 pF (about 0.21 ns at ss with the
derate); scan through ``sedfxtp``; equivalence, since a clock gate is
proved as an enable; hold into ``sedfxtp`` at ff; skew at the port
registers; at most 11 root inverters on the pin inverter; the SRAM clock
pin load; the size check, since synthesis does not change.

Repairs of release 1.5
----------------------

The repairs of release 1.5 (the sweep's end, failed check line fills,
sweep reads answered with an error, a region enabled before CTRL.ENABLE and
the descriptor port's address select) were reviewed on their first RTL,
hunting deadlock, lost check bytes, a cycle with neither sweeping nor
protected, resets and the stated latencies and rates. The RTL and the
specification were changed as below (*Interface of the inline ECC engine*,
sections Region states and Manager port, and *Design of the inline ECC
engine*, sections Check cache and Sweep).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R1
     - DRAM answers every read of one sweep piece with SLVERR. The piece is
       read again without end, the watermark stays at it, a write to it
       waits and every later write request waits behind it, and a flush or
       the disable of another region cannot finish its drain. Only the
       disable of the sweeping region recovers.
     - serious
     - None in the RTL: no check byte can be computed for data that DRAM
       does not return, and a poisoned byte computed from other data can
       still correct the true data to a wrong word. The specification
       states the hold, that each read again is logged as a DRAM error of
       the sweep, and the recovery by clearing the region's enable bit. A
       read again now also waits for spare bandwidth like a new piece.
     - ``+test=release``, subtest ``sweep_piece_held``: every read of one
       piece refused, writes and a flush held for 3,000 cycles, reads again
       counted, held while the read entries are busy, then the disable
       completes both writes
   * - R2
     - Four failed lines hold the four failed-line entries and a fifth
       fill fails. The first RTL issued the fifth fill again while the
       access behind it kept waiting, and nothing frees an entry short of
       replacing one of the four lines or a drain, which waits for that
       access, so the engine hung.
     - serious
     - A fill that finds no free entry completes at once. Its line is
       never made dirty, so it is never written back, a write that merges
       into it answers SLVERR, and a sweep merge into it waits until the
       line is replaced or the sweep stops.
     - ``+test=release``, subtest ``failed_fill_overflow``: six check
       lines whose fills keep failing, each access answered within 2,000
       cycles, no write to the six lines in DRAM, a flush that completes
   * - R3
     - The first RTL folded release 1.2's change into ``rtl/`` while the
       build still applied ``eco/rtl.patch`` to it and the sign-off ran
       release 1.1's bench, which expects the last error of any kind.
     - serious
     - The build of release 1.5 takes ``rtl/`` as it stands and runs the
       bench with release 1.2's patch and this release's applied to a copy
       (*Release 1.5*).
     - the sign-off's bench, netlist and mutant checks on the patched bench
   * - R4
     - A stopped sweep dropped a piece that DRAM had answered with an
       error without telling the check cache, so the piece's entry stayed
       bound and its line could never be a victim until a later sweep used
       that entry.
     - minor
     - A stopped sweep merges each remaining piece with no byte written,
       which frees its binding by the cache's own merge handshake.
     - ``+test=release``, subtest ``stopped_sweep_way``: after the stop,
       two other lines of the set are fetched at once and both stay
       cached
   * - R5
     - The documents did not state the sweep's read again under the rule
       for spare bandwidth or during a drain, the partial strobes of a
       failed line's write-back, the drain's first step for a failed piece,
       or what a disable in the cycles of a sweep's end gives.
     - minor
     - The interface states the strobes, the hold and the order of a
       disable and the sweep's end, and the plan states the read again's
       room rule and the drain step.
     - none: documents

Found sound: the end of a sweep (the done cycle sees the region sweeping,
the next one protected, and a write held on the last piece is allocated as
checked), a region that ends at 2^32, back-to-back sweeps and a disable in
the cycles round the done; the failed-line masks against the byte lanes of
the write-back beats, merges in the cycles round a victim's resolution,
and a flush; the read again of a transient error; the wait for
CTRL.ENABLE; the descriptor address select; the address latency of 6
cycles, read latency of 4, hit rates of 1.0 and stream rates of 0.889 in
the bench's workload on the first RTL.

Repairs of release 1.6
----------------------

The repairs of release 1.6 (a REGION_ENABLE clear or CTRL.FLUSH taking
effect in a drain's last cycle, and a sweep piece whose check line failed
its fill while the four failed-line entries were taken) were reviewed on
their first RTL, hunting lost register writes, deadlock and bytes of a
failed fill reaching DRAM. The RTL, the specification and the plan were
changed as below (*Interface of the inline ECC engine*, sections Region
states and Manager port, and *Design of the inline ECC engine*, sections
Check cache and Region enable, disable and flush).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - S1
     - The four failed-line entries are taken, and DRAM refuses two fills
       of one sweep check line in a row. In the first RTL the oldest sweep
       piece looked its line up again ahead of the sweep's order while
       younger pieces of the same line stayed bound, one to each way of
       the set. The oldest piece then found no way, the younger ones waited
       for it to merge, and the engine hung, a disable of the region
       included, since the stopped sweep could not merge its oldest piece.
     - serious
     - Every sweep entry drops its binding and the sweep's lookups are
       replayed in entry order from the oldest, so no sweep entry holds a
       way while the oldest waits. A set that a sweep lookup reserved is
       released by the replay.
     - ``+test=release``, subtest ``sweep_refill_twice``
   * - S2
     - The release run still expected release 1.5's hold at an untracked
       failed line, and no test covered either repair.
     - minor
     - ``sweep_untracked_line`` expects the line filled again, and the
       drain's last cycle and the refill each have a test.
     - ``+test=release``, subtests ``drain_end_write``,
       ``sweep_refill_set``, ``sweep_untracked_line``
   * - S3
     - The documents still described release 1.5's hold at an untracked
       line and did not state the second DISABLE_DONE of a clear or flush
       written in a drain's last cycle.
     - minor
     - The interface and plan state both.
     - none: documents

Found sound: every register write or event that meets the drain's last
cycle (a set bit of a region in the old mask, an IRQ_STATUS write, the
descriptor fetch and the sweep's end, which cannot coincide with it); a
piece committed in the cycle between the two drains, which merges with no
byte written; the untracked line, which is never dirty, so that taking it
out of the cache loses nothing and no flush or eviction writes back a
failed fill's bytes; a stale present bit in the cycle after the line is
taken out, which binds a read or write to the failed line as a hit a cycle
earlier would have; the retry arithmetic of the sweep's lookups; a
stopping sweep and a flush with a refill pending.

The replay of row S1 was reviewed again on its own RTL and no fault was
found. The bench was run with a monitor, outside the project, that held the
check cache's count of live sweep entries to the sweep's own count and
every merge and fetch to a line with the right tag and no pending fill, in
the release, random, findings and review runs, with no miss. A lookup
resolving in the cycle of the refill, a retry in that cycle and a new
sweep piece in that cycle did not occur in those runs and were checked by
reading the RTL only.

Surviving mutant of the busy synchronizer
-----------------------------------------

The sign-off's mutant check draws ``u_reg_port.u_busy_sync.meta`` stuck at
0, and no bench run catches it. The port's copy of the core's busy level
then leaves reset at 1 and reads 0 from its second edge on, so the port
waits only for its copy of the acknowledge. The mutant is equivalent under
the specification's clocks and minimum reset length, for these reasons.

Outside a register port reset, the core is busy without acknowledge only
between taking a request and acknowledging it, and the port's own request
level is high throughout, so the port takes no new request whatever its
copy of busy reads. After a port reset, both copies leave reset at 1 and
first show the core's levels from the sample at the second ``reg_clk``
edge after the port's reset synchronizer releases. With ``reg_rst_n`` held
for its minimum of 8 cycles (400 ns), that sample falls at least 500 ns
after the reset asserted. The reset clears the request level at once, so
the core's request synchronizer can start an access at most two ``clk``
edges (25 ns) later.

The second review's case, a table access held up by stalled traffic for
longer than any reset, cannot arise. A burst without queue credit makes no
request, and the lookup's round robin grants a table request within two
cycles whatever the bursts do. A table access waits besides only for a
descriptor fetch that the sweep has started. ``make proof`` shows, on the
register file and the lookup with every other input free, that the core
acknowledges an access within 32 ``clk`` cycles of taking it (task
``window``), and within 26 on the current logic (tasks ``exact`` and
``short``; 15 before the fix of row D9, when an access could take the
fetch's grant).
The acknowledge is therefore up at least one ``reg_clk`` cycle before the
port's first sample (25 + 400 ns against 450 ns). Busy and acknowledge
then fall on the same core edge, so the copy of the acknowledge alone
keeps the port from taking a request until the old access is over.

The mutant stays a survivor because the sign-off's own proof takes every
input sequence, resets shorter than the minimum among them. The subtest
``+test=resets +only=busy`` (``reg_reset_busy_hold``) runs the case with the
memory stopped, so that the tracker, the queues and the lookup credits are
full, and with the lookup at full load. A table access took at most 8
``reg_clk`` cycles in both (``+test=resets``, seed 1), under the 13 that the
argument allows at the ports, and the request made in the first cycle after
each 8-cycle pulse completed and took effect. The subtest passes with and
without the mutant.

Mutants that survived the bench
-------------------------------

The sign-off's mutant draw left six mutants besides the busy synchronizer's
that no bench run caught. Four change what the ports show and now have a
subtest each, which fails on the mutant applied by hand to a copy of the
RTL. Two change no port or register outcome and are shown equivalent by a
proof of ``make proof``, which also runs each proof on a bad input that must
fail.

.. list-table::
   :header-rows: 1
   :widths: 22 30 22 26

   * - Mutant
     - Behaviour it breaks
     - Covering subtest or proof
     - Result on the mutant
   * - ``rtl/iecc_write_path.sv:374``, the poison bit of the lower word of
       beat 2 in write entry 2 never set
     - a partial write over an uncorrectable word returns SLVERR and writes
       poisoned check bits (*Interface of the inline ECC engine*, section
       Response codes)
     - ``+test=errors +only=poison`` (``poison_every_word``): each of the
       eight word positions once in each write entry, read back and checked
       in DRAM
     - B resp 0 for 2 on the write of ``80008ea0``, the read of that word
       OKAY, and its check byte ``af`` where the poisoned ``ac`` belongs
   * - ``rtl/iecc_check_cache.sv:1349``, bit 2 of the flush wait forced to 1
       whenever the walk finds it at zero
     - the write-back walk looks at one line a cycle, so a drain of an idle
       engine with no dirty line holds reads for at most 136 cycles
       (*Design of the inline ECC engine*, section Region enable, disable
       and flush)
     - ``+test=review +only=flush`` (``flush_walk_time``): ARREADY low for
       133 cycles in each of four flushes
     - ARREADY low for 641 cycles in each flush
   * - ``rtl/iecc_check_cache.sv:612``, the set reservation dropped one
       cycle after it is taken
     - the first miss that waits takes the first way that frees in its set
       (H10)
     - ``+test=review +only=reserve`` (``reserved_set_first_way``): the fill
       order on the manager port while four reads wait on a set that two
       slow writes hold
     - in trials 0 and 3 the line of a later read (``84006200``,
       ``84005200``) is fetched before ``84004200`` of the first
   * - ``rtl/iecc_tracker.sv:119``, the less-than of address bits 9:8 stuck
       at 0 in the compare of the generator's write piece with the oldest
       sweep piece in flight
     - a write piece below the watermark is checked and does not wait
       (*Design of the inline ECC engine*, section Allocation), so the
       pieces of one burst are allocated two cycles apart
     - ``+test=review +only=watermark`` (``write_below_watermark``): 37
       two-piece bursts into the watermark's 1 KB block while region 1
       sweeps, their manager AWs 2 cycles apart as on a protected region
     - 3 cycles apart in all 37 bursts
   * - ``rtl/iecc.sv:390``, the lookup's gate enable stuck at 1
     - none at the ports; idle power only
     - equivalent, ``make proof`` task ``lookup_gate_open``; the task
       ``lookup_gate_no_table`` must fail
     - as the real RTL
   * - ``rtl/iecc_sweep.sv:181``, the sweep's last piece loaded at every
       edge of its clock
     - none
     - equivalent, ``make proof`` task ``sweep_limit_held``; the task
       ``sweep_limit_no_idle`` must fail
     - as the real RTL

In the sign-off's mutant check of the whole sign-off of release 1.1
(commit 5b7a11b), the review run catches the flush, reservation and
watermark mutants and the errors run catches the poison mutant, for 28 of
30 and 19 of 20 caught. The lookup gate and the last piece remain
survivors there, because the check's own proof takes the whole block and
is undecided after its minute.

Lookup gate held open
~~~~~~~~~~~~~~~~~~~~~

With the enable stuck at 1, the lookup is clocked in every cycle, so the
mutant differs from the design only at the edges that the gate would remove.
In such a cycle there is no AR, AW or table request, the lookup pipeline is
empty, and the tracker holds no piece and no queued burst, so neither piece
generator can pop its queue. No grant is made, no credit moves and no valid
is loaded, and the payload registers load only with their valids. The proof
runs the lookup and both piece generators on the free clock, with every
input free and the live entry count free, and shows that over each edge
whose enable is low every flop of the lookup and of its two SRAM wrappers
keeps its value, that no macro port is enabled and that no wrapper waits for
read data. A macro that is not enabled at an edge does nothing at the
following falling edge, so the extra edges change neither the macros nor
any output. The gate's purpose is idle power, which the idle power check
measures on the layout.

Sweep last piece loaded at every edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sweep's last piece is loaded from the register file's sweep limit when a
sweep starts and is read only while the sweep is active, to set the flag
that the last piece has been issued. The mutant loads it at every edge of the
sweep's clock. The register file loads the sweep limit only during a
descriptor fetch, and a fetch starts only while the sweep is idle and no
start is pending, so the limit cannot change while a sweep is active and the
mutant reads the value that the design loaded at the start. The proof runs
the register file and the sweep behind their own clock gates, with the
enables formed as the top forms them, on a free clock and reset, and shows
that the last piece equals the sweep limit throughout every active sweep.

Layout changes of release 1.7
-----------------------------

The three flow changes of release 1.7 (met4 supply straps every 108.56 um,
cells packed to 55% with a zone round the clock root held sparse, and a
skew aim of 0.45 ns) were reviewed against the requirements and the plan,
on the plan's text, the flow scripts, the kit's technology LEF and the
trial builds of *Release 1.7*, section Trials. The plan was corrected as
below (*Design of the inline ECC engine*, sections Power grid, Bands and
macros and Release 1.7).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - L1
     - The plan said that the zone is held at 50%. The placer takes a
       blockage's maximum density as a share of its target, so after
       detailed placement the zone held 5,829 cells at 20.1% of its area
       (the one-site padding counted, taps not), against 13,377 cells at
       42.6% with no zone at the same target, and the cells that it turned
       away went to the band round it. The trial without the zone had
       routed insertion of 3.492 ns, the release layout 3.526 ns.
     - serious
     - The plan states the zone as it acts. The zone stays, since without
       it the first global route ended 3,503 tracks over the adjusted
       capacity rather than 1,375; the cost in insertion is listed.
     - runs 50 and 51
   * - L2
     - The plan places the wrapper registers of the macros' data outputs
       beside the pins, since a ``dout`` pin drives at most 0.028 pF. With
       the zone, 31 of 32 port 1 registers of ``u_check_data2`` and 24 of
       32 of ``u_check_data3`` lie over 200 um from their pins (777 um at
       most), and every one of the 64 ``dout1`` nets drives a repair
       buffer rather than the register. Without the zone 0 of 32 and 12 of
       32 such nets of ``u_check_data1`` and ``u_check_data0`` reached
       their register directly, so the flow did not hold the plan's
       placement before either.
     - minor
     - None in this release. The repair keeps every ``dout`` pin within
       its load limit, and the paths meet setup and hold at every corner.
       The plan states what the flow does, and the gap is listed.
     - run 54, the sign-off's electrical and slack checks
   * - L3
     - The plan said that the zone lies over the port 1 pins of
       ``u_check_data2`` and ``u_check_data3``. Only 6 of the 32 ``dout1``
       pins of ``u_check_data2`` lie in it, and 31 of 32 of
       ``u_check_data3``.
     - minor
     - The plan names the zone by its extent and what it covers.
     - none: documents
   * - L4
     - With one strap of each supply every 217.12 um, four macro-row
       regions would hold a strap of one supply only (the south row's west
       end, the ``clk`` pin's channel and two channels of the north row).
       The grid tool adds a strap of the other supply in each, which
       neither the plan nor the grid script stated.
     - minor
     - The plan states the added straps. The grid check of the sign-off
       and the flow's supply check find both nets in one piece.
     - run 54, the sign-off's grid check
   * - L5
     - A first text of the plan gave the rails' current as 0.07 uA per um.
       At release 1.6's full-load standard-cell power a rail carries about
       0.11 uA per um. The midpoint drop of a rail fed every 217.12 um is
       then 0.17 mV.
     - minor
     - The figure left the plan, which gives the measured drop instead.
     - none: documents

Found sound: the current of each met1-to-met4 via stack (about 24 uA
against 1.45 mA for its five ``via`` cuts), of each rail and of each
met4-to-met5 crossing (about 0.12 mA against 2.49 mA for one ``via4``
cut); straps of both supplies every 108.56 um in the south and north
strips; and the skew aim, under which the worst routed excess over the aim
seen so far (0.123 ns in release 1.5) still leaves the 0.6 ns limit met.
