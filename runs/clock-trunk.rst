Clock trunk rule and insertion delay
====================================

The second trial tree met skew (0.52 ns) and the clock slew limit, but its
insertion at ss was 4.49 ns against the specification's 3.5 ns, and the
trunk rule failed: 4,252 of 7,005 trunk nets had segments longer than 2 um
on met1 or met2, because the router's clock layer range did not cover
them. Every net that feeds only tree cells counts as trunk, and in that tree
these included the nets from each row gate copy to its leaf buffers. The
runs below all start from the placement of their own flow and are measured
by the flow's reports on extracted wires at ss_100C_1v60, unless marked as
estimates from the tree stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion
     - Skew
     - Trunk nets
     - Other
   * - second trial
     - leaf buffers under the row gates; trunk on the router's clock range
     - 4.494
     - 0.515
     - 7,005, 4,252 with met1 or met2 segments
     - setup -0.020 ns
   * - tree test A
     - Steiner load estimate, row gate copies up to 0.06 pF
     - 4.73 (estimate)
     - 0.50 (estimate)
     - 4,385
     - half the tree's cells, slower stages
   * - tree test B
     - A, with 0.22 pF on upper buffers and 0.20 pF on spokes
     - 4.47 (estimate)
     - 0.60 (estimate)
     - 4,075
     - one upper level fewer, each stage slower
   * - 9
     - second trial tree, every trunk net held to met3 and met4
     - 4.933
     - 0.840
     - 7,692
     - global route overflow 2,510 tracks; clock slew 0.45 ns at spokes
   * - 10
     - row gate copies drive their registers, trunk held
     - 4.706
     - 0.706
     - 3,993, 1 net 2.6 um off met3 and met4
     - 264 nets with default-width segments over 2 um
   * - 11
     - 10, with a second balancing after the tree stage's repairs
     - 4.707
     - 0.549
     - 6,408
     - 469 register clock pins over 150 ps at tt (worst 184 ps)
   * - 13 and 14
     - 11, with slow gate copies doubled; 14 adds the ECO's second round
     - 4.698
     - 0.530
     - 6,262, 12 nets 31 um off met3 and met4
     - 418 nets with default-width segments over 2 um; tt clock pins at most
       129 ps; setup +0.101 ns

Holding every trunk net of the second trial tree to met3 and met4 crowded
those layers around the mouths of the south macro row, where the check
merge logic and many short gate-to-leaf nets meet, and the detours added
0.44 ns of insertion and 0.33 ns of skew. Run 10 took the leaf buffers out
from under the row gates. Each row gate is copied once for each group of
its flip-flops within 0.06 pF, and each copy drives its flip-flops, so the
trunk ends at the copies and the held nets are the long distribution nets
and the short stubs of the delay cells. The layer rule then held on all but
one net. Skew still rose from 0.45 ns at the tree to 0.66 ns after the tree
stage's repairs, because legalizing the repair buffers moved tree cells, and
a second balancing after the repairs (run 11) brought it back under the
limit. The copies drove too slow an edge for the typical corner's 150 ps
limit, so slow copies are now doubled like slow buffers (runs 13 and 14),
which the sign-off then passed at 132 ps.

The routed trunk still has segments at the default width on met3 and met4,
where the router narrows a double-width wire on its way into a pin. The
project's check allows 2 um of such a stub, and 418 nets (run 14) have a
longer one.

Insertion stays 1.0 to 1.4 ns over the limit in every variant. The longest
way from the pin has ten cells at ss with the aging derate: the port's
driver into the pin (0.22 ns), the trunk buffer to the root (0.51 ns), the
unit gate (0.54 ns), a spoke (0.39 ns), two or three levels of
``clkbuf_16`` (0.35 to 0.42 ns each), the delay cells that balance the
branch to the latest one, and the row gate copy (0.34 to 0.54 ns). The
latest sinks lie about 3.6 mm of wire from the pin, since the pin is in the
south edge and the root at the centre, and a ``clkbuf_16`` at the 0.40 ns
clock transition limit drives about 0.25 pF, so the distance alone takes
four to five stages after the root, and the two gate levels add two more.
Fewer stages need either fewer gate levels or a pin nearer the far sinks,
and both are fixed by the specification.
