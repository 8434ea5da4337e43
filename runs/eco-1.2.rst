ECO of release 1.2: the held error log
======================================

Release 1.2 holds an uncorrectable or DRAM error record in ERR_ADDR and
ERR_INFO until software clears its interrupt bit, logs the uncorrectable
word of a beat whose other word is corrected, and reads version 0x0102
(*Interface of the inline ECC engine*, section Error log; review rows E1 to
E5). It is made by ``eco/error_log.tcl`` on release 1.1's routed database,
``build/flow/final.odb``, as *Design of the inline ECC engine*, section
Release 1.2, the held error log, describes. The figures below come from the
ECO stage on the inputs of commit 3a497d4, the release (*Release 1.2*), and
from that release's whole sign-off. The stage takes about 3 minutes on 8
threads.

Cells added
-----------

The stage found every connection by query and printed it::

   eco: error log enable _030911_ on 18 clock gates
   eco: the clears of IRQ_STATUS bits 1 and 2 are _009532_ and _022330_ (inverted)
   eco: 1 loads moved to the held enable
   eco: 6 pins of _030843_ moved to eco_log_word_select_out, 2 left on it
   eco: read data bit 1 of _064578_/A2_N set for address 0 through eco_id_version_out

.. list-table::
   :header-rows: 1

   * - Cell
     - Kind
     - Place (um)
     - Function
   * - ``eco_log_hold_dram``
     - ``and3_1``
     - 1196.00, 1441.60
     - DRAM record held: ERR_INFO bit 9, IRQ_STATUS bit 2, no clear of bit 2
   * - ``eco_log_hold``
     - ``a31o_1``
     - 1203.82, 1398.08
     - either record held
   * - ``eco_log_enable``
     - ``and2b_1``
     - 1219.00, 1357.28
     - the log's enable masked by the hold, to the 18 clock gates
   * - ``eco_log_word_corrected``
     - ``and2b_1``
     - 1241.08, 946.56
     - word 1 corrected while word 0 is not uncorrectable
   * - ``eco_log_word_select``
     - ``or2_1``
     - 1247.06, 949.28
     - new select of word 1 for the log's address, syndrome and kind
   * - ``eco_id_address_0`` to ``_2``
     - ``or4_1``
     - 1159.66, 2056.32; 895.62, 2067.20; 849.16, 2034.56
     - address nibbles not zero
   * - ``eco_id_address``
     - ``or3_1``
     - 970.60, 2048.16
     - address not zero
   * - ``eco_id_address_drive``
     - ``buf_8``
     - 968.76, 2037.28
     - drives the 700 um wire round the descriptor table's macro
   * - ``eco_id_version``
     - ``and2_1``
     - 1216.24, 1593.92
     - read data bit 1 set for address 0

.. image:: eco_error_log.png

The picture (``make eco-image``) shows the area round the new cells with
their nets highlighted. The version decode stands north of the descriptor
table's macro by the address register, and its wire runs round the macro's
west side to the read data mux. The hold's three cells stand south of the
macro, and the two cells of the beat's word lie 400 um further south by the
read path's log registers.

Frozen check and goals
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Value
   * - cells added
     - at most 16
     - 11
   * - cells removed, resized, moved
     - none
     - 0, 0, 0
   * - nets routed again
     - at most 100
     - 54
   * - ports, pins, pin order, outline, placement, clock tree
     - unchanged
     - unchanged

The 54 nets are the 11 new ones, the 24 whose pins changed, and 19
neighbours that the router moved aside (58 in the first build). None is a
clock net, and the clock comparison found all 33 clock figures of the own
clock check equal to release 1.1's. Fill was taken
out before the change and placed again after routing, which the frozen
table's placement item does not count.

Timing
------

The sign-off's slack figures of release 1.2 equal release 1.1's at ss and
ff in both modes (setup +0.387 ns at ss, hold +0.334 ns at ss and +0.098 ns
at ff); at tt, setup and hold moved by less than 0.1 ps. Timing of the
flow's own extraction before and after the change, worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ss_100C_1v60, func
     - +0.279
     - +0.279
     - +0.408
     - +0.408
   * - ff_n40C_1v95, func
     - +1.450
     - +1.450
     - +0.096
     - +0.096
   * - ss_100C_1v60, shift
     - +9.056
     - +9.058
     - +0.408
     - +0.408
   * - ff_n40C_1v95, shift
     - +11.450
     - +11.450
     - +0.096
     - +0.096

The worst paths through the new cells (``build/eco/flow/reports/7_1_new_cells.txt``):

.. list-table::
   :header-rows: 1

   * - Cells
     - Setup at ss
     - Hold at ff
     - Setup path
   * - hold
     - +2.564
     - +0.744
     - ``u_regs.access_addr[11]`` through the clear's decode to a clock
       gate of ERR_ADDR
   * - word of a beat
     - +0.342
     - +0.716
     - ``g_decode[0].u_decoder.syndrome_q[6]`` to
       ``u_read_path.log_syndrome[5]``
   * - version
     - +1.916
     - +0.811
     - ``u_regs.access_addr[8]`` to ``u_regs.rdata[1]``

The beat's word sits after the read path's decoders, where the paths into
the log's valid flag had under 0.3 ns of setup slack at ss in the flow's
timing.
A first placement put an ``and2b`` in series with the old select, which
also feeds the log's valid flag, and that path missed by 0.175 ns at ss.
The stage therefore keeps the old select on the valid flag, whose value the
change does not alter, and gives the data muxes a select of their own. The
version decode's first build had ``or4_1`` cells driving 500 um of wire
(2.76 ns edge against the 0.75 ns limit). The decode now stays by the
address register and drives one wire through a ``buf_8``. The sign-off's
timing of the release layout is in *Release 1.2*.

First build: a wrong select caught by the sign-off
--------------------------------------------------

The first ECO layout moved the loads of the old select that reached only
the log's data registers within three cells. The inverter that feeds the
syndrome's muxes reaches them in four, so it stayed on the old select while
the muxes' other inputs took the new one. A whole run of the release 1.2
configuration on that layout failed three checks:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed
           fail final/test=error_log: fails from seed1, seed2, seed3, ones
   ERROR: 401532 [error_log_beat_words] register 00b uncorrectable lower word beside a corrected
          upper word: ERR_INFO: read 00010004, expected 00010196 under mask 001f0fff
   FAIL  equiv        5 of 6 items passed
   FAIL  rtl          5 of 6 items passed

The run was stopped by the machine's memory limit while LVS ran, because
the rebuilt ECO's views and a partial run on it were running beside it; its
DRC had ended with no item. The stage now follows each load of the old
select to the registers it reaches, keeps only the load that reaches the valid flag alone, moves every
load that reaches only the log's data, and stops on any other. On the
rebuilt layout the same checks passed (``gatesim`` 24 of 24, ``equiv`` 6 of
6) before the release run.

Views
-----

``make eco-views`` wrote the ECO layout's views into ``build/eco/views``,
and ``make eco-views-check`` compared each corner's model with flat timing
of the same ports on the ECO layout with the release 1.2 sign-off's
parasitics (ns; a positive figure is a model more lenient than flat
timing):

.. code-block:: text

   corner        group    ports    setup     hold  out late  out early
   ss_100C_1v60  s_axi_     415   +0.000   +0.006    -0.009     -0.002
   ss_100C_1v60  m_axi_     401   +0.000   +0.002    -0.008     -0.002
   ss_100C_1v60  reg_        81   +0.001   -0.001    -0.002     -0.000
   tt_025C_1v80  s_axi_     415   +0.003   +0.003    -0.007     -0.001
   ff_n40C_1v95  s_axi_     415   +0.004   +0.002    -0.006     -0.000
   PASS views check: every model within 0.050 ns of flat timing at 3 corners

Tests on release 1.1's RTL
--------------------------

Each test patch was run once on release 1.1's RTL, unpatched, to see it
fail; the bench was built from the patched testbench, two-state, as the
sign-off runs it. Every other bench run passed there.

.. list-table::
   :header-rows: 1

   * - Run
     - Result on release 1.1's RTL
     - A failing line
   * - ``+test=basic``
     - 1 error
     - ``register 000 ID: read 1ecc0100, expected 1ecc0102``
   * - ``+test=errors``
     - 1 error
     - ``[error_sweep] sweep read held over a corrected error: ERR_INFO: read
       00010052, expected 00000a00``
   * - ``+test=registers``
     - 1 error
     - ``ID reset value: read 1ecc0100, expected 1ecc0102``
   * - ``+test=error_log``
     - 8 of 8 subtests, 131 errors
     - ``held over a corrected error: ERR_ADDR: read 8040c048, expected
       8040c000``

The patched model's tests failed 8 of 68 on release 1.1's model (the ID,
both holds, an error after a clear, both orders of an uncorrectable word in
a read, the merge with the lower word uncorrectable, and a core reset), and
pass on the patched model. On the patched RTL all 16 bench runs pass, with
``+test=error_log`` also at seeds 2, 3 and 7. Three mutants of the patched
RTL were tried by hand (the hold released one cycle late for bit 1, the
same for bit 2, and decoded beats put ahead of write responses), and the
error log run failed on each at the offset where the write and the error
meet.

What failed or was not checked
------------------------------

- The flow's own equivalence run (``tools/equivalence.sh``), which proves
  release 1.1's placed netlist against its RTL, ended undecided on the
  ECO's placed netlist after 16 minutes, and equally on release 1.1's
  routed netlist against release 1.1's RTL: the designs differ from some
  power-up state and no difference was found after a reset. It is not used
  for the ECO. The sign-off's equiv check on the ECO's placed layout
  (``make eco-equivalence``, before routing) and on its final layout takes
  its place.
- The patched bench cannot make a check line fill error, a write-back
  error or a sweep access meet a decoded beat in one cycle, since a failing
  fill holds back decoding, so only a write response against a decoded beat
  is tested for the order of errors in one cycle.
- ``error_region_numbers`` of the errors run passes on release 1.1's RTL as
  well as on the patched one: its change only clears the holding bit and
  cannot tell which of eight writes in flight is held.
