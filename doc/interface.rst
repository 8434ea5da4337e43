Interface of the inline ECC engine
==================================

The block ``iecc`` sits between an AXI4 subordinate port from the SoC
interconnect and an AXI4 manager port to the DRAM controller's scheduler.
It protects chosen address regions with a (72,64) SEC-DED code whose check
bytes are kept in a carve-out of the same DRAM, one check byte for every
8 data bytes. This document gives everything that can be seen at the ports
and registers, and is written so that the block can be verified from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 80 MHz (12.5 ns). Every ``s_axi_``, ``m_axi_`` and scan
       port is sampled or driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion, released through a
       two-stage synchronizer on ``clk``.
   * - ``reg_clk``
     - in
     - Register port clock, 20 MHz (50 ns), asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - Register port reset, active low, asynchronous assertion, released
       through a two-stage synchronizer on ``reg_clk``.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional mode.
   * - ``test_mode``
     - in
     - Test mode. Held at 0 in functional mode. When 1, both reset
       synchronizers are bypassed and the reset ports act directly.
   * - ``scan_in[16:0]``
     - in
     - Scan chain inputs. Chains 0 to 15 are clocked by ``clk`` and chain 16
       by ``reg_clk``.
   * - ``scan_out[16:0]``
     - out
     - Scan chain outputs.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum asserted length
     - Reason
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Covers the two synchronizer stages and one cycle of margin on each
       side of the asynchronous assertion.
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles (400 ns)
     - A request that reached the core's request synchronizer before the
       reset asserted must have raised the core busy level and that level
       must have crossed back through the ``reg_clk`` synchronizer before
       the register port leaves reset. This takes at most 3 ``clk`` cycles
       plus 3 ``reg_clk`` cycles. The rest is margin for the reset
       synchronizer.
   * - both together
     - 8 ``reg_clk`` cycles
     - The longer of the two.

Behaviour in reset
~~~~~~~~~~~~~~~~~~

While ``rst_n`` is asserted (and during the two cycles of its synchronizer
after release), no subordinate channel is ready (``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready`` are 0), no subordinate response is valid
and no manager request is valid (``m_axi_awvalid``, ``m_axi_wvalid``,
``m_axi_arvalid`` are 0). ``m_axi_rready`` and ``m_axi_bready`` may be 1 or 0
while ``rst_n`` is asserted, and responses to transactions issued before the
reset are discarded. After ``rst_n`` rises they are 0 until they rise with
the third rising ``clk`` edge, so they are first seen high at the fourth.
A core reset abandons every transaction in flight on both AXI ports. The
environment must reset the DRAM controller's side of the manager port
together with the core.

A core reset clears the global enable, every region enable, the sweep and
every check cache line, so dirty check lines are lost. Software must enable
the regions again after a core reset, which sweeps them again. The granule
map and the descriptor table are SRAMs and keep their contents, but their
contents are only used while the global enable is set.

A register request that is waiting, or in progress, when ``rst_n`` asserts
is held without acknowledge. It is carried out after the core leaves reset
and then acknowledged. A write whose effect had already taken place before
the core reset is then carried out a second time.

While ``reg_rst_n`` alone is asserted, the core keeps running and finishes
any register access already started, but its acknowledge is not passed on.
``reg_ack`` is 0 during the register port reset. After the register port
leaves reset, a new request is not sampled until the core has finished the
old access and returned its acknowledge to low, so a request issued in the
first cycle after the reset waits at most a few cycles more than usual. The
held write enable, address and write data are never cleared by a reset, so
a register port reset cannot change the access that the core carries out.

Subordinate port
----------------

AXI4 with 128-bit data, 32-bit addresses and 4-bit IDs. Signals not listed
are not present: the port has no AxLOCK, AxREGION, AxUSER or xUSER signals.

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals
   * - write address
     - ``s_axi_awid[3:0]``, ``s_axi_awaddr[31:0]``, ``s_axi_awlen[7:0]``,
       ``s_axi_awsize[2:0]``, ``s_axi_awburst[1:0]``, ``s_axi_awcache[3:0]``,
       ``s_axi_awprot[2:0]``, ``s_axi_awqos[3:0]``, ``s_axi_awvalid``,
       ``s_axi_awready``
   * - write data
     - ``s_axi_wdata[127:0]``, ``s_axi_wstrb[15:0]``, ``s_axi_wlast``,
       ``s_axi_wvalid``, ``s_axi_wready``
   * - write response
     - ``s_axi_bid[3:0]``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
       ``s_axi_bready``
   * - read address
     - ``s_axi_arid[3:0]``, ``s_axi_araddr[31:0]``, ``s_axi_arlen[7:0]``,
       ``s_axi_arsize[2:0]``, ``s_axi_arburst[1:0]``, ``s_axi_arcache[3:0]``,
       ``s_axi_arprot[2:0]``, ``s_axi_arqos[3:0]``, ``s_axi_arvalid``,
       ``s_axi_arready``
   * - read data
     - ``s_axi_rid[3:0]``, ``s_axi_rdata[127:0]``, ``s_axi_rresp[1:0]``,
       ``s_axi_rlast``, ``s_axi_rvalid``, ``s_axi_rready``

Supported bursts
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Burst
     - Handling
   * - INCR, AxSIZE = 4, AxLEN 0 to 255, not crossing 4 KB
     - carried out
   * - WRAP, AxSIZE = 4, AxLEN 1, 3, 7 or 15, address aligned to the size
     - carried out
   * - any burst type, AxSIZE below 4, AxLEN = 0
     - carried out as one full-width beat: reads return the whole
       16-byte beat, writes use the strobes as given
   * - FIXED with AxSIZE of 4, AxSIZE above 4, AxSIZE below 4 with AxLEN
       above 0, or an unaligned WRAP
     - not carried out, whatever CTRL.ENABLE: no DRAM access, every read
       beat returns SLVERR with zero data, the write data is taken and
       discarded, and the write response is SLVERR

The engine counts write beats from ``s_axi_awlen`` and does not read
``s_axi_wlast``. A manager whose ``s_axi_wlast`` disagrees with its
``s_axi_awlen`` breaks the AXI4 rules, and the outcome is not specified.

A burst that crosses a 4 KB boundary breaks the AXI4 rules and its outcome
is not defined.

Ordering
~~~~~~~~

Read data is returned in the order in which the read requests were
accepted, across all IDs, and the beats of one burst are never interleaved
with another's. Write responses are returned in the order in which the
write requests were accepted, across all IDs. There is no order between a
read and a write: where a read and a write to the same bytes are both
outstanding, the read returns either the old data or the new data, never a
mixture within one 64-bit word, and never reports an error that is not in
DRAM. Two writes to the same bytes take effect in the order in which their
write requests were accepted.

Write data may arrive before, with or after its write request. The engine
may stall write data until the request has been looked up. Write data is
taken in the order of the write requests.

Response codes
~~~~~~~~~~~~~~

Every read beat carries its own ``s_axi_rresp``. A write response carries
the worst code of all pieces of the burst, DECERR over SLVERR over OKAY.
Exclusive access is not supported, so EXOKAY is never returned.

.. list-table::
   :header-rows: 1

   * - Case
     - Read beat
     - Write response
   * - pass-through or checked access, no error
     - OKAY
     - OKAY
   * - single-bit error in a 64-bit word or its check byte
     - OKAY, data corrected, error logged as correctable
     - not applicable
   * - uncorrectable error in a word of the beat
     - SLVERR, data as read from DRAM, error logged as uncorrectable
     - not applicable
   * - partial write whose old word has an uncorrectable error
     - not applicable
     - SLVERR, the merged word is written with poisoned check bits, error
       logged as uncorrectable
   * - DRAM returns SLVERR or DECERR for a beat or a write
     - that code, with undefined data, not counted in CE_COUNT or
       UE_COUNT
     - that code. An error on the read of a read-modify-write poisons the
       merged words and gives at least SLVERR.
   * - check bytes taken from a check line whose fill returned an error
     - SLVERR with undefined data, not counted in CE_COUNT or UE_COUNT
       and not logged. The line gives this answer until a miss replaces it
       or a drain invalidates the cache.
     - SLVERR for a partial write, whose merged words are written with
       poisoned check bits and not logged
   * - private granule (carve-out) while the global enable is set
     - SLVERR, zero data
     - SLVERR, no DRAM write
   * - unsupported burst (table above)
     - SLVERR, zero data
     - SLVERR, no DRAM write

A checked write that DRAM answers with an error still merges its check
bytes, so the 64-bit words it wrote may read back with any data and code
until they are written whole again.

Manager port
------------

AXI4 with 128-bit data, 32-bit addresses and 6-bit IDs. Every request is an
INCR burst of 1 to 4 beats of 16 bytes that does not cross a 64-byte
boundary, so ``m_axi_awsize`` and ``m_axi_arsize`` are always 4 and
``m_axi_awburst`` and ``m_axi_arburst`` are always INCR (1). Bits 7 to 2 of
``m_axi_awlen`` and ``m_axi_arlen`` are always 0. Read beats are counted
from the length of each request, and ``m_axi_rlast`` is not read.

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals
   * - write address
     - ``m_axi_awid[5:0]``, ``m_axi_awaddr[31:0]``, ``m_axi_awlen[7:0]``,
       ``m_axi_awsize[2:0]``, ``m_axi_awburst[1:0]``, ``m_axi_awcache[3:0]``,
       ``m_axi_awprot[2:0]``, ``m_axi_awqos[3:0]``, ``m_axi_awvalid``,
       ``m_axi_awready``
   * - write data
     - ``m_axi_wdata[127:0]``, ``m_axi_wstrb[15:0]``, ``m_axi_wlast``,
       ``m_axi_wvalid``, ``m_axi_wready``
   * - write response
     - ``m_axi_bid[5:0]``, ``m_axi_bresp[1:0]``, ``m_axi_bvalid``,
       ``m_axi_bready``
   * - read address
     - ``m_axi_arid[5:0]``, ``m_axi_araddr[31:0]``, ``m_axi_arlen[7:0]``,
       ``m_axi_arsize[2:0]``, ``m_axi_arburst[1:0]``, ``m_axi_arcache[3:0]``,
       ``m_axi_arprot[2:0]``, ``m_axi_arqos[3:0]``, ``m_axi_arvalid``,
       ``m_axi_arready``
   * - read data
     - ``m_axi_rid[5:0]``, ``m_axi_rdata[127:0]``, ``m_axi_rresp[1:0]``,
       ``m_axi_rlast``, ``m_axi_rvalid``, ``m_axi_rready``

The manager port carries the pieces of subordinate bursts and the engine's
own traffic: check line fills (4-beat reads), check line write-backs (4-beat
writes), read-modify-write reads and sweep reads. Bit 5 of the ID is 0 for a
piece of a subordinate burst and 1 for the engine's own traffic. The
scheduler may return responses of different IDs in any order, and must keep
the AXI4 order within one ID. The engine keeps at most one transaction per
ID outstanding. Once they have risen after reset (section Behaviour in
reset), ``m_axi_rready`` and ``m_axi_bready`` are held at 1, because every
response has a reserved place.

Live traffic keeps its ``AxCACHE``, ``AxPROT`` and ``AxQOS``. The engine's
own traffic uses ``AxCACHE`` = 0011, ``AxPROT`` = 000 and ``AxQOS`` = 0000.

A check line write-back carries full strobes unless the line's fill was
answered with an error. The engine tracks up to four such lines, and a
write-back of one of them strobes only the check bytes merged into it since
the fill, so the check bytes of the failed fill never reach DRAM. A line
whose fill fails while four others are tracked is never written back. A
write whose check bytes fall in such a line returns SLVERR, and the 64-bit
words it wrote may read back with any data and code until they are written
whole again. A sweep piece whose check bytes fall in such a line takes the
line out of the check cache and fills it again, as often as the fill is
answered with an error, and each such fill is a DRAM error of the engine's
own traffic. The sweep goes on once a fill succeeds or a tracking place is
free. While DRAM keeps failing that fill, the piece holds the sweep as a
piece whose reads keep failing does (section Region states).

Pieces
~~~~~~

A subordinate burst is cut, in beat order, into pieces that do not cross a
64-byte boundary. A WRAP burst can therefore give two pieces in one 64-byte
block. Each piece is one manager burst at the 16-byte aligned address of
its first beat. A pass-through piece is forwarded with its data and strobes
unchanged. In a checked write piece, a 64-bit word with all eight strobes
set is encoded and written as is, a word with no strobe set is left alone,
and a word with some strobes set is merged by a read-modify-write: the
piece's beats are read, decoded and corrected, the new bytes are merged,
and the piece is written with full strobes on that word.

Check storage
-------------

For an address ``A`` in an enabled region ``r`` with base ``B`` and
carve-out base ``C``, the check byte of the 64-bit word at ``A`` is at
``C + (A - B) / 8`` (bits 2:0 of ``A`` ignored), byte for byte in DRAM.
The check byte of word ``i`` of a 64-byte piece is byte ``i`` of the piece's
8 check bytes.

The code is the (72,64) Hsiao code. Check bit ``j`` is the XOR of the data
bits whose column of the parity check matrix has bit ``j`` set. The columns
for data bits 0 to 63 are the 56 weight-3 columns in increasing numeric
order, followed by the first 8 weight-5 columns in increasing numeric
order. Check bit ``j`` has the column ``1 << j``. A syndrome of zero means
no error, a syndrome equal to one column means a single-bit error in that
bit, and any other syndrome is uncorrectable. Poisoned check bits are the
encoded check byte XOR ``0x03``, which always decodes as uncorrectable.

Regions
-------

Each 4 MB granule of the address space has one byte in the granule map.
Address bits 31:22 select the granule.

.. list-table::
   :header-rows: 1

   * - Granule map bits
     - Name
     - Meaning
   * - 4:0
     - REGION
     - region number
   * - 5
     - MAPPED
     - the granule belongs to region REGION
   * - 6
     - PRIVATE
     - the granule holds check bytes: subordinate accesses return SLVERR
   * - 7
     - reserved
     - ignored

Each of the 32 regions has eight descriptor words. Only the first two are
used by the engine; the other six are kept and read back.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Name
     - Meaning
   * - 0
     - 15:0
     - BASE
     - address bits 31:16 of the first byte of the region
   * - 0
     - 31:16
     - LIMIT
     - address bits 31:16 of the last 64 KB block of the region (inclusive)
   * - 1
     - 31:6
     - CARVE
     - address bits 31:6 of the region's check bytes
   * - 1
     - 5:0
     - reserved
     - kept, ignored

An access is in region ``r`` when its granule is MAPPED to ``r`` and its
address lies between ``BASE << 16`` and ``(LIMIT << 16) + 0xFFFF``. Every
other access passes through unchecked. Software must not change a region's
descriptor, or the granule map entries that point to it, while the region is
enabled, and must mark the granules that hold an enabled region's check
bytes PRIVATE and keep them out of every region. Region carve-outs must not
overlap.

Region states
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Reads
     - Writes
   * - off
     - pass through
     - pass through
   * - queued (enabled, waiting for the sweep)
     - pass through
     - pass through
   * - sweeping
     - checked below the watermark, pass through at or above it
     - checked below the watermark; a write to a piece that the sweep has
       issued but not yet merged waits and is then checked; pass through
       above that
   * - protected
     - checked
     - checked
   * - disabling
     - the engine takes new read requests until every accepted write has
       completed, and then holds them until the disable is done
     - the engine takes no new write request until the disable is done

When software sets a bit of REGION_ENABLE, the region is queued. Regions
sweep one at a time, in increasing region number among those queued when
the sweep becomes free. The sweep reads every 64-byte piece from BASE to
LIMIT, granules not mapped to the region included, computes the check bytes
and writes them into the check storage. Accesses to those granules still
pass through. The watermark is the address of the lowest piece whose
check bytes are not yet written into the check cache. It rises piece by
piece in address order. When it passes the region's end, the region becomes
protected, its bit in REGION_PROTECTED is set and SWEEP_DONE is raised.
The sweep issues a read only while no subordinate read is waiting and fewer
than half of the read entries are in use, so it takes spare bandwidth only.
When DRAM answers a beat of a sweep read with an error, the error is logged
and the piece is read again, under the same rule for spare bandwidth, until
all its beats return without error. The watermark stays at that piece
meanwhile, so a write to it waits, and so does every later write request,
since write requests are taken in order. A flush, or the disable of another
region, waits for the sweep as well. Software that sees the sweep's DRAM
errors repeat at one address clears the region's REGION_ENABLE bit, which
stops the sweep and lets the writes go on. A region enabled while
CTRL.ENABLE is 0 stays queued until CTRL.ENABLE is set.

When software clears a bit of REGION_ENABLE for a region that is not off,
the engine stops accepting write requests and stops the region's sweep if
it is running. It keeps accepting and serving read requests until every
accepted write has completed, because a manager may hold write data until a
later read returns. It then stops accepting read requests, completes the
reads in flight, writes back every dirty check line, waits for the write
responses, invalidates the whole check cache, sets the region off and
raises DISABLE_DONE. The cycle in which read requests stop, once every
accepted write has completed, is not specified. STATUS.DRAINING is 1
throughout. Once DISABLE_DONE is raised the engine never writes to that
region's carve-out again, and the carve-out may be reused. Setting
CTRL.FLUSH does the same without changing a region.

A write to REGION_ENABLE or CTRL.FLUSH during a drain takes effect at once.
A cleared bit or a flush joins the drain, and a set bit queues its region,
which is swept after the drain. A region enabled again during its own drain
is set off at the drain's end and then swept again. The drain ends with one
DISABLE_DONE. A clear or a flush that takes effect in the cycle in which a
drain ends starts a drain of its own in the next cycle, which raises
DISABLE_DONE again at its end, and STATUS.DRAINING reads 0 in the cycle
between the two drains. When a region's bit is cleared in the
cycles in which its sweep ends, SWEEP_DONE may be raised for it or not, and
the region is off after the drain either way.

While CTRL.ENABLE is 0, every supported access passes through unchecked,
the granule map and descriptors are not used, and no access returns SLVERR
for a private granule. Software writes the tables first and then sets
CTRL.ENABLE. Clearing CTRL.ENABLE while a region is enabled is not
allowed; clear the region enables first.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - Request level. Raised with ``reg_we``, ``reg_addr`` and
       ``reg_wdata`` valid; held until ``reg_ack`` is 1; then lowered.
   * - ``reg_we``
     - in
     - 1 for a write.
   * - ``reg_addr[11:0]``
     - in
     - Word address.
   * - ``reg_wdata[31:0]``
     - in
     - Write data.
   * - ``reg_ack``
     - out
     - Acknowledge level. Rises when the access is done, and falls after
       ``reg_req`` has fallen.
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid while ``reg_ack`` is 1.
   * - ``reg_irq``
     - out
     - Interrupt level: IRQ_STATUS AND IRQ_ENABLE is not zero.

All register port signals are sampled and driven on the rising edge of
``reg_clk``. The handshake is four-phase: the requester raises ``reg_req``,
the port raises ``reg_ack``, the requester lowers ``reg_req``, the port
lowers ``reg_ack``. A new request may be raised only after ``reg_ack`` has
been seen low. ``reg_we``, ``reg_addr`` and ``reg_wdata`` must be stable
from the rising edge of ``reg_req`` until ``reg_ack`` is seen high. An
access to a control register takes about 6 ``reg_clk`` cycles from request
to acknowledge. An access to the granule map or the descriptor table waits
for a free lookup slot, which subordinate traffic can delay by at most two
``clk`` cycles (one read and one write burst lookup go first in the round
robin), and for a descriptor fetch of the sweep that has already started.

Register map
~~~~~~~~~~~~

Addresses are word addresses on ``reg_addr``. An address that is not listed
reads 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x1ECC0102
     - block identifier 0x1ECC in bits 31:16 and version in bits 15:0
   * - 0x001
     - CTRL
     - RW
     - 0
     - 0 ENABLE; 1 FLUSH (write 1 to start a flush; reads 0)
   * - 0x002
     - STATUS
     - RO
     - 0
     - 0 SWEEPING; 1 DRAINING; 12:8 SWEEP_REGION
   * - 0x003
     - IRQ_STATUS
     - W1C
     - 0
     - 0 CORRECTED; 1 UNCORRECTED; 2 DRAM_ERROR; 3 SWEEP_DONE;
       4 DISABLE_DONE
   * - 0x004
     - IRQ_ENABLE
     - RW
     - 0
     - same bits as IRQ_STATUS
   * - 0x005
     - REGION_ENABLE
     - RW
     - 0
     - bit ``r`` enables region ``r``
   * - 0x006
     - REGION_PROTECTED
     - RO
     - 0
     - bit ``r`` is 1 while region ``r`` is protected
   * - 0x007
     - WATERMARK
     - RO
     - 0
     - address of the sweep's watermark, bits 5:0 zero. Once a sweep ends,
       it holds the address after the last piece it read (the region's end
       for a region swept to its end, which reads 0 for a region that ends
       at 2\ :sup:`32`) until the next sweep starts.
   * - 0x008
     - CE_COUNT
     - RO, write clears
     - 0
     - 15:0 corrected errors, saturating
   * - 0x009
     - UE_COUNT
     - RO, write clears
     - 0
     - 15:0 uncorrectable errors, saturating
   * - 0x00A
     - ERR_ADDR
     - RO
     - 0
     - address of the 64-bit word of the logged error (bits 2:0 zero).
       For a DRAM error, the address of the manager burst that DRAM
       answered: a piece's first 16-byte beat, a check line for fills and
       write-backs, and the sweep's piece for a sweep read.
   * - 0x00B
     - ERR_INFO
     - RO
     - 0
     - 7:0 syndrome; 8 UNCORRECTED; 9 DRAM_ERROR; 10 FROM_WRITE (a
       read-modify-write); 11 FROM_SWEEP; 20:16 region (the access's
       region, 0 for an access in no region and for check line fills and
       write-backs, the sweep's region for a sweep read)
   * - 0x400 to 0x4FF
     - DESCRIPTOR
     - RW
     - none
     - word ``w`` of region ``r`` at 0x400 + 8r + w
   * - 0x800 to 0xBFF
     - GRANULE
     - RW
     - none
     - bits 7:0 are the granule map entry of granule ``g`` at 0x800 + g

The version field reads 0x0102 from release 1.2 on, whose error log holds
uncorrectable and DRAM errors as described below. Releases 1.0 and 1.1 read
0x0100.

Error log
~~~~~~~~~

Each corrected word counts once in CE_COUNT, and each uncorrectable word
once in UE_COUNT. The counters saturate at 0xFFFF. Every error sets its bit
in IRQ_STATUS, and a bit that an error sets in the cycle of a write that
clears it stays set.

ERR_ADDR and ERR_INFO hold one record. In normal operation each error
replaces the record, in the order in which the engine sees the errors. A
record of an uncorrectable or a DRAM error is held, so that later corrected
errors cannot overwrite its address before software reads it:

.. list-table::
   :header-rows: 1

   * - Error
     - ERR_INFO
     - IRQ_STATUS bit set
     - Record held while
   * - corrected word
     - 8 and 9 are 0
     - 0 CORRECTED
     - never held
   * - uncorrectable word
     - 8 UNCORRECTED
     - 1 UNCORRECTED
     - bit 1 is set
   * - error response of DRAM to a data read or write, a check line fill
       or write-back, or an access of the sweep
     - 9 DRAM_ERROR
     - 2 DRAM_ERROR
     - bit 2 is set

While a record is held, no error is written to ERR_ADDR or ERR_INFO. Every
error is still counted and still sets its IRQ_STATUS bit. A record is
released only by the clearing of its own bit. Where events meet, the
outcome is as follows.

* Several errors in one cycle. One record is written, taken from the first
  of write responses, then the engine's own reads and writes (check line
  fills and write-backs, sweep accesses), then decoded beats. A data read
  that DRAM answers with an error response counts as a decoded beat. Each
  error still sets its bit, and each decoded word is counted.
* A check line fill that DRAM answers with an error response is one error
  for each of its four beats.
* Two words of one decoded beat. When one word is uncorrectable and the
  other corrected, the uncorrectable word is logged. When both words have
  an error of the same kind, the upper word (address bit 3 set) is logged.
* A write to IRQ_STATUS that clears the bit of the held record releases the
  hold in the cycle of the write. An error in that same cycle is logged, and
  if it is uncorrectable or a DRAM error it sets its bit again and is held.
* A write that clears only the other bit leaves the record held.
* A core reset clears the record, the counters and IRQ_STATUS together, so
  the first error after it is logged. A reset of the register port alone
  changes none of them.

A check line write-back that DRAM answers with an error is not repeated.
The 512 bytes of data that the line covers may then read back with any data
and code until they are written whole again, and the record holds the check
line's address with region 0.

Software reads the log in this order: ERR_INFO first, then ERR_ADDR, and it
clears a bit of IRQ_STATUS only after it has read the record of that bit.
While ERR_INFO shows UNCORRECTED or DRAM_ERROR and the matching bit is set,
ERR_ADDR belongs to that record. A record of a corrected error can be
replaced between the two reads, which take about six ``reg_clk`` cycles
each, so its address may belong to a later error.

In releases 1.0 and 1.1 (ID 0x1ECC0100), ERR_ADDR and ERR_INFO hold the
last error of any kind, and of two words with errors in one beat the upper
one is logged.

Performance
-----------

These figures are measured by the testbench's workload run with a memory
model that returns the first read beat 32 cycles after the AR handshake and
the write response 32 cycles after the last W beat.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Target
   * - ``hit_read_beats_per_cycle``
     - read beats per cycle at the subordinate port while reads and writes
       run together on protected addresses whose check lines are cached
     - at least 1.0
   * - ``hit_write_beats_per_cycle``
     - write beats per cycle in the same window
     - at least 1.0
   * - ``stream_read_beats_per_cycle``
     - read beats per cycle of one sequential protected read stream alone,
       over whole 512-byte periods in steady state
     - at least 8/9 (0.888888)
   * - ``stream_write_beats_per_cycle``
     - the same for one sequential protected write stream
     - at least 8/9
   * - ``address_latency_cycles``
     - cycles from the rising edge that takes a subordinate read request to
       the rising edge that loads the manager read request, for a lone
       request to a protected region
     - at most 7
   * - ``read_latency_cycles``
     - cycles from the rising edge that takes a manager read beat to the
       rising edge that loads the subordinate read beat, with the check
       bytes already in the check cache
     - at most 5

At the ports, a latency of ``n`` cycles shows as a valid signal that is
first seen high at the ``n + 1``-th rising edge after the handshake edge.
