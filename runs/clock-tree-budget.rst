Clock tree built to a stage budget
==================================

The tree of run 14 missed the specification's insertion limit by 1.2 ns. Its
longest way from the pin had ten cells, and three of them did no work that
the way needed: two balancing delay cells (0.80 ns together) on the way that
set the insertion, and a spoke beside the unit gate that only added fanout.
The levels below each spoke were found by halving groups of loads until each
``clkbuf_16`` carried 0.16 pF, which gave three or four levels whatever the
distance, at 0.43 to 0.56 ns each. The trunk buffer sat 300 um north of the
pin, so the port drove that wire (0.26 ns), and the root at the centre made
the south strip's registers 2.5 mm of wire from the root.

The tree of *Design of the inline ECC engine*, section Tree and trunk
rule, was built in the attempts below, each judged at the tree stage on the
placement of run 14 (wires estimated with the slow extraction rules,
ss_100C_1v60 with the aging derate), and the chosen one through global
routing. "Natural" is the latest
arrival of the tree before any balancing.

Attempt 1: inverter levels under a head buffer
----------------------------------------------

The root moved to 700 um above the core's south edge, at the pin's x. An
inverter beside the pin drives the trunk, a second at the root drives the
unit gates. Below each gate, region inverters over groups of leaf drivers,
upper inverters over groups of regions, and head buffers beside the gate,
with repeaters halfway to uppers that no head reaches.

The first balancing took its target anew in each round, and delay cells that
proved slower than their table values raised the latest arrival in each
round: 3,636 delay cells and 4.31 ns. Without balancing the tree came to
4.21 ns, because the write path's gate drove 18 heads and its output edge
was 0.79 ns. Each gate was then copied beside the root for every four heads
(3.99 ns), repeaters became inverters in pairs (3.81 ns), and the root
inverter was copied for every 16 gates (3.74 ns).

Attempt 2: fixed balancing target
---------------------------------

The balancing target became the tree's own latest arrival less 0.15 ns, taken
once, and the delay cells' tables were split by the load they drive, since a
delay cell in front of an inverter's 0.038 pF input is half as slow again.
The stage run (run 15) reached 3.60 ns and 0.34 ns of skew after its
repairs, and 3.62 ns at global route, but the balancing after the repairs
added 2,161 more delay cells to follow a 0.1 ns shift.

Rejected variants
-----------------

.. list-table::
   :header-rows: 1

   * - Variant
     - Natural insertion
     - Why rejected
   * - head inverters, one for each gate copy
     - 4.77 ns
     - 427 gate copies, 18 root inverters, 1.25 ns edge at the root
   * - heads and regions as ``clkbuf_16``, no upper level
     - 4.11 ns
     - far regions each needed a head of their own, 137 gate copies
   * - two pin inverters, each with a trunk of its own
     - 3.75 ns
     - the port's ``buf_4`` drove 0.086 pF (0.29 ns)
   * - heads as ``buf_16``
     - 3.68 ns
     - its larger input slowed the gates more than it gained
   * - the far load limits also on row gate copies
     - 3.63 ns
     - 9,930 tree cells and a slower root

Attempt 3: faster far ways
--------------------------

Beyond 1 mm from the root the region and upper limits are 0.6 of their
values, repeaters are only ever inverter pairs, the root inverters became
``clkinv_8`` (half the input load on the pin inverter), slow drivers are
doubled before balancing rather than after it (doubling after balancing had
left 0.71 ns of skew), and heads carry at most 0.22 pF, since 0.25 pF gave
0.41 to 0.48 ns edges at the uppers after global routing. The natural
insertion came to 3.59 to 3.65 ns, set by the lookup's table access
registers and the port 0 clock pin of ``u_granule_map`` in the north strip,
3.3 mm of wire from the pin. Balancing then added about 2,600 delay cells
for 0.48 ns of skew.

.. list-table::
   :header-rows: 1

   * - Way to ``u_lookup.s1_table_descriptor`` (tree stage)
     - Budget (ns)
     - Built (ns)
   * - port, pin inverter and root inverter, to the gate copy
     - 0.70
     - 0.86
   * - unit gate copy
     - 0.45
     - 0.53
   * - head
     - 0.50
     - 0.58
   * - repeater pair
     - 0.65
     - 0.73
   * - upper and region inverters
     - 0.55
     - 0.39
   * - row gate copy
     - 0.45
     - 0.49
   * - total
     - 3.30
     - 3.58

Every stage but the inverter levels is 0.05 to 0.16 ns slower than its
budget. The gate and the row gate copy are ``sdlclkp_4``, the largest
gated clock cell of the kit, and even at 0.04 pF its delay with the aging
derate is 0.45 ns or more, so the two gate levels take about 1 ns of the
3.5 ns. The wire from the pin needs four stages of about 0.7 mm each at the
0.40 ns clock transition limit.

Attempt 4: shared chains, a ring at the root, and the routed result
-------------------------------------------------------------------

Run 17 took attempt 3 through global routing on the new placement (section
Placement): insertion 3.76 ns, skew 0.46 ns, but a clock slew of 0.42 ns at
a repeater and, in detailed routing, 12,481 violations after five
iterations, almost all on clock nets round the root. The tree had 365 heads
and 123 gate copies there, each head net at double width and spacing
leaving one point. Upper inverters beyond a head's reach now share a chain
by place (207 heads, 72 gate copies), and each gate copy stands with its
heads 60 um out from the root towards their loads (natural insertion 3.64
ns against 3.76). Heads carry 0.20 pF and repeaters 0.18 pF, since the
routed segments came out longer than estimated.

Run 18 then missed setup by 1.07 ns on the unit gates' enables: the core
reset term reached them at the far end of a chain of 25 repair buffers on
the reset net, launched by a register clocked 2.7 ns after the gates. The
11 logic inputs of that net now have a buffer of their own from the reset
bypass multiplexer. Run 19 routed in six iterations of detailed routing to
no violation.

.. list-table::
   :header-rows: 1

   * - Run 19, ss_100C_1v60
     - Tree stage
     - After repairs
     - Global route
     - Detailed route and ECO (extracted)
   * - insertion
     - 3.557 ns
     - 3.438 ns
     - 3.464 ns
     - 3.566 ns
   * - skew
     - 0.391 ns
     - 0.393 ns
     - 0.411 ns
     - 0.444 ns
   * - clock slew
     - 0.363 ns
     - 0.364 ns
     - 0.359 ns
     - 0.353 ns
   * - setup, hold (ff)
     - 
     - +0.018, +0.220 ns
     - +0.004, +0.100 ns
     - +0.048, +0.102 ns

The project's clock check on run 19 read the same: insertion 3.566 ns at
ss, 1.965 at tt and 1.327 at ff, skew 0.445 ns, slew 0.353 ns. The latest
way is the west end of the write path's buffer, 1.3 mm west and 0.5 mm north
of the root: trunk and root 0.80 ns, unit gate copy 0.47, head 0.42, four
repeaters 0.97, upper and region inverters 0.43 and the row gate copy 0.46.
No balancing cell is on it.

An ECO on the routed database of run 19 was tried for the last 0.07 ns:
on every way later than 3.38 ns the lowest balancing cell stepped down one
size or went (1,160 cells) and the region and upper inverters were split
(721). Insertion rose to 3.72 ns and skew to 0.995 ns, because the removed
cells left many subtrees early and the split inverters loaded the chains
above them. The ECO was dropped. Cutting the far load limits from 0.6 to
0.45 of their values took 0.05 ns off the latest way at the tree stage
(3.583 against 3.635 ns without balancing); two heads for each gate copy
(3.626), a 120 um ring (3.624), far groups from 0.8 mm (3.668) and fewer,
larger root inverters (3.638) did not.

Placement
---------

Runs 13 and 14 went to detailed routing with 3,093 tracks of global-route
overflow against the capacity that the layer adjustments leave (45, 35, 15
and 10% held back on met1 to met4). The router's own report then said that
every crowded gcell edge still had free tracks, and named the tightest
areas against what detailed routing can fill. The congestion reports of
run 15 (each gcell's overflow summed in 200 um squares) put almost all of it
in the middle of the central band, x 1,400 to 2,000 um and y 400 to
1,300 um, with a second spot in the 60 um channel between ``u_descriptor``
and ``u_check_tag``. That square held cells at 49% of its area against 26%
for the square east of it, and the nets over its crowded edges were mostly
repair buffer chains and the enables of the row gate copies, with the clock
tree's heads next. Each change below was judged at global route, on the
RTL of the run; the tree varied between the runs, so only the tightest area
and its place are compared.

.. list-table::
   :header-rows: 1

   * - Placement
     - Tightest area, % of what detailed routing can fill
     - Share of the die above 100%
     - Where
   * - density 0.60, 60 um channels (run 16)
     - 116
     - 1.2%
     - channel between ``u_descriptor`` and ``u_check_tag``
   * - density 0.50
     - 135
     - 0.7%
     - the same channel
   * - density 0.50, routability-driven placement
     - 120
     - 0.6%
     - the same channel
   * - density 0.40
     - 107
     - 0.2%
     - above the channel between ``u_check_data2`` and ``u_check_data3``
   * - density 0.50, 150 um channels
     - 105
     - 0.4%
     - centre of the central band
   * - density 0.45, 150 um channels
     - 113
     - 0.9%
     - centre of the central band
   * - density 0.50, 150 um channels, one free site each side of a cell
     - 106
     - 0.2%
     - above the east part of ``u_check_data3``
   * - the same, with a 30 um soft blockage along each row's port 1 edge
     - 110
     - 0.4%
     - above the east end of ``u_check_data3``

Wider channels took the north channel off the list, and the padding spread
the middle of the band. The flow now places at 50% with 150 um channels and
one free site on each side of every cell (runs 17 to 19). Its remaining crowded
place, 106% at x 2,194 um and y 538 um and 0.2% of the die above 100%, holds
the write path's check byte registers (``wr_check``) and the check merge's
port 0 write data for ``u_check_data3``, 47% cell area. Every gcell edge has
free tracks there, but the overflow against the adjusted capacity is not
zero (4,343 tracks before the global-route repairs, 6,502 after), so the
layout went to detailed routing short of the specification's rule.
