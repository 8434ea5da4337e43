Design of the inline ECC engine
===============================

The block ``iecc`` is the inline ECC engine of the DRAM controller. It sits
between an AXI4 subordinate port from the SoC interconnect and an AXI4
manager port to the controller's scheduler, and protects chosen address
regions with a (72,64) SEC-DED code whose check bytes are kept in a carve-out
of the same DRAM. It is one flat level in sky130hd with seven SRAM macros,
clocked at 80 MHz. What can be seen at the ports and registers, including the
outcome wherever requests meet on one address, is specified in *Interface of
the inline ECC engine*. This document specifies how the block is built.

Parameters
----------

The parameters are local parameters of the package ``iecc_pkg``. The top
module takes none, so a size change is an edit of the package.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``OUTSTANDING``
     - 14 (legal 8 to 24)
     - read entries, and separately write entries, of the tracker; one entry
       holds one piece
   * - ``SWEEP_ENTRIES``
     - 4
     - tracker entries of the sweep
   * - ``FILL_ENTRIES``
     - 4
     - slots for check line fills and write-backs
   * - ``QUEUE_DEPTH``
     - 4
     - bursts held after lookup in each direction

A piece is the part of a subordinate burst that lies in one 64-byte block.
It is carried out as one manager burst of 1 to 4 beats. A check line is the
64 bytes of check bytes that cover 512 bytes of data, so one check line
serves eight consecutive pieces.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - subordinate port
     - ``iecc_axi_sub``
     - port registers on the five channels, write data intake, response
       merging per burst in request order
   * - lookup
     - ``iecc_lookup``
     - arbitration of AR, AW and table accesses, granule map and descriptor
       reads, region result and carve-out offset per burst
   * - translator
     - ``iecc_translate``
     - check address of a piece from its address and the region's offset
   * - tracker
     - ``iecc_tracker``, ``iecc_piece_gen``
     - burst queues and piece cutting (one ``iecc_piece_gen`` per
       direction), read and write entries, region mode, hazard and ordering
       rules, subordinate B
   * - check cache
     - ``iecc_check_cache``
     - tag lookup, line states, victim choice, fills, write-backs, check
       fetches and merges, flush
   * - read path
     - ``iecc_read_path``
     - read data buffer, check bytes of each read entry, two decoders,
       correction, response codes, error events
   * - write path
     - ``iecc_write_path``
     - write data buffer, two encoders, read-modify-write merge, poisoning,
       manager W stream
   * - sweep
     - ``iecc_sweep``
     - background encoding of an enabled region, watermark, two encoders
   * - manager port
     - ``iecc_axi_mgr``
     - port registers on the five channels, AR and AW arbitration, routing of
       R and B by ID
   * - registers
     - ``iecc_regs``, ``iecc_reg_port``
     - core register file, error log and table access; register clock port
       and its handshake
   * - codecs
     - ``iecc_secded_enc``, ``iecc_secded_dec``
     - Hsiao (72,64) encoder and decoder
   * - wrappers
     - ``iecc_sram_8x1024``, ``iecc_sram_32x256``, ``iecc_sram_32x512``,
       ``iecc_clock_gate``, ``iecc_sync``, ``iecc_reset_sync``
     - SRAM macros with their output registers, clock gates and
       synchronizers

Requests enter at the west edge, pass the lookup and the tracker, and leave
at the east edge. Read data flows back from east to west through the read
buffer and the decoders. Write data flows from west to east through the
write buffer and the encoders. The check cache sits between the tracker and
both data paths.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Port 0 (read and write)
     - Port 1 (read)
   * - ``u_granule_map``
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - one byte per 4 MB granule
     - register access
     - lookup
   * - ``u_descriptor``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - eight words for each of 32 regions
     - lookup of word 1, register access
     - lookup of word 0
   * - ``u_check_tag``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - tag of each line at word ``{way, set}``
     - way 0 read, tag write
     - way 1 read
   * - ``u_check_data0`` to ``u_check_data3``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - check rows at ``{way, set, chunk}``, 32 bits in each macro and 128
       bits across the four
     - merges, fills and sweep writes, with byte masks
     - fetches for reads and read-modify-writes, write-back reads

Each macro is held in a wrapper with a register on each read port. A read
whose address is sampled at rising edge *e* has its data in the wrapper's
``p0_rdata`` or ``p1_rdata`` from edge *e* + 1, held until the next read of
that port. The macro output changes 0.38 to 0.53 ns after the falling edge in
the kit's typical view, so no logic is placed between the macro and that
register. A port 0 write and a port 1 read of the same word in one cycle
return undefined data, so the engine never issues them, and the wrapper
asserts against it.

Region enables, the global enable, the sweep state and every valid, dirty,
pending and fill-error bit of the check cache are flip-flops with reset. The
granule map and the descriptor table are used only while the global enable
is set, which software does after writing them, so nothing read from an
unwritten SRAM can reach a control output.

A check address splits as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Use
   * - 31:12
     - tag
   * - 11:6
     - set (64 sets of two ways, 128 lines)
   * - 5:4
     - chunk, the row within the line
   * - 3
     - half of the row, which holds the 8 check bytes of one piece

Normal operation
----------------

Lookup
~~~~~~

The lookup takes one request per cycle from AR, AW and the register table
access, in round robin. A direction is granted only while the tracker's
queue for it has a free place, counted by a credit that the lookup takes and
the tracker returns when it pops the queue, so the lookup pipeline never
stalls. A table access takes the whole slot. A granule access uses granule
port 0 in A1 and a descriptor access uses descriptor port 0 in A3, the
cycles in which a burst in that slot would have read those macros.

A burst is looked up once, because an AXI4 burst never crosses a 4 KB
boundary and so lies in one granule and one region. The lookup reads the
granule entry at ``addr[31:22]``, then words 0 and 1 of the region's
descriptor on the two ports at once. From these it forms the burst's region,
``checked`` (global enable set, granule mapped and address within bounds),
``private`` (global enable set and granule private) and the carve-out
offset ``{CARVE, 6'b0} - {BASE, 13'b0}``, which is C - B/8 modulo
2\ :sup:`32` in the terms of *Interface of the inline ECC engine*, section
Check storage. The translator adds it to the piece address shifted right by
three, which gives the check address C + (A - B)/8.

Allocation
~~~~~~~~~~

The tracker holds the looked-up bursts in two queues, one for reads and one
for writes, each ``QUEUE_DEPTH`` deep. In each direction a piece generator
cuts the queue head into pieces in beat order and offers one piece at a
time in its piece register. The piece register is refilled in the cycle
after its piece is taken, so each direction allocates at most one piece
every two cycles, and the two directions allocate independently, so a write
that waits never holds up a read. A WRAP burst can give two pieces in one
64-byte block. The hazard compares of the offered piece against every write
entry, and its watermark compares in either direction, are made in the
cycle before the piece is offered and registered with it, so that allocation
reads only flip-flops. Each candidate for the piece register (the generator's next
piece, a new lookup result or the piece already there) is compared with both
the sweep's next piece and its oldest piece in flight, and the registered
result is selected after the compares. Each compare is a balanced tree over
two-bit groups rather than a ripple chain.

In the cycle of allocation, and in every cycle that a piece waits there, the
tracker sets the piece's mode from the burst's lookup result and the present
region state and watermark:

.. list-table::
   :header-rows: 1

   * - Mode
     - Condition
   * - error
     - private granule, or an unsupported burst
   * - checked
     - ``checked`` and the region protected, or sweeping with the piece below
       the watermark
   * - wait (writes only)
     - the region is sweeping and the sweep has issued the piece but not yet
       merged it
   * - pass-through
     - every other case

Read entries and write entries are each allocated and freed in order, as a
ring of ``OUTSTANDING``. An error piece takes an entry so that its response
keeps its place, but sends nothing to the manager port. The watermark
compares are one cycle old in both directions. A stale write compare can
only make a write wait, because the sweep never issues a piece that has a
live write or that equals a write piece offered or about to be offered. A
stale read compare can only pass through a read of a piece that the
watermark has just passed, and such a read returns the data as read.

Reads
~~~~~

A read piece's manager AR enters the manager port's AR queue at the end of
its allocation cycle, unless an older read still waits to issue, in which
case the tracker issues pending ARs in entry order. Its beats land in the
read buffer at slot ``{entry, beat}``. The buffer holds ``4 * OUTSTANDING``
beats of 128 bits and a response code, in flip-flops, and every read has its
slots before its AR is sent, so ``m_axi_rready`` stays at 1. A checked read
looks up its tag after allocation, and its 8 check bytes are fetched into
its entry on a hit, or after the fill that it starts or joins. Each read
entry has its own check byte register with a valid and a fill-error bit.
Lookups and fetches of reads complete in whatever order their lines allow,
never held behind an older read that waits for a way (H10). The buffer
drains in order through the two decoders, one beat per cycle. A checked
entry drains only once its check bytes are in, and pass and error entries
need none. An entry is freed when its last beat enters the decoders.

Writes
~~~~~~

A write piece is allocated without waiting for write data. Its beats go from
the subordinate W register into the write buffer at slot ``{entry, beat}``
in one cycle. The buffer holds ``4 * OUTSTANDING`` beats of 128 bits and 16
strobes, and a summary per 64-bit word records whether it was written and
whether its strobes were full. Once every beat is in, the piece proceeds as
follows.

#. A checked write looks up its tag and holds its line from this point
   (H9, H10).
#. If a 64-bit word has some but not all strobes set, the piece is a
   read-modify-write, taken in entry order. Once every earlier write to the
   piece is complete (H4), it fetches its old check bytes and reads its
   beats from DRAM with an engine ID, and the read path decodes them with
   priority over buffered reads. Both conditions are read from registers,
   one cycle late, which is safe because neither falls while the entry is
   live. The merge takes two cycles. The row is read into merge registers,
   and the merged row is written back with full strobes on the mixed words. A mixed word is marked for poisoned check
   bits, and the write returns SLVERR, when its old data was
   uncorrectable, when its DRAM read returned an error, or when its old
   check bytes come from a line whose fill failed.
#. Once the hazard rules allow (H3, H5), the AW enters the manager port's
   AW queue, in entry order and behind any write-back, and a token enters
   the W order queue (8 deep).
#. The W stream sends the beats of the token at the head, one per cycle,
   through a register and the two encoders into the manager W queue
   (4 deep). The head token is kept in registers of its own. The encoded
   check bytes, XOR 0x03 where poisoned, are kept in the entry.
#. Once the manager B has arrived and every read that the write follows
   holds its check bytes (H3), the entry's check bytes are merged into the
   line, and the piece is complete. Merges are taken oldest ready entry
   first but in any order, so that a write whose miss waits holds up no
   merge that would free a way. Two writes to one piece still merge in
   order, because the later one's AW waits until the earlier one is
   complete.

The write buffer has one row read port, shared by the W stream and the
merge. Its row select is a one-hot register decoded one cycle ahead, from
the read-modify-write beat then in R2 or else from the stream's next beat,
so the read of the ``4 * OUTSTANDING`` rows starts at flip-flops.

The subordinate B of a burst is sent when its last piece is complete, with
the worst response of its pieces. A write whose B carries an error still
merges its check bytes.

Check cache
~~~~~~~~~~~

The cache has 2 ways of 64 sets with 64-byte lines, write-back and
write-allocate with fetch. Lookups come from four classes. Reads, writes and
the sweep are each taken in entry order by a pointer that skips pass and
error entries, and a write is taken only once all its data is buffered. The
fourth class holds the read misses that wait for a way, taken in turn. The
classes share the tag pipeline in round robin, one lookup per cycle. A
pending tag write takes the slot first. A flush step takes it only when no
class has a lookup waiting, which is always so once the engine has drained,
and this keeps the walk of the line flags off the class grants.

.. list-table::
   :header-rows: 1

   * - Stage
     - Action
   * - T0
     - request registered, driving the tag macro: port 0 reads way 0 (or
       writes a tag), port 1 reads way 1
   * - T1
     - tag address sampled by the macro
   * - T2
     - tags registered in the wrapper; each way's tag is replaced by the
       newest of the misses resolved in the last three cycles for that set
       and way (the bypass); present, pending, dirty and in-use state
       sampled
   * - T3
     - compare results registered
   * - resolve
     - corrected by the lookup resolved one cycle earlier; hit, join or
       miss; victim chosen, or retry

A lookup that finds its line valid hits. A lookup that finds it pending
waits on the slot that fills it. A miss takes an empty way, or else the
least recently used one, never a way that is pending or held by a live entry
that still has to fetch from it or merge into it, and it needs a free slot.
It marks the way present and pending and writes the new tag in the first T0
slot after its resolution, ahead of waiting lookups. Lookups sampled in the
two cycles before that write still read the old tag, so the bypass must
cover at least the last two resolutions.

A lookup that finds no such way or slot waits and retries (H10). A read
miss is flagged and retried in the read retry class, and younger read
lookups and fetches go on past it. A write or sweep miss rewinds its class
pointer and cancels the younger lookups of its class in the pipeline,
including one granted in that cycle, for the reason given in H10. The
first miss that waits, of any class, reserves its set. Until it has a way,
a miss of any other entry in that set retries, so the waiting miss takes
the first way that frees there.

The read fetch and write merge picks are made one cycle ahead, oldest ready
entry first counting from the tracker's oldest entry. The read retry pick is
also made one cycle ahead, in turn among the waiting misses. Each pick is
held until it is served, and the grant only chooses between the held pick
and the next one. The merge pick also counts a manager B taken in the same
cycle, so picking ahead adds no cycle after the B. The lookup count of
each class is likewise formed with and without a step before the grant is
known, and the grant only selects between the two.

Each of the ``FILL_ENTRIES`` slots serves one miss. A dirty victim's four
rows are read out on port 1 into the slot's buffer (4 beats of 128 bits) and
written to DRAM from there. The fill is a 4-beat read, whose beats are
written into the rows on port 0 straight from the manager R register, after
which the line is valid. A slot is free once its fill and its write-back are
both done.

Port 0 of the data macros serves fill rows, then write merges, then sweep
merges, each a byte-masked write of one row. Port 1 serves victim
read-outs, then read-modify-write fetches, then read fetches, and never a
row that any port 0 candidate of the same cycle targets. A read fetch also
gives way to a read-out or read-modify-write fetch that is waiting on such a
row conflict, so that its choice does not wait for their row compares. A
fetch reads one row and selects the half that belongs to the piece. A merge
writes the piece's 8 check bytes and marks the line dirty. A fill that
returned an error leaves the line valid with an error flag. A read that
takes check bytes from it returns SLVERR, and a read-modify-write that takes
its old check bytes from it poisons its merged words and returns SLVERR.
The flag is looked up one stage after the fetch, from a registered line
number, which is exact because it cannot change while an entry still has to
fetch from the line. The rest of such a line holds the failed fill's data,
which must never reach DRAM. Each of up to four failed lines has an entry
with a 64-bit mask of the check bytes merged into it since the fill, and a
write-back of the line carries those bytes alone, by byte strobes. The
entry is freed when the line is replaced or the cache is invalidated, and a
flush write-back clears its mask. A line whose fill fails while all four
entries are taken has none and is never made dirty, so it is never written
back. A write that merges into it is flagged to the tracker, which answers
the burst with SLVERR. A sweep piece that is to merge into it marks the
line not present, and every sweep entry drops its binding and looks its
line up again in entry order, so that the piece misses and fills the line
anew. The line's error flag stays for the reads and writes still bound to
the old way, which is a victim again once they have fetched or merged. No
sweep entry holds a way while the piece waits, so the replay's misses find
one as soon as reads and writes release it. A fill for an access keeps to
one read, so a check line that DRAM keeps failing cannot hold an access.
The sweep's fill is repeated while DRAM fails it, and holds the sweep, the
writes behind its watermark and a drain as a sweep read error does.

Sweep
~~~~~

The sweep encodes one enabled region at a time. Before it starts, the
register file reads the region's descriptor words through the table access
path. The sweep reads the region in pieces from base to limit with its own
four entries, computes the check bytes with its own two encoders and merges
them into the check lines. It issues a piece only when no read waits at
allocation, fewer than half of the read entries are live, no live write to
that piece is in flight and no drain is in progress. Pieces merge strictly
in address order. The watermark is the address of the oldest piece not yet
merged, or of the next piece to issue when none is in flight, and it moves
in the cycle of the merge. A write that waits on that piece sees the move
one cycle later through its registered compare and is then allocated as
checked. The oldest piece in flight and the fact that the last piece has
been issued are kept in registers, so neither the watermark compares nor
the issue decision contains a 26-bit magnitude compare. Once the last piece
is issued and merged, every piece of the region counts as below the
watermark, which also covers a region that ends at 2^32, where the next
piece wraps to 0.

A piece whose read DRAM answered with an error in any beat is not merged,
since its check bytes would protect data that the sweep never got. When it
is the oldest piece in flight, its read is issued again with the same ID
ahead of new pieces, under the same room rule as a new piece but not the
drain's hold, until all four beats return without error. A sweep that is
stopped merges each remaining piece with no byte written, which frees the
piece's binding in the cache whatever its read returned. The sweep stays sweeping in
the cycle in which it raises done, and the register file sets the region's
protected bit at the end of that cycle, so every lookup sees the region as
sweeping or protected.

Manager port
~~~~~~~~~~~~

The manager port holds small queues whose heads drive the AR, AW and W
channels, and registers R and B on the free clock. AR takes fills first,
then read-modify-write reads, live reads and sweep reads. The write path
orders AW itself, a write-back before a live write, and W follows AW order.
R and B are routed by ID. The R ID is decoded into one-hot selects of the
live read entry or the read-modify-write entry before the R port register,
so the read path never decodes an ID.

.. list-table::
   :header-rows: 1

   * - ID bit 5
     - ID bits 4:0
     - AR and R
     - AW and B
   * - 0
     - entry index
     - live read piece of that read entry
     - live write piece of that write entry
   * - 1
     - 0 to 23
     - read-modify-write read of write entry n
     - unused
   * - 1
     - 24 to 27
     - fill of slot n - 24
     - write-back of slot n - 24
   * - 1
     - 28 to 31
     - sweep read of sweep entry n - 28
     - unused

Register file and table access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register map is given in *Interface of the inline ECC engine*, section
Register map. The registers live in ``iecc_regs`` on the core clock. The
register port ``iecc_reg_port`` on ``reg_clk`` only carries the handshake
across.

An accepted request loads the held write enable, address and write data,
which have no reset, and raises a request level toward the core. The port
accepts a request only while its synchronized copies of the core's busy and
acknowledge levels are both low. The core synchronizes the request level,
samples the held fields on its rise and carries out the access. A control
register access raises the acknowledge at the third core edge after the
synchronized request rises, and ``reg_ack`` then rises five ``reg_clk``
cycles after the edge that first samples ``reg_req`` high. A table access
is passed to the lookup as ``tab_valid`` with its write enable, address and
data. It waits at most two cycles for its slot once offered, and is offered
only after any descriptor read that the sweep has started. It returns
``tab_done`` with the read data four edges after it was granted, so a table
access takes about one ``reg_clk`` cycle more than a control register. The
core then raises its acknowledge level with the read data held, and lowers
it after the synchronized request level has fallen. Busy is high from the
request being seen until the acknowledge is low again. Every crossing is a
two-stage synchronizer or data held stable until its synchronized level is
seen, and the wire between the domains is bounded to one core period.

The table decode takes 0x400 to 0x4FF for the descriptors and 0x800 to
0xBFF for the granule map. Every address that the register map does not
list, including 0x500 to 0x7FF, reads 0 and ignores writes.

The read path reports each corrected or uncorrectable word, with its address
and syndrome, in the order the decoders see them, and ``iecc_regs`` updates
the counters, ERR_ADDR, ERR_INFO and IRQ_STATUS. From release 1.2 an
uncorrectable or DRAM error record is held until software clears its
interrupt bit (section Release 1.2, the held error log). The interrupt level
is synchronized to ``reg_clk`` before ``reg_irq``.

Hazard and ordering rules
-------------------------

The tracker and the check cache keep the following rules, in which P is a
piece.

.. list-table::
   :header-rows: 1

   * - No.
     - Rule
   * - H1
     - A read of P waits at allocation while a live write to P has all its
       final data buffered and is not complete. A write is complete when its
       manager B has arrived and its check bytes are merged (a pass-through
       write at its B). Reads see a write turn final one cycle late, and the
       write's AW waits for the same view, so a read allocated in that cycle
       is always among the reads that the write follows (H3).
   * - H2
     - A read of P does not wait for a live write to P whose final data is
       not yet all buffered. That write then follows the read.
   * - H3
     - A write of P is allocated without waiting. It follows every read of P
       allocated before it, as well as those of H2. Its manager AW waits
       until every earlier write to P is complete and every read that it
       follows has its last beat in the buffer, and its merge waits until
       every such read has its check bytes. No write waits for a read to be
       decoded.
   * - H4
     - The check fetch and the DRAM read of a read-modify-write of P both wait
       until every earlier write to P is complete.
   * - H5
     - A write's manager AW is sent only with all its final data buffered,
       after any read-modify-write merge, and in entry order.
   * - H6
     - The mode of a piece is set in the allocation cycle and again in every
       cycle that the piece waits there, from the present region state and
       watermark compares registered one cycle earlier.
   * - H7
     - A write to a piece that the sweep has issued and not merged waits. It
       is allocated as checked once its registered compare sees the
       watermark past the piece, one cycle after the merge moves it.
   * - H8
     - The sweep issues a piece only when no live write to it is in flight,
       and merges pieces in address order.
   * - H9
     - Every checked read looks up its tag once it is allocated, and every
       checked write once all its beats are buffered. A piece never reuses
       another piece's lookup result.
   * - H10
     - A write holds no way before its own lookup. A read miss that finds no
       free way is retried in a class of its own and holds up neither the
       lookups nor the check fetches of younger reads. A write or sweep miss
       that finds none holds up the younger lookups of its own class.
       Manager AWs, read-modify-writes and sweep merges go in entry order,
       so a younger entry that took a way first would hold it while it
       waits behind the older one, which can deadlock. The
       first miss that waits reserves its set, so it takes the first way
       that frees there. Each read keeps its check bytes in its own entry, so
       fetches need no order, and write merges go oldest ready first in any
       order.
   * - H11
     - A line is pending from its miss until its fill is written. Lookups
       that find it pending join the fill.
   * - H12
     - The victim of a miss is never pending and never held by a live entry
       that still has to fetch from it or merge into it.
   * - H13
     - A fill waits for the B of a write-back of the same line, and its AR is
       sent only once its victim's four rows are in the write-back slot.
   * - H14
     - Port 1 of a check data macro never reads the row that port 0 writes in
       the same cycle. A register table access and a tag write each take a
       lookup slot.
   * - H15
     - Reads, and writes, are allocated and freed in order in their own
       direction. Each manager ID has at most one transaction outstanding.

Reads are decoded and returned in order, so a read that waits for a way
holds up the data of every younger read. Rules H2, H3, H9 and H10 keep every
way-holding entry independent of that order. A way is held only by entries
that wait for DRAM, a fill, or a lookup and fetch that no older read miss
can block, and no write holds a way while its data is outstanding. Reads
therefore progress whatever the write data waits for, including write data
that a manager sends only after its own reads return.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check these rules (``make model``). The message model
runs two subordinate requests (reads, full and partial writes, and a copy
write whose data follows its own source read) over two read and two write
entries, two sweep entries, one write-back slot and one set of two ways
shared by three lines in two regions, with a DRAM that completes different
IDs in any order and a region disable at any time. It checks that at most
one write per piece is between its AW and its completion, that no two ways
hold one line, that every decode and read-modify-write sees check bytes of
the same data, that check bytes match DRAM whenever the engine is quiet,
that nothing is written to a disabled region's carve-out, that writes to a
piece land in order, and that every run can finish. The pipeline model
runs the tag lookup cycle by cycle, with the tag SRAM, the state flops, the
bypass and the tag write slot, for up to four pieces over three entries,
and checks that one way holds each line, that the victim is never pending
or in use, that no piece uses a way holding another line, and that every
piece completes.

The models leave out multi-piece bursts (cut in the reference model), bit
errors, poisoning and DRAM error responses, more than two regions, the
queued state and re-enabling, core reset and the register port, data port
conflicts other than one fetch, merge or fill per cycle, and sizes above
two entries per direction. Each rule that a model showed to be needed has a
variant that puts the old rule back and must fail: ``lookup`` (H9, H10),
``fetch`` (H4), ``drain`` (the drain order below), ``queue`` (separate
queues), ``sweep`` (H8), ``flush`` (the flush before DISABLE_DONE),
``early-aw`` (H5), ``per-line`` (H9) and ``bypass`` (the bypass depth).
The loop of H3 and H10 in which writes wait for younger reads behind an
older miss needs more read entries than the message model has, and no
testbench test covers it yet.

Pipelines
---------

Address pipeline
~~~~~~~~~~~~~~~~

Step A\ *n* ends at rising edge E\ *n*.

.. list-table::
   :header-rows: 1

   * - Step
     - Action
   * - A0
     - AR or AW loaded into the subordinate port's skid register (two deep,
       registered ready, free clock)
   * - A1
     - round robin among AR and AW (each with a credit) and table access;
       granule map address sampled at E1
   * - A2
     - granule entry registered in the wrapper
   * - A3
     - region number to both descriptor ports; region, MAPPED and PRIVATE
       registered at E3
   * - A4
     - descriptor words registered in the wrapper
   * - A5
     - bounds, region result and offset; first piece loaded into the piece
       register at E5, with its hazard and watermark compares
   * - A6
     - mode, hazards and allocation; manager AR loaded into the manager
       port's AR queue, whose head drives the port, at E6

Later pieces of a burst skip A0 to A5 and are offered every other cycle. A
checked read's tag lookup (T0 to resolve) starts a cycle or more after
allocation, when its class pointer reaches it.

Read data pipeline
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Action
   * - R0
     - manager R beat loaded into the port register (free clock), with its
       ID decoded into one-hot entry selects
   * - R1
     - beat written into the read buffer, or passed into the decode stage
       when it is the next beat to leave; the beat's check bytes taken from
       its entry. Read-modify-write beats take the stage first, with the
       check bytes of their write entry.
   * - R2
     - syndromes of both 64-bit words registered in the decoders (pass beats
       through a plain register)
   * - R3
     - correction, response code and error record, registered at E3
   * - R4
     - beat loaded into the subordinate R queue (five deep), whose head
       drives the port

The drain sends a beat into R1 only while the R queue and the beats in R1
to R3 together hold fewer than five, so the pipeline never stalls on
``s_axi_rready`` and keeps one beat per cycle. The R1 payload registers load
the head entry's next beat in every cycle that the head entry is live, and
only their valid bit follows the drain decision, which keeps that decision
off the enables of about 220 flip-flops.

Performance budgets
-------------------

Latency
~~~~~~~

The figures are counted as *Interface of the inline ECC engine*, section
Performance, defines them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Planned
     - Measured
     - Path
   * - address latency
     - 7
     - 6
     - 6
     - A0 to A6, with two dependent SRAM reads (A1 to A2, A3 to A4)
   * - read latency
     - 5
     - 4
     - 4
     - R0 to R4, with the check bytes already in the entry

The measured figures come from the workload run of the testbench
(``+test=workload``) on the current RTL.

The read latency holds when the check bytes reach the entry before the
first data beat. A hit brings them there about nine cycles after allocation,
against the 34 cycles from allocation to the first beat with the workload's
memory. A write's AW leaves only after its last beat is in the buffer, so
write address latency is longer, and no target applies to it.

Throughput
~~~~~~~~~~

At one beat per cycle, each direction needs one piece every four cycles.
The piece register offers one every two cycles, and the two directions
together need one tag lookup every two cycles, within the tag pipeline's
one per cycle. The lookup serves one burst per cycle, alternating AR and AW
under load, so every burst of two beats or more keeps its direction's
lookup share.

Check misses cost manager bandwidth. With *m* fills per piece, a read stream
carries 4 + 4\ *m* manager beats for every 4 data beats and reaches
1 / (1 + *m*) beats per cycle. A write stream pays the same for its dirty
write-backs on W, while its fills use the otherwise idle R channel. A
sequential protected stream misses once per check line, *m* = 1/8, so it
moves 32 data beats in 36 cycles, exactly 8 in 9. Every other cycle must
therefore be free of bubbles. Full rate needs every line of the working set
in the cache, which covers 128 lines, or 64 KB of protected data.

An entry is held from the edge that allocates it to the edge that frees it.
With memory latency *L* (first R beat after the AR handshake, and B after
the last W beat), the stages of the RTL give the following lives for
4-beat pieces. They are estimates, and the workload measures the rates at
*L* = 32.

.. list-table::
   :header-rows: 1

   * - Entry
     - Counted stages
     - Life
   * - read
     - 1 to the AR handshake, *L*, 3 more beats, 1 into the decode stage
     - *L* + 5
   * - write
     - 4 for the beats to reach the buffer, 2 to see them final and push
       the AW, 1 to the AW handshake, 2 through the W register and queue,
       4 W beats, *L*, 2 to register B, 2 to merge
     - *L* + 17

A direction keeps full rate while 4 ``OUTSTANDING`` is at least its life,
and reaches 4 ``OUTSTANDING`` / life beyond that. Writes bind first.

.. list-table::
   :header-rows: 1

   * - ``OUTSTANDING``
     - Full rate up to *L*, reads and writes
     - Rate at *L* = 60, reads and writes
     - Buffer flip-flops
   * - 8
     - 27 and 15
     - 0.49 and 0.42
     - 8,768
   * - 14
     - 51 and 39
     - 0.86 and 0.73
     - 15,344
   * - 16
     - 59 and 47
     - 0.98 and 0.83
     - 17,536
   * - 24
     - 91 and 79
     - 1.0 and 1.0
     - 26,304

At the workload's 32 cycles a write needs 13 entries and a read 10 for hits.
A stream needs a little more, because each fill delays the decode of the
first piece of its line by a few cycles. One entry holds one piece whatever
its length, so single-beat pieces are bound by the entries, at
``OUTSTANDING`` / (*L* + 2) for reads and ``OUTSTANDING`` / (*L* + 11) for
writes (0.41 and 0.33 at 14 entries and 32 cycles), and by the piece
register at 0.5. The rate figures of the interface are defined on whole
64-byte pieces.

The workload run measures the rates at *L* = 32 on the current RTL, in beats
per cycle.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Goal
     - Reads
     - Writes
   * - hits, reads and writes together
     - 1.0 each
     - 1.000000
     - 1.000000
   * - one sequential stream with fills
     - 0.888888
     - 0.888889
     - 0.888889
   * - short unaligned bursts (2 beats, two single-beat pieces)
     - none
     - 0.390000
     - 0.049167

The short read figure is close to the entry bound of 0.41. The short write
figure is far below the bound of 0.33, which assumes independent pieces.
Each short burst of the workload ends in the 64-byte piece where the next
one begins, and a write's AW waits until the earlier write to its piece is
complete (H3), that is until its B and its merge. The writes therefore go
one at a time. Letting writes to disjoint words of one piece overlap would
need their dependencies to be taken again when the strobes arrive, and the
RTL does not do it.

A sweep of the workload run over memory latency measured the lives
(*Memory latency and OUTSTANDING* in the run records). A hit read lives
*L* + 6 cycles and a hit write *L* + 17, and an entry is allocated again
one cycle after its release at the earliest, so a direction keeps *R*
beats per cycle while *R* / 4 x (life + 1) is at most ``OUTSTANDING``. With
``OUTSTANDING`` = 14 the goals of the 32-cycle workload hold up to a memory
latency of 49 cycles for hit reads and 38 for hit writes (against the
estimates of 51 and 39 above), 37 for the write stream and 32 for the read
stream, whose pieces already live 62 cycles at 32 because of the fills.
The tracker depth limits all four. Sixteen entries hold every goal to 40
cycles and 24 entries to 60. The goals stay those of the 32-cycle memory.

Special cases
-------------

Errors
~~~~~~

The response codes are given in *Interface of the inline ECC engine*,
section Response codes. A decoder flags a single-bit error when the syndrome
equals one column of the check matrix, and an uncorrectable error for any
other non-zero syndrome. Poisoned check bits are the encoded byte XOR 0x03.
An error piece (private granule or unsupported burst) returns its SLVERR
beats through its read entry with zero data, or takes and drops its write
data, and never reaches the manager port.

A read beat that DRAM returns with an error is not counted in CE_COUNT or
UE_COUNT. It keeps the DRAM code and is logged as a DRAM error at the
address of its piece's first beat. A read-modify-write decodes and logs only
the words that it merges, and a DRAM error on its read poisons those words
and makes the write return SLVERR. Old check bytes from a line whose fill
failed do the same, but the words are not logged again, because the fill
error was logged already. Fill and write-back errors are logged at the
check line's address with region 0, and a sweep read error with FROM_SWEEP
and the sweep's region.

Region enable, disable and flush
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setting a bit of REGION_ENABLE queues the region, and the sweep takes queued
regions in increasing number when it is free. Accesses to a queued region
pass through. When the watermark passes the region's end, the region is
protected, its REGION_PROTECTED bit is set and SWEEP_DONE is raised.

Clearing a bit of REGION_ENABLE for a region that is not off, or setting
CTRL.FLUSH, starts a drain, during which STATUS.DRAINING is 1:

#. New write requests are held at the subordinate port, while read
   requests are still accepted. The sweep issues no new piece, and a sweep
   of the region being disabled is stopped. Sweep pieces already issued
   complete and merge, and a piece that DRAM answered with an error is
   read again first. Those of a stopped sweep merge with no byte written.
#. Once every accepted write is complete, read requests are held as well.
#. Once every read and sweep piece is complete, the cache writes back every
   dirty line, waits for every write-back's B, and then invalidates all 128
   lines.
#. The region is set off and DISABLE_DONE is raised. From here on the engine
   never writes to that carve-out. A flush changes no region, and a sweep
   that it paused goes on. A clear or a flush written in this cycle is kept
   and starts the next drain in the cycle after.

Reads stay open until the writes are done, because a manager may send the
data of an accepted write only after its own reads return. Holding those
reads at once would hang the drain.

The write-back walk of step 3 looks at one line in each cycle. At a dirty
line it takes a tag pipeline slot for the write-back and then waits five
cycles, until the resolution has marked the line clean, before it looks
again. A drain of an idle engine whose cache holds no dirty line therefore
holds read requests (``s_axi_arready`` low) for the 128 steps and the few
cycles of the drain states, at most 136 cycles.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer of their own clock. In ``test_mode`` the
synchronizers are bypassed and the reset ports act directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n``
     - port registers' valid and ready state, lookup pipeline, queues and
       credits, every tracker, fill and sweep entry, cache valid, dirty,
       pending and fill-error bits, region and global enables, error log and
       counters, the core's request synchronizer, busy and acknowledge
     - SRAM contents, data buffers and payload registers, which carry no
       control, and the read data held for the register port
   * - ``reg_rst_n``
     - request and acknowledge state of the register port; its copies of the
       core's busy and acknowledge levels are set to 1
     - held write enable, address and write data, and ``reg_rdata``

A core reset alone abandons every transaction on both AXI ports (the
environment resets the scheduler's side with it). A register request that
the port has passed on is still held, so the core sees its request level
rise again after its reset and carries the access out then. A register port
reset alone leaves the core running. An access that the core has started is
finished, but its acknowledge is not passed on. The port's copies of busy
and acknowledge leave reset at 1, so the port accepts no request until the
core's own levels have crossed and shown that access finished. This keeps a
new request from taking the acknowledge of the old one.

The minimum lengths are those of *Interface of the inline ECC engine*,
section Minimum reset lengths, and follow from these paths:

* ``rst_n``, 4 ``clk`` cycles. The assertion clears the core at once. The
  release passes two synchronizer stages, and one cycle of margin on each
  side of the asynchronous edge makes the pulse span both stages at any
  phase. The register port needs no notice, because it only sees busy and
  acknowledge fall.
* ``reg_rst_n``, 8 ``reg_clk`` cycles (400 ns). A request can reach the
  core's request synchronizer just before the port reset clears it. The core
  then raises busy within 3 ``clk`` cycles (one to align and two stages),
  and busy reaches the port's synchronizer output within 3 ``reg_clk``
  cycles. The sum is 37.5 + 150 = 187.5 ns, under 4 ``reg_clk`` cycles. The
  port's copies of busy and acknowledge hold 1 through the reset and for two
  edges after it, so from 4 cycles on the port cannot accept before the
  core's real levels arrive. The specified 8 cycles double that.
* Both together, 8 ``reg_clk`` cycles, the longer of the two. The core
  clears busy and acknowledge at once, and the port reads them low two
  ``reg_clk`` edges after its release.

The RTL's immediate assertions (the same-word check of the SRAM wrappers and
the overflow checks of the credits and queues) are checked only while the
``rst_n`` pin is high, and the pin is passed down to them as
``external_rst_n``. The synchronized core reset acts only at the first
``clk`` edge, because the pin is low from time zero with no falling edge, so
from a random start state the units would otherwise judge undefined requests
at that edge. No logic reads this copy of the pin, and synthesis removes it.

Clocking
--------

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional (``func``)
     - Scan shift (``shift``)
     - Domain
   * - ``clk``
     - 12.5 ns
     - 40 ns
     - everything except the register port
   * - ``reg_clk``
     - 50 ns, asynchronous to ``clk``
     - 40 ns
     - ``iecc_reg_port`` and its synchronizers

In ``func`` the pins ``scan_en`` and ``test_mode`` are 0, and in ``shift``
both are 1. Chains 0 to 15 shift on ``clk`` and chain 16 on ``reg_clk``.
Every flip-flop is on a chain of its own clock, so no lockup latches are
needed.

The constraints hold these exceptions, each with its reason beside it in
the SDC:

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_max_delay 12.5 -ignore_clock_latency`` each way between
       ``clk`` and ``reg_clk``, and ``set_false_path -hold`` between them
     - both
     - the clocks have no fixed phase; every crossing enters a two-stage
       synchronizer or is held data sampled after one, so only the wire and
       gate delay is bounded, to one core period
   * - ``set_false_path -setup -from scan_in*``
     - ``func``
     - the scan inputs reach only scan data pins, which the flops ignore
       while ``scan_en`` is 0; equivalence with ``scan_en`` at 0 shows that
       no register takes its next state from them
   * - ``set_false_path -setup -to scan_out*``
     - ``func``
     - the scan outputs show a chain's last flop, which has no meaning
       outside shift mode

Hold stays timed on the scan ports in ``func``, and ``shift`` times both
setup and hold on them.

Clock gates
~~~~~~~~~~~

Each unit has one ``iecc_clock_gate`` (``sky130_fd_sc_hd__sdlclkp_4``) at the
first branch of the ``clk`` tree, with ``scan_en`` as its test enable. A
gate is open while its unit holds work, while work arrives for it, and
throughout a core reset, so that every register sees clock edges while the
reset is held.

.. list-table::
   :header-rows: 1

   * - Gate
     - Unit
     - Enable, besides the core reset
   * - ``u_sub_gate``
     - subordinate port
     - responses held, a read beat arriving for it, or any live piece
   * - ``u_lookup_gate``
     - lookup
     - a lookup or table access in its pipeline, an AR, AW or table request,
       or any live piece (its credits return as the tracker pops)
   * - ``u_tracker_gate``
     - tracker
     - any live piece or queued burst, or a lookup result
   * - ``u_cache_gate``
     - check cache
     - a lookup, slot or flush in progress, a read waiting at allocation, a
       write piece being offered, the sweep busy, a sweep merge or a
       read-modify-write fetch
   * - ``u_read_gate``
     - read path
     - a live read or a beat in its pipeline, a manager R beat, check bytes
       arriving, or a read waiting at allocation
   * - ``u_write_gate``
     - write path
     - buffered data, a read-modify-write or AW in progress, a
       read-modify-write beat about to be merged, a write piece being
       offered, or a write-back AW
   * - ``u_sweep_gate``
     - sweep
     - a region sweeping, armed or finishing, or a sweep start
   * - ``u_mgr_gate``
     - manager port
     - a request in its port registers, a fill or read-modify-write AR, any
       live piece, or the sweep, write path or cache busy
   * - ``u_regs_gate``
     - registers
     - a register request, a table access, a drain, or an event to log

The subordinate port's AR, AW and W skid registers, the manager port's R
and B registers and the core's register request synchronizer stay on the
free clock, because they must see an arriving valid. Buffer rows, slot
buffers and port payload registers load only with their own enables, so
that synthesis infers a gate for each, driving at most about 40
flip-flops. The cache's state bits sit behind the check cache's gate.

A unit gate's clock arrives early, about 0.7 ns after the pin at the slow
corner, while the registers that compute its enable are clocked about 3 ns
later, so an enable has about 9.5 ns. The core reset term of the enables
comes from the reset synchronizer, whose output also drives thousands of
reset pins through a long chain of buffers; its logic inputs, the enables
among them, are therefore driven by a buffer of their own from the reset
bypass multiplexer.

Idle power
~~~~~~~~~~

At idle the unit gates are closed, and only the trunk, the free-clock
subtree and a few hundred handshake, synchronizer and control flip-flops are
clocked, against every flip-flop at full load. The budget is idle
standard-cell power at most 15% of full load, measured on the workload's
idle window.

Tree and trunk rule
~~~~~~~~~~~~~~~~~~~

The ``clk`` pin is in the south edge at the gap between ``u_check_data2``
and ``u_check_data3``. An inverter beside the pin drives the trunk north
through the gap to the root, 700 um above the core's south edge, in the
central band just above the mouth of the gap. The root is placed low rather
than at the centre, so that the registers of the south strip are not reached
by way of the centre and back. At the root, ``clkinv_8`` root inverters, one
for every 16 loads, drive the unit gates, their copies and the free clock's
head buffer (``clkbuf_16``). Each unit gate is copied once for every three
heads that its unit needs, the copies sharing the gate's enable and test
enable, and the free clock's head buffer once for every four heads. A gate
copy serves heads whose loads lie in one direction, and it stands with them
60 um out from the root in that direction, so that the double-width trunk
wires leave the root over a ring rather than from one point.

Below each unit gate the tree is built from its loads upward. A row gate is
copied once for each group of its flip-flops that lie near each other, so
that each copy drives at most 0.045 pF of flip-flops and wire directly.
Flip-flops and macro clock pins on a unit gate's own output get a leaf
buffer (``clkbuf_4``, ``_8`` or ``_16`` by load, at most 0.14 pF) in the
place of a row gate. The copies and leaf buffers are grouped by place under
region inverters (``clkinv_16``, at most 0.20 pF each), and the region
inverters under upper inverters (at most 0.30 pF). Beyond 1 mm from the
root both limits are cut to 0.45 of these, so that the latest ways get the
faster stages. Head buffers (``clkbuf_16``, at most 0.20 pF) stand beside
the gate copies and drive the upper inverters. Upper inverters that no head
can reach are grouped by place, and each group shares a chain of
``clkinv_16`` repeaters in pairs, spaced evenly on the way so that each
drives at most 0.18 pF, since an inverter covers the same reach faster than
a buffer. Every way from the pin then passes the same cells: two trunk
inverters, a gate, a head, an upper and a region inverter and the leaf
driver, with one or two repeater pairs on the far ways. The count of
inverters on every way is even.

Balancing delay cells go only on early branches. The tree is first built,
and a buffer or gate below the trunk whose edge at its loads is over 0.33 ns
at the slow corner, or over 0.20 ns at clock pins, is doubled. The latest
arrival at the slow corner with the aging derate is then taken, and a branch
whose whole subtree arrives more than 0.45 ns before it gets delay cells,
from the top down, up to 0.10 ns before it. The way that sets the insertion
therefore carries none, and a branch that proves a little slow after routing
does not become a new latest way. The same rule runs again after the tree
stage's repairs. After routing, the ECO round reads the register clock edge
at ss on the extracted wires and gives each gate copy or leaf buffer whose
registers see more than 0.22 ns a twin on the same input, enable and test
enable for half of its registers. The edge at ss was 1.53 to 1.86 times the
edge at tt, so the twins keep the tt edge under 144 ps against the
sign-off's 150 ps (*Release sign-off*, section Fix).

Every net from the pin to the row gate copies and leaf buffers, and any
other net that feeds a tree cell, is a trunk net. Trunk nets are routed on
met3 and met4 with a rule of double width and double spacing (0.6 um and
0.6 um). Only the nets from the copies and leaf buffers to the clock pins
are routed at default width. The router writes a trunk net's wire at the
default width wherever it cannot keep the rule when it routes that net, and
the timing ECO's reroutes take some trunk wire over met1 and met2. The
flow's last stage then widens every narrow segment where the rule fits as
it lies (section Release 1.3, the trunk rule by metal alone, where the
stage was first made). The clock check measures the rule on the final
layout at every corner, on the trunk nets of both clocks. It counts the
segments over 2 um at default width on met3 and met4, the segments over
2 um off met3 and met4, and the shapes of other nets within the rule's
spacing of trunk wire, and it fails on any of them.

The ``reg_clk`` tree is built by the tree stage's own command, two buffer
levels deep and without gates. Its two trunk nets, from the pin to the leaf
buffers, take the trunk rule after the tree stage and are held to met3 and
met4 like those of ``clk``.

.. list-table:: The ``clk`` tree of the hand-off layout
   :header-rows: 1

   * - Item
     - Count
   * - register and macro clock pins
     - 31,407 and 14
   * - tree pins, trunk nets
     - 58,067, 5,342
   * - root inverters, unit gate copies, clock gates in all
     - 6, 70, 7,814
   * - repeaters, upper, region and head inverters, leaf buffers
     - 592, 457, 909, 249, 246
   * - balancing delay cells
     - 3,041

The pins, tree pins and trunk nets come from the clock check of release 1.7
(*Release 1.7*, section Clock check), and the cells from the names that the
tree stage gives them in the same layout.

Stage budget
~~~~~~~~~~~~

Insertion delay and skew are measured from the ``clk`` pin to every register
and macro clock pin, at every corner and mode, and the slow corner binds.
The budget below was set for the farthest sinks, the registers of the
lookup's table access and the port 0 clock pins of ``u_granule_map`` and
``u_descriptor`` in the north strip, about 3.3 mm of wire from the pin, at
ss_100C_1v60 with the aging derate, from the kit's Liberty tables and
0.26 pF of wire per mm. It keeps 0.2 ns of the 3.5 ns limit for routing,
and the skew aim is 0.45 ns against the limit of 0.6 ns. The built column
is the latest way of run 20, the first release build of this tree, read on
the clock check's extraction (*Third whole sign-off*, section Clock tree
against its budget).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Load and reach
     - Budget (ns)
     - Built (ns)
   * - port driver, trunk and root
     - the constraints' ``buf_4``, ``clkinv_16`` beside the pin,
       ``clkinv_8`` root inverter
     - one pin inverter 20 um away, then 0.7 mm of double-width met4 and
       the root inverters (0.25 pF), then 0.10 pF
     - 0.70 (0.15, 0.30 and 0.25)
     - 0.82
   * - unit gate copy
     - ``sdlclkp_4``
     - three heads, 0.045 pF
     - 0.45
     - 0.50
   * - head
     - ``clkbuf_16``
     - 0.22 pF, 0.7 mm
     - 0.50
     - 0.49
   * - repeaters
     - ``clkinv_16`` in pairs
     - 0.22 pF and 0.7 mm each
     - 0.65, one pair
     - 1.05, two pairs
   * - upper and region
     - ``clkinv_16``
     - 0.18 pF and 0.12 pF
     - 0.55 (0.30 and 0.25)
     - 0.33
   * - leaf driver
     - row gate copy ``sdlclkp_4``
     - 0.045 pF of flip-flops
     - 0.45
     - 0.41
   * - total
     -
     -
     - 3.30
     - 3.60

The tree departs from the budget at the repeaters and the trunk. Its latest
sinks are the far ends of the read and write buffers, 2.0 mm of wire from
the ring, which need two repeater pairs rather than one at the 0.18 pF that
keeps the edges under 0.40 ns after routing. The pin inverter drives
0.26 pF of trunk and six root inverters, so the trunk and root take 0.12 ns
more than budgeted. The far groups' upper and region inverters, held to
0.45 of their loads, come in 0.22 ns under budget and do not make that up.

Insertion and the trunk rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the hand-off layout insertion is 3.526 ns at ss_100C_1v60 against the
specification's 3.5 ns (1.934 ns at tt, 1.310 ns at ff), with
0.479 ns of skew, and 515 of the 5,344 trunk nets of both
clocks keep 1,118 narrow segments, 52 nets run 205 um off
met3 and met4, and 2,667 shapes of other nets lie within the rule's
spacing (the clock check of release 1.7 in run 54 of *Runs*). The two
``reg_clk`` trunk nets keep the rule. Release 1.3's layout of release 1.2's
netlist had 3.588 ns, 532 narrow nets and 5,904 shapes. The latest sink is
``u_lookup.u_descriptor.p0_rdata[5]`` in the north strip, beside the descriptor table's port 0 pins. On the tree as built, before balancing, the latest sinks of the
read buffer, the write buffer and the north strip arrive within about
0.1 ns of each other. Insertion is limited by the repeater pairs of the far
ways and by the two ``sdlclkp_4`` gate levels, and routing adds about
0.07 ns to the tree stage's estimate. The trunk rule is limited by the
crowding of double-width nets round the root, where the gate copies, heads
and their delay cells meet, and by pin approaches. The structures, stages
and layouts tried against both are recorded in *Clock trunk rule and
insertion delay*, *Clock tree built to a stage budget*, *Clock tree round a
shared distribution*, *Trunk rule of release 1.3*, *Release 1.4 stage*,
*Release 2.0 stage*, *Release 1.6* and *Release 1.7*.

Floorplan
---------

Area
~~~~

The macro sizes are those of the kit's LEF views.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um²)
     - Count
     - Total (um²)
   * - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - 455.30 x 446.46
     - 203,273
     - 1
     - 203,273
   * - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 479.78 x 397.50
     - 190,713
     - 2
     - 381,425
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 683.10 x 416.54
     - 284,538
     - 4
     - 1,138,154
   * - all
     -
     -
     - 7
     - 1,722,852

The first estimate of the standard cells, with scan flip-flops, is 0.80 mm².
The two data buffers are its largest known part. They hold 4 ``OUTSTANDING``
beats each, of 130 bits (read) and 144 bits (write), which gives 1,096
flip-flops per entry, or 17,536 at the 16 entries first planned, which take
0.461 mm² as ``sdfxtp_1`` (26.28 um²) before their selection logic. The rest
of the estimate is an allowance until first synthesis.

Utilization is standard-cell area plus macro area over core area. At 44% the
core needs (1.723 + 0.80) / 0.44 = 5.734 mm², which at 3:2 is 2,933 by
1,955 um. It is rounded up to 2,940 by 1,960 um and then to whole sites
(0.46 um) and rows (2.72 um), giving 2,940.32 by 1,961.12 um (721 rows),
5.766 mm² and 43.8%. The die adds a margin of 10 um, rounded up to whole
sites and rows (10.12 um at the sides, 10.88 um at top and bottom), for
2,960.56 by 1,982.88 um. The flow recomputes the outline from each
synthesized netlist in the same way, with the tap cells counted, until it is
fixed at RTL freeze.

Bands and macros
~~~~~~~~~~~~~~~~

Coordinates are in um from the core origin, for the outline of the first
estimate and for the placed outline of the latest flow run (see Differences
from the planned figures). A larger netlist enlarges the core at 3:2. The
macros keep their x positions, the central band grows taller, and the north
row and strip move up with the top edge.

.. list-table::
   :header-rows: 1

   * - Band, south to north
     - Planned height
     - At the estimated outline
     - At the placed outline
     - Contents
   * - south strip
     - 60
     - 0 to 63.28
     - 0 to 63.28
     - port 0 logic of ``u_check_data1`` to ``u_check_data3``; clock, reset
       and scan pins
   * - south row
     - 417
     - 63.28 to 479.82
     - 63.28 to 479.82
     - ``u_check_data1``, ``u_check_data2``, ``u_check_data3``
   * - central band
     - 936
     - 479.82 to 1,413.36
     - 479.82 to 1,565.16
     - ports and their registers at both ends, lookup and tracker in the
       west, read and write data paths along the band, check cache logic
       beside the macro gaps
   * - north row
     - 447
     - 1,413.36 to 1,859.82
     - 1,565.16 to 2,011.62
     - ``u_granule_map``, ``u_descriptor``, ``u_check_tag``,
       ``u_check_data0``
   * - north strip
     - 100
     - 1,859.82 to 1,961.12
     - 2,011.62 to 2,116.16
     - register port and ``reg_clk`` logic, port 0 logic of the north row

Macro top edges are put on a 6.9 um grid offset by 0.8 um, which moves the
south row up by 2.82 um and the north strip's lower edge down by 0.18 um
from the planned heights. The south row is placed with orientation R0 and the
north row mirrored (MX), so the data and clock pins of port 1 face the
central band and those of port 0 face the outer strip.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - x (west to east edge)
   * - ``u_check_data1``
     - R0
     - 59.80 to 742.90
   * - ``u_check_data2``
     - R0
     - 892.86 to 1,575.96
   * - ``u_check_data3``
     - R0
     - 1,725.92 to 2,409.02
   * - ``u_granule_map``
     - MX
     - 220.00 to 675.30
   * - ``u_descriptor``
     - MX
     - 825.70 to 1,305.48
   * - ``u_check_tag``
     - MX
     - 1,455.90 to 1,935.68
   * - ``u_check_data0``
     - MX
     - 2,086.10 to 2,769.20

Neighbouring macros are 150 um apart. The macros block met1 to met4, so
every signal that crosses a row goes through these channels or round the
row's ends, and the channels carry soft placement blockages. Each macro has
a 10 um halo, and the central band's cells run from 489.82 to 1,403.36. A
channel holds about 320 met2 and 160 met4 tracks. The first floorplan had
60 um channels, and global routing found the channel between
``u_descriptor`` and ``u_check_tag`` the most crowded place of the die (116
to 135% of what detailed routing can fill), since the register port and the
north row's port 0 logic reach the central band through it; at 150 um it is
no longer among the crowded places (*Clock tree built to a stage budget*,
section Placement).

The kit's macros do not put all of a port on one edge. ``dout``, ``din``,
``wmask`` and ``clk1`` are on the long edges as the orientation intends, but
``csb0``, ``web0``, ``clk0`` (except on the 32x256 macro) and most of
``addr0`` are on the west edge, and ``csb1`` on the east edge. ``addr1`` is
spread over the port 1 edge, the east edge and, on the 32-bit macros, the
port 0 edge (bits 8:7 of the 32x512 and 7:4 of the 32x256). These pins are
reached through the channels. In the north row the port 0 edge faces north,
so the descriptor's region number bits are brought round through a channel
to the top of the row.

Global placement aims at a cell density of 55% and keeps one free site on
each side of every cell. The denser packing brings the registers at the
band's ends nearer the clock root and shortens the clock's far ways. A zone
round the root, over the port 1 pins of ``u_check_data3`` and the east end
of those of ``u_check_data2`` (x 1,350 to 2,250 um, y 500 to 1,050 um), is
held sparse while the cells spread, since the tree's cells and double-width
wires come in there after placement and the check merge meets the port 1
pins there. The zone's blockage allows 50% of the target density, which the
placer reads as a share of its target: after detailed placement the zone
holds 5,829 cells at 20.1% of its area with the padding, against 13,377 at
42.6% without it. The blockage is taken away before the tree is built.
Placement also swells cells where its own route estimate is crowded, aiming
at 85% of the routing capacity, since global routing holds back 10 to 45%
of each layer for the detailed router.

The macros' data outputs drive at most 0.028 pF, about 200 um of wire, and
their wrapper registers are placed by the placer rather than by script.
Where a register lies beyond that reach, the repair puts a buffer at the
pin. In release 1.7 every ``dout1`` net of ``u_check_data2`` and
``u_check_data3`` drives such a buffer, and those paths meet setup and hold
at every corner.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Extent
   * - west
     - ``s_axi_*``
     - 416
     - central band, between the halos
   * - east
     - ``m_axi_*``
     - 424
     - central band, between the halos
   * - north
     - ``reg_*``, including ``reg_clk`` and ``reg_rst_n``
     - 82
     - whole edge
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 38
     - whole edge; ``clk`` in the channel between ``u_check_data2`` and
       ``u_check_data3``, at the point of that channel (less the halos)
       nearest the die's centre

Horizontal pins are on met3 and vertical pins on met2. Each bus stays
together and in order. The AXI port registers stand beside their pins, so
every port path is a register next to its pin.

Power grid
~~~~~~~~~~

The grid has met1 rails of 0.48 um, met4 straps of 1.6 um outside the
macros, one of each supply every 217.12 um (a strap every 108.56 um), and
met5 straps of 1.6 um at a 27.2 um pitch across the whole core. The met5
straps land on the vertical met4 ring of each SRAM. The SoC feeds the met5
straps at both ends, on the west and east edges, and the IR analysis uses
those points, with 5 mW for each SRAM. Where the regular pitch leaves a
strap of one supply only between macros (the south row's west end, the
``clk`` pin's channel and two channels of the north row), the grid tool adds
a strap of the other supply.

A met4 strap lands on every rail that it crosses with a stack of vias, and
the stack's met3 pad takes the met3 tracks round the rail. A double-width
clock trunk wire on met3 keeps its 0.6 um spacing from the pads only on a
track between a power and a ground rail, so it changes track at every strap
column with two vias. With straps every 13.57 um, as first planned, a trunk
wire took 8.6 vias to every 100 um, and one 380 um repeater net had 36 vias
of 3.41 ohms each against 88 ohms of wire. With the wider spacing the
static drop rises most at the dense clock cells round the root, to
1.16 % against 0.74 % in release 1.6, within the 2 % limit.

Differences from the planned figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro area (1.723 mm²) agrees with the plan. At the estimated outline
the core is snapped to rows and the macros to their grid. The core is 1.12
um taller, the south strip is 63.28 um and the central band 933.54 um
instead of 60 and 936 um, and the south row's macros stand at 59.80, 803.16
and 1,546.06 um. The ``clk`` pin is then at x = 1,496.26 um from the core
origin, at the west side of its channel.

The netlist is larger than the first estimate (see Sizing at first
synthesis). At the RTL freeze the outline was fixed at a die of 3,193.78 by
2,137.92 um and a core of 3,173.54 by 2,116.16 um, which gives 43.97%
utilization at the floorplan (scan flops and taps included) and 46.1% after
detailed placement. The macros keep their x positions, the central band is
1,085.34 um tall, and the macro grid leaves the north strip 104.54 um tall.
The die's centre now lies east of the clock channel, so the ``clk`` pin is
placed at the channel's east side, at x = 1,536.06 um from the core origin.

The first clock estimate held every ``clk`` sink within about 2 mm of the
root. At the estimated outline the port 0 clock pin of ``u_check_data1`` is
2.35 mm away, and that of ``u_granule_map`` 2.09 mm. The taller placed core
lengthens the routes to the north row, and the clock script measures them on
the built tree. The kit's pin sides also keep some port 1 pins off the side
that faces the central band.

Long-life grade set-up
----------------------

A build-time script writes the technology set-up from the installed kit, and
the constraints apply it in every mode.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Reason
   * - late cell derate, standard cells
     - 1.113
     - 5% OCV times 6% aging (1.05 x 1.06), on data and clock
   * - late cell derate, SRAMs
     - 1.166
     - 10% OCV for a typical-only view, times 6% aging (1.10 x 1.06)
   * - early cell derate
     - 0.95, SRAMs 0.90
     - OCV only
   * - net derate
     - 1.05 late, 0.95 early
     - OCV
   * - maximum transition
     - 0.75 ns data, 0.40 ns clock path
     - grade limits
   * - clock trunk rule
     - met3 and met4, width 0.6 um, spacing 0.6 um
     - double the layers' 0.3 um width and spacing
   * - SRAM LEF views
     - ANTENNAGATEAREA 0.06 um² on every input pin
     - the kit's views carry none, so antenna checks would skip the pins
   * - SRAM Liberty views
     - 0.04 ns input slew limit removed
     - no cell meets it; the library default stays
   * - uncertainty
     - 0.375 ns setup, 0.05 ns hold
     - targets
   * - corners
     - setup at ss_100C_1v60; hold at ss_100C_1v60 and ff_n40C_1v95
     - targets

Timing reports show the derates and limits in force. A script after routing
checks that every trunk net is on met3 or met4 at the rule's width.

Planned size
------------

The planned size is the measured count at the chosen depth, ``OUTSTANDING`` =
14: 74,282 cells after synthesis of the frozen RTL (commit b99bb50). The first
estimate of about 36,000 cells assumed far smaller entries. Each tracker entry
holds four beats of read and four of write data in flip-flops, 1,096
flip-flops with their selection logic, which synthesis builds from small
cells, so an entry costs about 3,500 cells over a fixed part of about 24,000.
No legal depth comes near the estimate (8 entries give about 52,000 cells and
miss every rate goal), and 14 is the smallest depth that meets every rate
goal at the bench's 32-cycle memory (*First synthesis and the choice of
OUTSTANDING*).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - first estimate
     - about 36,000 cells
     - the requirements' scope
   * - ``cells`` setting of the limits
     - 72,000
     - the specification's limits
   * - bound of the sign-off size check
     - 108,000 cells, 1.5 times the setting
     - the sign-off's size check
   * - cells at first synthesis, ``OUTSTANDING`` = 16
     - 76,740
     - *First synthesis and the choice of OUTSTANDING*
   * - planned size: cells of the frozen RTL, ``OUTSTANDING`` = 14
     - 74,282
     - *Second whole sign-off*
   * - standard-cell area at first synthesis, before scan
     - 1.006 mm²
     - *First synthesis and the choice of OUTSTANDING*
   * - die, fixed at RTL freeze
     - 3,193.78 x 2,137.92 um
     - *RTL freeze and outline*

The planned size is above the ``cells`` setting and within the size
check's bound. The outline was fixed at RTL freeze from the measured area.

Release 1.2, the held error log
-------------------------------

Release 1.2 changes the error log so that an uncorrectable or DRAM error
record stays in ERR_ADDR and ERR_INFO until software clears its interrupt
bit, logs the uncorrectable word of a beat whose other word is corrected,
and reads version 0x0102 in the ID register (*Interface of the inline ECC
engine*, section Error log). The change is made as an ECO on the routed
database of release 1.1. The frozen RTL, testbench and flow stay as they
are, so that ``make`` still builds release 1.1, and the RTL, testbench and
model changes are patches in ``eco/`` that ``make`` applies to a copy under
``build/eco/src``. The copy's RTL is synthesized as the equivalence
reference, and its bench, with a run of its own for the error log, is the
bench of the release 1.2 configuration.

The ECO stage (``eco/error_log.tcl``) finds every net and cell by query from
register names and the shape of the logic round them, and stops if a shape
is not the expected one. It adds eleven cells.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Where they take and give their signals
   * - hold
     - ``and3``, ``a31o``, ``and2b``
     - ERR_INFO bits 8 and 9 and IRQ_STATUS bits 1 and 2; the register
       file's existing NAND of the IRQ_STATUS write strobe and each data
       bit, which releases the hold in the clearing write's cycle; the
       result masks the one net that enables the 18 clock gates of ERR_ADDR
       and ERR_INFO
   * - word of a beat
     - ``and2b``, ``or2``
     - a new select of word 1 (uncorrectable, or corrected while word 0 is
       not uncorrectable) for the log's address, syndrome and kind; the old
       select (word 1 has an error) stays on the log's valid flag, whose
       path is the read path's slowest and whose value the change does not
       alter
   * - version
     - three ``or4``, an ``or3`` and a ``buf_8`` by the address register,
       and an ``and2`` by the read data mux
     - read data bit 1 is set on a control read of address 0; the decode
       sends one driven wire of about 700 um to the mux

The new cells are placed at the middle of the cells that drive and take
their signals, and only they are legalized; every other cell keeps its
place and fill closes the rows again. Their nets and the nets whose pins
change lose their wires and are routed again, and the router may move a few
neighbours aside. No clock net is touched. The equivalence check compares
the changed netlist, written before routing, with the patched RTL.

The release 1.2 configuration (``signoff/iecc-eco.toml``) includes the same
limits and the shared part of release 1.1's configuration, names the ECO's
layout, bench and synthesis, and holds the layout to release 1.1's by its
frozen table (ports, pins and their order, outline, placement and clock
tree). Its own goals bound the frozen check's figures: at most 16 cells
added (the eleven above and room for antenna diodes or drive buffers that
the reroutes may need), none removed, resized or moved, and at most 100
nets routed again. Clock insertion and the trunk rule stay open for both
layouts, and a comparison of the clock check's figures holds the ECO's
layout to release 1.1's.


Release 1.3, the trunk rule by metal alone
------------------------------------------

Release 1.3 changes only wire on met3 and met4 of release 1.2's routed
layout, so that more clock trunk segments keep the trunk rule's width. Every
cell stays where it is, fill and clock tree cells included, and no net
gains or loses a pin. The RTL, testbench and bench are release 1.2's.

The router writes a trunk net's wire at the default width wherever it could
not keep the rule's width and spacing when it routed that net, and its log
gives the total (16,851 um of 495 nets on release 1.1's layout). Many of
those places have room in the finished layout, because wire laid later was
spread away from them. The ECO stage therefore widens segments as they lie.
A narrow segment over 2 um on met3 or met4 takes the rule's width (0.6 um,
with the rule's end extension of half the width) where that wire keeps the
rule's spacing (0.6 um) from every shape of every other net, from the
supply grid and from the macros, and the layer's own spacing from any piece
of its own net that it does not join. Each widened segment counts as a
shape for those after it. Segments on the nets that set insertion and skew
are left as they are, and so are segments within 1.5 um of those nets,
since a wider wire there adds load or coupling to the ways that decide the
two figures. These nets are the ways to every register clock pin within
15 ps of the latest or the earliest arrival, at every corner, as the clock
check finds them on release 1.2's layout.

The stage runs in three steps. ``eco/trunk_fit.tcl`` lists the segments
that fit, ``eco/widen_def.py`` drops the default-width mark (``TAPER``) of
exactly those paths in release 1.2's DEF, and ``eco/trunk_rule.tcl`` reads
the result, stops on any wiring fault, design rule violation or antenna
violation, and writes the database, DEF and GDS. The layout becomes the
final one only if the clock check, run on it at every corner, gives no
clock or trunk figure worse than release 1.2's: insertion, skew, clock
slew and the register clock pin edge in every mode, narrow nets, narrow
segments and their length, nets and wire off met3 and met4, and the
longest segment of each kind. Otherwise the stage removes it and fails.

The release 1.3 configuration (``signoff/iecc-trunk.toml``) includes the
same limits and the shared part of release 1.1's configuration and names
release 1.2's bench, patched RTL and synthesis. Its frozen table starts
from release 1.2's DEF and keeps ports, pins and their order, outline,
netlist, placement, base layers, clock tree and the wire of every layer
but met3 and met4. Its goals allow no cell added, removed, resized or
moved, and at most 619 nets changed, the count of trunk nets with narrow
segments on release 1.2's layout.

What metal alone cannot reach stays open. Segments that are blocked by
another double-width net, by a piece of their own net, by the supply grid
or by signal wires would need those wires moved, and two reroutes of the
root's trunk nets with the same router moved over 1,300 other nets and
added wire off met3 and met4 (*Trunk rule of release 1.3*, section
Trials). Wire off met3 and met4 follows the global route where its guide
lies on met1 or met2, or approaches a pin whose way up is taken, and is not
changed here.

Release 1.5, the repairs in a new layout
----------------------------------------

Release 1.5 repairs the sweep's end, the write-back of a line whose fill
failed, sweep reads answered with an error, the sweep of a region enabled
before CTRL.ENABLE and the descriptor port's address select (sections
Check cache and Sweep, and *Interface of the inline ECC engine*, section
Region states). The repairs add about 2,200 cells and change the check
cache, the sweep, the tracker and the register file, more than an ECO on a
routed layout can carry, so the release is a new run of the flow from
``rtl/``, which now holds release 1.2's change as well. The flow is that of
release 1.1 with two changes: the ``reg_clk`` trunk nets take the trunk
rule and the layer range with those of ``clk``, and release 1.3's widening
is the flow's last stage, whose guard compares the widened layout with the
finished one. Outline, floorplan, pins, grid, scan and tree structure are
unchanged.

The release 1.1 testbench stays as it is. The bench of this release is that
testbench with release 1.2's patch and this release's, applied to a copy,
and the release configuration (``signoff/iecc.toml``) names the copy's
design description, the new synthesis and the widened layout. Release 1.2's
ECO stage and configuration, and release 1.3's configuration, are not part
of the build, since the new layout does not need them.

Release 1.6, two repairs in a new layout
----------------------------------------

Release 1.6 keeps a REGION_ENABLE clear or CTRL.FLUSH written in the cycle
in which a drain ends for a drain of its own, and has a sweep piece whose
check line failed its fill while the four failed-line entries were taken
fill the line again, with every sweep entry looking its line up again in
order (sections Check cache and Region enable, disable and flush). The
repaired RTL is laid out afresh by the flow of release 1.5 with two
changes: global placement swells cells where its route estimate is
crowded (section Bands and macros), and the ECO round repeats its slew
and load repair on the extracted wires, up to four rounds, until no miss
is left. The trunk stage's guard allows insertion 5 ps
later, as review row F5 does for the rule's width. Outline, floorplan,
pins, grid, scan and tree structure are unchanged.

The bench is release 1.1's testbench with the patches of releases 1.2, 1.5
and 1.6 applied to a copy, and the repairs' tests of all three run in
``+test=release``.

Release 1.7, the same RTL laid out again
----------------------------------------

Release 1.7 keeps release 1.6's RTL, bench and constraints and lays them out
again with three changes to the flow. The met4 supply straps stand every
108.56 um rather than every 13.57 um (section Power grid), so that the
double-width trunk wires on met3 no longer change track at every strap.
Global placement packs the cells to 55% and holds the zone round the clock
root and over the mouths of ``u_check_data2`` and ``u_check_data3`` at 50%
(section Bands and macros), which shortens the clock's far ways and keeps
the first global route's overflow round the root low. The tree's balancing aims at
0.45 ns of skew rather than 0.40 ns (section Tree and trunk rule), which
builds about a thousand fewer delay cells. Outline, macros, pins, scan,
tree structure and the trunk stage are unchanged.
