Integration of the inline ECC engine
====================================

The block ``iecc`` is a hardened macro for the DRAM controller of the SoC.
It takes AXI4 traffic from the interconnect on its subordinate port, passes
it to the controller's scheduler on its manager port, and keeps (72,64)
SEC-DED check bytes for the protected regions in a carve-out of the same
DRAM. Its core runs on ``clk`` at 80 MHz and its register port on
``reg_clk`` at 20 MHz. It is one flat level in sky130hd with seven SRAM
macros, routed on met1 to met4 with supply straps on met5, and it is built
for the 15-year long-life grade. What the block does at its ports and
registers is specified in *Interface of the inline ECC engine*, and how it
is built in *Design of the inline ECC engine*.

Every figure of the layout in this document comes from run 54 of *Runs*,
which built release 1.7 from a clean checkout of commit 0467461. Its layout
is the RTL placed and routed by the flow, whose last stage widens narrow
clock trunk wire by metal alone. The figures come from the run's whole
sign-off, the project's own checks of the layout, the hand-off views written
from it (``build/trunk/views``) and the check of those views against flat
timing. The clock figures stand in the table of section Clocks
and the others in the two tables of section Figures of the hand-off layout,
which a later run replaces, and the rest of the document refers to them by
their rows. Limits, budgets and reset lengths are the specification's and do
not change between runs.

Views
-----

``make views`` writes the views of the hand-off layout, release 1.7's, into
``build/trunk/views``. The views of releases 1.1 to 1.3 are built at commit
14e4d3d, those of release 1.5 at commit 84f313a and those of release 1.6 at
commit a891761. Each Liberty model is written in a session with only its corner
loaded, from the functional constraints without their driving cells.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - ``iecc.gds``
     - layout, with the kit's cell and SRAM layouts merged
   * - ``iecc.lef``
     - abstract of the die's size, pins and supply straps, with obstructions
       on every layer the block uses
   * - ``iecc.v``
     - netlist, without tap, fill and decap cells; antenna diodes stay
   * - ``iecc_CORNER.spef``
     - parasitics for ss_100C_1v60 (max rules), tt_025C_1v80 (nominal) and
       ff_n40C_1v95 (min), extracted with the kit's cut resistances as the
       sign-off extracts them; equal to the sign-off's parasitics
   * - ``iecc_CORNER.lib``
     - timing model of each corner, functional mode
   * - ``iecc_func.sdc``, ``iecc_shift.sdc``
     - constraints of the two modes, for timing the netlist flat

Pins
----

Horizontal pins are on met3 and vertical pins on met2. Each bus is kept
together and in order along its edge, and the AXI port registers stand
beside their pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Placement
   * - west
     - ``s_axi_*``
     - 416
     - met3
     - central band, between the macro rows
   * - east
     - ``m_axi_*``
     - 424
     - met3
     - central band, between the macro rows
   * - north
     - ``reg_*``, with ``reg_clk`` and ``reg_rst_n``
     - 82
     - met2
     - one group, whose extent is in section Figures of the hand-off layout
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[16:0]``,
       ``scan_out[16:0]``
     - 38
     - met2
     - ``clk`` in the channel between ``u_check_data2`` and
       ``u_check_data3``, at the point of that channel nearest the die's
       centre
   * - west and east
     - ``vccd1``, ``vssd1``
     - a pin each
     - met5
     - horizontal straps across the whole die; each strap's pin is a
       1.6 um square at each of its two ends

The SoC feeds both supplies at the west and east ends of the met5 straps.
The extents of the pin groups and the place of ``clk`` are given in
Figures of the hand-off layout.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode (``func``)
     - Scan shift mode (``shift``)
     - Domain
   * - ``clk``
     - 12.5 ns
     - 40 ns
     - every ``s_axi_``, ``m_axi_`` and scan chain 0 to 15 port, and all the
       logic except the register port
   * - ``reg_clk``
     - 50 ns
     - 40 ns
     - every ``reg_`` port, scan chain 16, the register port and its
       synchronizers

The two clocks are asynchronous. The sign-off timed them with 0.375 ns of
setup and 0.05 ns of hold uncertainty on each clock and with the grade's
derates on every cell and net.

The ``clk`` tree starts at the pin in the south edge and runs north
through the channel between ``u_check_data2`` and ``u_check_data3`` to a
root low in the central band, 700 um above the core's south edge. From
there each branch passes its unit's clock gate, or stays on the free clock,
and then row gates or leaf buffers before it reaches the registers and
macro clock pins. The ``reg_clk`` tree is two levels deep.

Every clock figure of this document counts from the clock source's edge at
the input of the ``sky130_fd_sc_hd__buf_4`` that the constraints set as the
driving cell of each clock pin. The time that this driver takes to bring
the edge to the block's first tree pin, the driver's share, is therefore
inside every figure. A SoC whose own buffer drives the pin replaces that
share with its own buffer's delay into the same load. The share depends on
the edge and the load at the pin, so the three are given together. The
figures below are those of the hand-off layout and are the same in both
modes. They come from the project's clock check in run 54 of *Runs*, with
wires extracted by the kit's rules at each corner and the grade's derates.
The mean arrivals come from the sign-off's timing of the same run, as the
arrival at the constraints' reference register, midway between early and
late. The clock check's lines are in *Release 1.7*, section Clock check.

.. list-table::
   :header-rows: 1

   * - Clock
     - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk``
     - mean register arrival, the port budgets' reference
     - 2.975 ns
     - 1.650 ns
     - 1.117 ns
   * - ``clk``
     - earliest register or macro clock pin, early derates
     - 2.612 ns
     - 1.420 ns
     - 0.954 ns
   * - ``clk``
     - insertion, the latest register or macro clock pin, late derates
       (limit 3.5 ns)
     - **3.526 ns**
     - 1.934 ns
     - 1.310 ns
   * - ``clk``
     - skew between the registers of a timed path (limit 0.6 ns)
     - 0.479 ns
     - 0.280 ns
     - 0.200 ns
   * - ``clk``
     - driver's share, to the first tree pin
     - 0.157 ns
     - 0.094 ns
     - 0.068 ns
   * - ``clk``
     - edge at the first tree pin
     - 0.202 ns
     - 0.124 ns
     - 0.092 ns
   * - ``clk``
     - load on the pin's net, wire and the first inverter's input
     - 38.2 fF
     - 37.3 fF
     - 37.1 fF
   * - ``reg_clk``
     - mean register arrival
     - 0.440 ns
     - 0.251 ns
     - 0.176 ns
   * - ``reg_clk``
     - earliest to latest register clock pin, early and late derates
     - 0.416 to 0.486 ns
     - 0.235 to 0.276 ns
     - 0.164 to 0.192 ns
   * - ``reg_clk``
     - skew between the registers of a timed path
     - 0.006 ns
     - 0.004 ns
     - 0.003 ns
   * - ``reg_clk``
     - driver's share, to the first tree pin
     - 0.113 ns
     - 0.067 ns
     - 0.049 ns
   * - ``reg_clk``
     - edge at the first tree pin
     - 0.144 ns
     - 0.089 ns
     - 0.066 ns
   * - ``reg_clk``
     - load on the pin's net
     - 27.2 fF
     - 26.8 fF
     - 26.8 fF
   * - both
     - largest clock slew at a tree pin (limit 0.40 ns)
     - 0.359 ns
     - 0.227 ns
     - 0.173 ns

Insertion at ss is 3.526 ns against the specification's 3.5 ns, so the
block is not signed off on it. The SoC's clock tree must balance against
the arrivals measured here, not against the specified limit. At ss the
block's ``clk`` registers and macros are clocked from 2.612 to 3.526 ns
after the source's edge, and the port budgets count from the mean of
2.975 ns (section Port budgets).

The timing models give the pins a somewhat larger capacitance (42.9 fF for
``clk`` at ss, section Figures of the hand-off layout). With a slower edge
at the pin the first inverter also takes longer, so a driver whose edge is
slower than the ``buf_4``'s adds more to the figures than its own delay.

Port budgets
------------

Every input and output delay of the constraints counts from the mean clock
arrival at the block's registers, not from the clock pin. At each corner the
constraints pick, as reference, the register whose clock arrival (midway
between early and late) is nearest the mean over the rising-edge registers
of that clock, macros and clock gates left out, and the delays are set
against that register's clock pin. An input budget of 5.0 ns therefore lets
the data reach the pin up to 5.0 ns after the clock reaches the block's
average register. The budgets hold at the SoC when its own launching and
capturing registers are clocked at the block's mean arrival, and the
sign-off timed the registers on the block's port paths within a fraction of
a nanosecond of that mean (section Figures of the hand-off layout).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - ``s_axi_*``
     - ``clk``
     - 5.0, 0.0 ns
     - 5.0, 0.0 ns
   * - ``m_axi_*``
     - ``clk``
     - 4.4, 0.0 ns
     - 4.4, 0.0 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_rst_n``;
       ``reg_ack``, ``reg_rdata``, ``reg_irq``
     - ``reg_clk``
     - 25.0, 0.0 ns
     - 25.0, 0.0 ns
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``;
       ``scan_out[15:0]``
     - ``clk``
     - 10.0, 0.0 ns
     - 10.0, 0.0 ns
   * - ``scan_in[16]``; ``scan_out[16]``
     - ``reg_clk``
     - 10.0, 0.0 ns
     - 10.0, 0.0 ns

Every input is driven by a ``sky130_fd_sc_hd__buf_4``, clock ports
included, and every output drives 10 fF. In shift mode every port has
10.0 ns each way on its own clock. In functional mode the setup of paths
from ``scan_in`` and to ``scan_out`` is not timed, and their hold is.

Timing models
-------------

A model's arcs count from its clock pin, so a top that times with the
models needs the SoC's clock propagated to that pin and does not use the
mean-arrival reference. The models carry the following conventions, which
*Timing models against flat timing* confirmed port by port against flat
timing on the sign-off's parasitics.

* The setup and hold arcs hold the grade's derates (cell delays 1.113 late
  and 0.95 early, SRAMs 1.166 and 0.90, nets 1.05 and 0.95). The
  clock-to-output arcs hold times without them. The SoC applies the grade's
  cell delay derates to the block's instance as to any cell
  (``set_timing_derate -cell_delay``), and no derate to its check arcs.
* Each output pin's capacitance is the block's wire from its port buffer
  to the pin, and the delay tables count it into the load. A timer that
  adds the driving pin's capacitance to the net reads them right, and the
  layout tool's timer does.
* No clock uncertainty is in the models. The SoC adds its own.
* The crossing bounds between ``clk`` and ``reg_clk`` are left out (section
  Clock domain crossings).
* There is no shift mode model. Scan timing at the SoC uses the netlist,
  the parasitics and ``iecc_shift.sdc``.
* The functional model has no setup arcs on ``scan_in``, and no arcs at all
  on the constant outputs (``m_axi_awsize``, ``m_axi_arsize``,
  ``m_axi_awburst``, ``m_axi_arburst``, bits 7 to 2 of ``m_axi_awlen`` and
  ``m_axi_arlen``), on the unread inputs ``s_axi_wlast`` and
  ``m_axi_rlast``, or on ``scan_en`` and ``test_mode``.

The views' SPEF is extracted from the final DEF as the sign-off extracts
it, and equals the sign-off's parasitics; the models are timed on it.
Against the sign-off's timing of the same ports, every arc of every model
agrees within the figure in the table, well inside the check's 0.05 ns, so
the SoC needs no margin for the models beyond its own uncertainty.

Clock domain crossings
----------------------

The register port on ``reg_clk`` carries each access to the register file
on ``clk`` with a four-phase handshake. Every crossing enters a two-stage
synchronizer, or is data held stable until its synchronized request or
acknowledge is seen.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``u_reg_port.req`` (``reg_clk``)
     - ``clk``
     - two-stage synchronizer
   * - ``u_regs.ack``, ``u_regs.busy``, ``u_regs.irq`` (``clk``)
     - ``reg_clk``
     - two-stage synchronizers
   * - ``u_reg_port.we``, ``u_reg_port.addr``, ``u_reg_port.wdata``
       (``reg_clk``)
     - ``u_regs.access_we``, ``u_regs.access_addr``,
       ``u_regs.access_wdata`` (``clk``)
     - held from the request until the acknowledge falls, sampled on the
       synchronized request
   * - ``u_regs.rdata`` (``clk``)
     - ``u_reg_port.reg_rdata`` (``reg_clk``)
     - held from before the acknowledge until the next access, sampled on
       the synchronized acknowledge

Only the wire and gate delay of these paths is bounded, to one core
period, and hold is not timed. The constraints of both modes state it as
follows.

.. code-block:: tcl

   set_max_delay 12.5 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
   set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
   set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
   set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

The Liberty models leave these bounds out, because their writer drops
exceptions with ``-to``. The crossings lie inside the block, so no arc of
a model depends on them, and a top that times with the models needs no
relation between the two clocks. A top that times the block flat, with the
netlist and the parasitics, must keep the bound. ``iecc_func.sdc`` and
``iecc_shift.sdc`` hold it, and an SDC of the SoC's own in their place must
apply the 12.5 ns bound, clock latency ignored, in both directions between
the clocks that reach ``clk`` and ``reg_clk``, with hold false. A clock
group or a full false path between them removes the bound and must not be
used in its place.

Resets
------

Both resets are active low. Each is asserted asynchronously and released
through a two-stage synchronizer on its own clock, so its release may come
at any time. In ``test_mode`` both synchronizers are bypassed and the reset
ports act directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum asserted length
   * - ``rst_n``
     - 4 ``clk`` cycles
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles (400 ns)
   * - both together
     - 8 ``reg_clk`` cycles

A core reset abandons every transaction in flight on both AXI ports, so
the DRAM controller's side of the manager port must be reset together with
``rst_n``. It also clears the global enable, every region enable and the
check cache, whose dirty lines are lost, so software enables its regions
again afterwards and they are swept again. The granule map and the
descriptor table are SRAMs and keep their contents. A register access that
is waiting or in progress when ``rst_n`` asserts is carried out after the
reset and then acknowledged, so a write may take effect twice.

A register port reset alone leaves the core running. The access in
progress finishes without an acknowledge, and a new request is accepted
once the core's busy and acknowledge levels have crossed back.

Registers and software
----------------------

The register map, with the fields and reset values of every register, is
given in *Interface of the inline ECC engine*, section Register map.
Software takes the addresses and fields from the C header
``sw/iecc_regs.h``, which is generated from the register description
``doc/registers.toml``. Addresses are word addresses on ``reg_addr``.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Use in the sequences below
   * - 0x001
     - CTRL
     - ENABLE (bit 0) and FLUSH (bit 1)
   * - 0x002
     - STATUS
     - SWEEPING, DRAINING, SWEEP_REGION
   * - 0x003, 0x004
     - IRQ_STATUS, IRQ_ENABLE
     - interrupt causes, write 1 to clear, and their enables
   * - 0x005, 0x006
     - REGION_ENABLE, REGION_PROTECTED
     - one bit a region
   * - 0x007
     - WATERMARK
     - progress of the sweep
   * - 0x008 to 0x00B
     - CE_COUNT, UE_COUNT, ERR_ADDR, ERR_INFO
     - error log
   * - 0x400 + 8r + w
     - DESCRIPTOR
     - word ``w`` of region ``r``
   * - 0x800 + g
     - GRANULE
     - map entry of the 4 MB granule ``g`` (address bits 31:22)

An access to a control register takes about 6 ``reg_clk`` cycles from
request to acknowledge, and a table access about one more. The bench's
longest access is given in section Figures of the hand-off layout.

Enable and sweep
~~~~~~~~~~~~~~~~

#. After reset, with CTRL.ENABLE at 0, every supported access passes
   through unchecked.
#. For each region, write descriptor word 0 (BASE and LIMIT) and word 1
   (CARVE) as section Carve-out layout gives them.
#. Write the granule map: each granule of a region gets MAPPED (bit 5) and
   the region number (bits 4:0), and each granule that holds check bytes
   gets PRIVATE (bit 6) and no MAPPED.
#. Write 1 to CTRL.ENABLE, and set the wanted bits of IRQ_ENABLE.
#. Set the region's bit of REGION_ENABLE, keeping the other bits as read.
   The region is queued, and regions are swept one at a time in increasing
   number. While a region is swept, STATUS.SWEEPING is 1 and
   STATUS.SWEEP_REGION holds its number.
#. When the sweep passes the region's end, its bit of REGION_PROTECTED is
   set and IRQ_STATUS.SWEEP_DONE is raised.

The region stays usable throughout. Accesses to a queued region pass
through, and a swept region is checked below the watermark. A region's
descriptor and the granule entries that point to it must not change while
the region is enabled, and carve-outs must not overlap.

Watermark
~~~~~~~~~

WATERMARK holds the address of the lowest 64-byte piece of the region being
swept whose check bytes are not yet written into the check cache, with
bits 5:0 zero. It rises from the region's base to its end, and reads and
writes below it are checked. The part swept is WATERMARK less the region's
base. Once a sweep ends, WATERMARK holds the address after the last piece
it read (the region's end for a region swept to its end, which reads 0 for
a region that ends at 2\ :sup:`32`) until the next sweep starts. The sweep
issues a read only while no subordinate read waits and fewer than half of
the read entries are in use, so its pace follows the spare bandwidth.

Disable and drain
~~~~~~~~~~~~~~~~~

#. Clear the region's bit of REGION_ENABLE. STATUS.DRAINING becomes 1.
#. The engine holds new write requests at the subordinate port and keeps
   taking reads until every accepted write is complete, then holds read
   requests as well. A master that sends the data of an accepted write only
   after its own reads return is therefore served.
#. The engine writes back every dirty check line, waits for the write
   responses and invalidates the whole check cache.
#. The region is set off, STATUS.DRAINING returns to 0 and
   IRQ_STATUS.DISABLE_DONE is raised.

From DISABLE_DONE on, the engine never writes to that region's carve-out,
which may then be reused, and the region's descriptor and granule entries
may be changed. Several regions cleared in one write, or while a drain
runs, share one drain. A clear or a flush that takes effect in the cycle in
which a drain ends is not part of it: it starts a drain of its own at once,
which raises DISABLE_DONE again, and STATUS.DRAINING reads 0 for one cycle
between the two.
Writing 1 to CTRL.FLUSH runs the same drain without changing a region and
also ends with DISABLE_DONE. CTRL.ENABLE is written in the same access, so
a flush is started by writing 0x3. CTRL.ENABLE must not be cleared while a
region is enabled.

Error logs
~~~~~~~~~~

CE_COUNT counts corrected 64-bit words and UE_COUNT uncorrectable ones,
each saturating at 0xFFFF and cleared by any write. ERR_ADDR holds the
word's address (for a DRAM error, that of the manager burst that DRAM
answered), and ERR_INFO the syndrome (7:0), UNCORRECTED (8), DRAM_ERROR
(9), FROM_WRITE for a read-modify-write (10), FROM_SWEEP (11) and the
region (20:16). Errors of an access in no region and of check line fills
and write-backs are logged with region 0, and a sweep read error with
FROM_SWEEP and the sweep's region.

Release 1.2 (ID 0x1ECC0102) holds an uncorrectable or DRAM error record
until software clears its interrupt bit, so that corrected errors that
follow under a scrub or a stream cannot overwrite the address that needs
action. While ERR_INFO shows UNCORRECTED and IRQ_STATUS bit 1 is set, or
DRAM_ERROR and bit 2, no later error is logged, though every error is still
counted and sets its bit. A handler reads ERR_INFO first, then ERR_ADDR,
and clears the error's bit only after it has read the record. Of a beat
with an uncorrectable and a corrected word, the uncorrectable word is
logged. Releases 1.0 and 1.1 (ID 0x1ECC0100) hold the last error of any
kind, so a driver that serves both reads the ID first. The rules where
events meet are given in *Interface of the inline ECC engine*, section
Error log, and the error responses in its section Response codes.

Interrupt
~~~~~~~~~

``reg_irq`` is a level on ``reg_clk``, high while IRQ_STATUS AND
IRQ_ENABLE is not zero. Its causes are CORRECTED (bit 0), UNCORRECTED (1),
DRAM_ERROR (2), SWEEP_DONE (3) and DISABLE_DONE (4). A handler reads
IRQ_STATUS, reads the error log where an error bit is set, and writes the
bits it has handled back as ones to clear them. A cause that recurs in the
same cycle as the clear stays set.

Carve-out layout
----------------

Each protected region keeps one check byte for every 8 data bytes in its
own carve-out of the same DRAM. For an address ``A`` in region ``r`` with
base ``B`` and carve-out base ``C``, the check byte of the 64-bit word at
``A`` is at ``C + (A - B) / 8``. The 8 check bytes of a 64-byte piece are
consecutive, and one 64-byte check line covers 512 bytes of data.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - region
     - from ``B = BASE << 16`` to ``(LIMIT << 16) + 0xFFFF``, in granules
       MAPPED to ``r``; addresses of those granules outside it pass through
   * - carve-out size
     - (LIMIT - BASE + 1) x 8 KB, one eighth of the region
   * - carve-out base
     - ``C = CARVE << 6``, 64-byte aligned; descriptor word 1 is ``C`` with
       bits 5:0 zero
   * - carve-out granules
     - PRIVATE, MAPPED to no region; the engine answers every subordinate
       access to them with SLVERR while CTRL.ENABLE is 1
   * - overlap
     - no two carve-outs overlap, and no carve-out lies in a region

For example, a region of 256 MB at 0x8000_0000 has BASE 0x8000 and LIMIT
0x8FFF, so descriptor word 0 is 0x8FFF_8000, and its granules 0x200 to
0x23F are MAPPED to it. Its 32 MB carve-out at 0xA000_0000 makes word 1
0xA000_0000 and fills the PRIVATE granules 0x280 to 0x287. The check byte
of the word at 0x8000_1000 is then at 0xA000_0200.

Power and IR drop
-----------------

The sign-off's power is the workload's full-load window on the final
netlist at tt_025C_1v80. Each SRAM counts with its Liberty power from the
workload's activity plus 5 mW, the sign-off's allowance for macros with a
typical view only, and these 35 mW are part of the total. The own idle
check compares standard-cell power on the workload's idle window with its
full-load window at the same corner, against the specification's limit of
15 %, and leaves the SRAMs out of the ratio.

The static IR drop is taken at that power, with the same 5 mW added to
each SRAM. The sign-off feeds each rail over its block pins, which are the
squares at the west and east ends of the met5 straps, where the SoC joins
them, so the figure includes the drop along the straps. The SoC's own grid
up to those points is not in it. The limit is 2 % of the supply on each
rail. The
SRAMs' power and the drop are estimates, because the macros have no power
views beyond the typical one. The figures are in the table.

SRAM views
----------

The kit's SRAM macros have one view, ``TT_1p8V_25C``, and it is used at
every corner. Their delays take 10 % of on-chip variation on top of the
6 % aging derate, 1.166 late and 0.90 early, against 1.113 and 0.95 for
the standard cells. The sign-off's timing of every path through an SRAM
is therefore an estimate, as are the SRAMs' power and IR drop. The worst
path of every port starts or ends at a flip-flop or a clock gate beside
the pins, so no SRAM delay enters the port timing or the models' arcs.
The run-time copies of the SRAM views add an antenna gate area of
0.06 um² to every input pin and drop the views' 0.04 ns input slew limit.

Scan
----

Every flip-flop is on one of 17 scan chains. Chains 0 to 15 shift on
``clk`` and chain 16, the register port's flip-flops, on ``reg_clk``, so
no chain crosses a clock and no lockup latch is needed. Chain ``i`` runs
from ``scan_in[i]`` to ``scan_out[i]``. The lengths are in the scan table.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Behaviour
   * - functional (``func``)
     - 0
     - 0
     - 12.5 and 50 ns
     - flip-flops take functional data, reset synchronizers in use
   * - scan shift (``shift``)
     - 1
     - 1
     - 40 ns each
     - flip-flops take scan data, every unit clock gate is open through its
       test enable, both reset synchronizers bypassed

The project's scan check shifts a pattern through every chain on the final
netlist and sees each one come out after exactly its chain's length.

Open items
----------

The sign-off command passed all of its checks on the release layout, but
the project's own clock check fails, and the following are open; the
figures of each are in the tables.

* Clock insertion is 3.526 ns at ss against the specification's 3.5 ns
  (section Clocks). The far ends of the read and write buffers and the
  north strip need two repeater pairs, and the two gate levels take about
  0.9 ns. The SoC's tree must allow for the block's range of register
  arrivals as measured, not as specified.
* The clock trunk rule is missed. Round the tree's root, where many
  double-width nets leave a small area, and in other places where the
  router could not keep the rule, parts of trunk nets stay at the default
  width, and short stretches run on met1 and met2. The flow's last stage
  widens such parts where the rule fits as they lie, and keeps the widened
  layout only if no clock or trunk figure is worse, insertion allowed 5 ps.
* The cell count, 77,635 after synthesis of release 1.6's RTL, which
  release 1.7 keeps, is the
  specification's planned size at the chosen depth; it is above the ``cells`` setting of 72,000 and within the
  size check's 108,000. Area, power and timing are those of the counted
  netlist.
* Consecutive write bursts shorter than a 64-byte piece are serialized
  where they share a piece, whether aligned or not, and short unaligned
  writes run far below one beat per cycle. No limit covers them.
* Three mutants survive the bench and change nothing at the ports: the
  register port's busy synchronizer, unobservable at the specified reset
  length, the lookup's clock gate held open, which costs only idle power,
  and the sweep's last piece loaded at every edge. Each is shown equivalent
  by a proof.
* The sign-off's check of the netlist against the RTL rests some compare
  points on random cycles rather than a proof. Its check of the netlist
  against synthesis is a full proof.

Figures of the hand-off layout
------------------------------

The sources are the whole sign-off of release 1.7's layout in run 54 of
*Runs*, which ``make signoff`` built from a clean checkout of commit 0467461
with an empty build folder, with its report and its timing, power and IR
output (*Release 1.7*), the project's own checks that ``make signoff`` ran
on that layout, and the hand-off views and their check (``make
trunk-views-check`` on run 54's parasitics), which ran in the build of run
51, whose final DEF equals run 54's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
     - Source
   * - clock pin capacitance, ``clk`` and ``reg_clk``
     - 42.9, 28.7 fF
     - 42.2, 28.8 fF
     - 41.9, 28.9 fF
     - views, Liberty models
   * - worst setup slack, functional mode
     - +0.195 ns (``rst_n`` recovery)
     - +1.113 ns
     - +1.447 ns
     - sign-off timing
   * - worst hold slack, functional mode
     - +0.306 ns
     - +0.137 ns
     - +0.079 ns (``rst_n`` removal)
     - sign-off timing
   * - model more lenient than sign-off timing, any arc of the AXI ports
     - 0.006 ns
     - 0.004 ns
     - 0.004 ns
     - views check
   * - model more lenient than sign-off timing, any arc of the register
       port
     - 0.000 ns
     - 0.000 ns
     - 0.000 ns
     - views check

The times count from the clock source's edge, with the constraints'
``buf_4`` driving the clock pin. Figures of the models' leniency are the
worst over the ``s_axi_`` and ``m_axi_`` groups.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - die
     - 3,193.78 x 2,137.92 um
     - sign-off
   * - ``clk`` pin
     - south edge, met2, x = 1,596.82 to 1,596.96 um from the die's lower
       left corner, in the channel between ``u_check_data2`` and
       ``u_check_data3``
     - views, LEF
   * - pin extents
     - ``s_axi_`` y = 500.82 to 1,478.66 um; ``m_axi_`` y = 500.82 to
       1,398.42 um; ``reg_`` x = 1,191.63 to 1,415.19 um; south pins
       x = 825.01 to 3,098.79 um, ``rst_n`` at 1,652.55 um
     - final DEF
   * - supply pins
     - a 1.6 um square at each end of 77 met5 straps of ``vccd1`` and 78 of
       ``vssd1``
     - final DEF
   * - registers on port paths, from the mean arrival at ss
     - within 0.201 ns
     - sign-off timing
   * - clock pin slew at tt (limit 150 ps)
     - 144.5 ps
     - sign-off
   * - crossings between ``clk`` and ``reg_clk``
     - 81
     - sign-off
   * - longest register access in the bench, request to acknowledge
     - 9 ``reg_clk`` cycles
     - sign-off bench
   * - power on the workload's full-load window, tt
     - 221.4 mW, of which clock network 103.1 mW, SRAMs 61.9 mW (35.0 mW
       of it the allowance), leakage 0.100 mW
     - sign-off power
   * - standard-cell power, full load and idle, tt
     - 162.544 mW and 7.502 mW, 4.6 %; SRAMs by Liberty 26.926 and
       0.156 mW, not in the ratio
     - own idle power check
   * - static IR drop (limit 2 %)
     - ``vssd1`` 20.7 mV (1.15 %), ``vccd1`` 21.0 mV (1.16 %)
     - sign-off IR
   * - scan chains
     - 17, with 31,495 flip-flops; 1,963 for each of chains 0 to 14, 1,962
       for chain 15 and 88 for chain 16
     - own scan check
   * - cells
     - 77,635 after synthesis, 130,336 placed
     - sign-off
   * - clock trunk rule
     - 515 of 5,344 trunk nets with default-width segments over 2 um on
       met3 and met4 (1,118 segments); 52 nets with 205 um off met3 and
       met4, at most 11.0 um for one net; 2,667 shapes of other nets within
       the rule's spacing
     - own clock check
   * - short unaligned bursts, beats per cycle
     - 0.39 reads, 0.049 writes
     - sign-off bench
   * - mutants caught
     - 28 of 30, 19 of 20 in control logic
     - sign-off
   * - netlist against RTL
     - 207 of 95,423 compare points on random cycles
     - sign-off rtl check
