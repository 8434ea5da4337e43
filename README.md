# iecc: inline ECC engine

`iecc` is the inline ECC engine of a medical-imaging SoC's DRAM controller.
It sits between an AXI4 subordinate port from the interconnect and an AXI4
manager port to the DRAM scheduler (128-bit data, 32-bit addresses) and
protects chosen address regions with a (72,64) Hsiao SEC-DED code whose check
bytes live in a carve-out of the same DRAM. A granule map and a descriptor
table give each address its region, a 2-way write-back check cache holds
check lines, a tracker keeps 14 read and 14 write pieces in flight, a
background sweep encodes newly enabled regions, and a register port on its
own clock controls it all. The block is one flat level in sky130hd with seven
SRAM macros at 80 MHz, built for a 15-year long-life grade.

![routed layout](runs/iecc_routed.png)

The picture is the hand-off layout, release 1.3. The specification, review
table and integration notes are in `doc/`, and the run records in `runs/`,
listed in *Runs*.

## Status

Release 1.3 (commit 41a4974) is the hand-off. Run 30 of *Runs*, `make
signoff` on a clean checkout of that commit with an empty build folder, gave
**SIGNOFF PASS** on all 30 checks of its configuration
(`signoff/iecc-trunk.toml`), and the release check on commit 90d1293 gave
**SIGNOFF PASS** with the record's 28 of 28 items. Runs 33 (commit 178dd4e)
and 37 (commit f52171f) rebuilt it from empty with the same DEF and figures.
The block is not signed off, because `make signoff` fails on the project's
own clock check, whose two misses, insertion delay and the trunk rule, are
listed in `signoff/pending`.

| Target | Limit | Hand-off layout | Check |
|---|---|---|---|
| hit reads and writes, 32-cycle memory | 1 beat per cycle | 1.000000 each, and with 14 entries the limit holds up to a memory latency of 49 cycles for reads and 38 for writes | bench |
| sequential streams, 32-cycle memory | 8 beats in 9 cycles | 0.888889 read and write, and with 14 entries the limit holds up to a memory latency of 32 cycles for reads and 37 for writes | bench |
| address latency | at most 7 cycles | 6 | bench |
| read latency | at most 5 cycles | 4 | bench |
| setup at ss, OCV and aging | no negative slack | +0.387 ns | sign-off slack |
| hold at ss and ff | no negative slack | +0.335 ns, +0.098 ns | sign-off slack |
| clock skew | at most 0.6 ns | 0.488 ns at ss | own clock check |
| clock insertion | at most 3.5 ns | **3.588 ns at ss** | own clock check |
| clock transition | at most 0.40 ns | 0.363 ns at ss | own clock check |
| clock trunks, met3 and met4, double width and spacing | every trunk net | **532 of 6,196 nets narrowed, 141 off the layers** | own clock check |
| data slew, capacitance, fanout | 0.75 ns and the kit's | met | sign-off electrical |
| register clock pin slew at tt | at most 150 ps | 142.9 ps | sign-off clocks |
| idle standard-cell power | at most 15 % of full load | 4.5 % | own idle power check |
| static IR drop | at most 2 % per rail | 0.73 % | sign-off IR |
| DRC, LVS | clean | clean | sign-off |
| utilization at the floorplan | 44 % | 43.96 % | own utilization check |
| outline | about 3:2 | 3,193.78 x 2,137.92 um | fixed at RTL freeze |
| coverage, lines and branches | at least 90 % | 99.13 %, 98.91 % | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutants |
| ECO against release 1.2 | no cell changed, at most 619 nets | none, 294 nets | sign-off frozen and goals |
| timing models against sign-off timing | at most 0.05 ns more lenient | 0.006 ns | `make trunk-views-check` |

SRAM timing, power and IR figures are estimates, since the macros have a
typical view only.

## Open

- Clock insertion is 3.588 ns at ss against 3.5 ns, and the best seen is
  3.553 ns on release 1.4's trial route (run 32), which was not kept. The
  far ends of the read and write buffers need two repeater pairs, and the
  two clock gate levels took 0.91 ns of run 20's latest way. Four tree
  structures were built, and a stage that takes the leaf stage off the late
  ways stopped at the tree stage (*Clock trunk rule and insertion delay*,
  *Clock tree built to a stage budget*, *Clock tree round a shared
  distribution*, *Release 2.0 stage*).
- The clock trunk rule is missed on 532 nets with 2,235 default-width
  segments, 141 nets run 695 um off met3 and met4, and 5,904 shapes lie
  within the rule's spacing, the best on a layout within its other limits.
  Crowding round the root, the net's own pieces and the supply grid block
  the rest (*Trunk rule of release 1.3*, *Release 1.4 stage*).
- Global routing ends 1,369 tracks over the adjusted capacity in the
  release build (run 22) and 6,826 on release 1.3's netlist (run 31), with
  no gcell edge over its real tracks, where the specification asks for no
  overflow (*Release 1.4 stage*).
- Consecutive write bursts shorter than a 64-byte piece are serialized
  where they share a piece, whether aligned or not. Short unaligned writes
  run at 0.049 beats per cycle in the bench of run 30, and no limit covers
  them.
- Three mutants survive the bench and change nothing at the ports, and
  `make proof` covers all three (*Design review*, sections Surviving mutant
  of the busy synchronizer and Mutants that survived the bench).
- The sign-off's rtl check rests 193 of 93,734 compare points on random
  cycles in run 30, decoder syndrome registers among them. Its check of the
  netlist against synthesis is a full proof.
- The flow's own equivalence run ends undecided on routed netlists (*ECO of
  release 1.2*).
- The bench cannot make an engine-side read error meet a decoded beat in
  one cycle, and its `error_region_numbers` subtest also passes on release
  1.1's RTL (*ECO of release 1.2*, section What failed or was not checked).
- The netlist has 74,361 cells after synthesis, above the first estimate of
  about 36,000 and the specification's `cells` setting of 72,000 and within
  the size check's 108,000 (*Design of the inline ECC engine*, section
  Planned size).

## Closed

- Specification, review table, Murphi models and reference model.
- Full-size RTL and bench, meeting the coverage and mutant targets.
- Constraints with the long-life set-up, and every stage to GDS as scripts.
- The sign-off's checks, the own scan, reset, idle power and utilization
  checks, and the hand-off views.

## Building and checking

`make ci` is the test command, which `.ci/run` calls. It runs the model
and register map tests, the sign-off's function checks of each
configuration, the proofs, and the flow through placement with its own
checks, equivalence and `signoff run --early` (about 13 minutes with
`.ci/run` from a clean clone).

`make signoff` builds release 1.1's layout from a clean checkout to GDS,
release 1.2's and release 1.3's ECOs on it, runs the whole sign-off of the
hand-off layout and every own check with its bad-input case, and fails
where any fails (about 80 minutes from an empty build folder in run 37).

`make views` writes each layout's GDS, abstract LEF, netlist, SPEF, Liberty
model per corner and SDC per mode, the hand-off's into `build/trunk/views`.
`make views-check` fails where one of release 1.1's models is over
0.05 ns more lenient than flat timing of the layout, and `make
trunk-views-check` checks the hand-off's (*Timing models against flat
timing*). Other targets are `make model`, `synth`, `place`, `finish`,
`own-checks`, `long-life`, `rates`, `tree-image` and `route-image`.

## Releases

Each release note names its stage's make targets.

- 1.0, commit 6f52a38: the first release layout (*Release 1.0*).
- 1.1, commit 5b7a11b: bench and proofs for the surviving mutants, the same
  layout, `make signoff-1.1` (*Release 1.1*).
- 1.2, commit 3a497d4: the held error log, an ECO of eleven cells, `make
  eco-*` and `make signoff-1.2` (*Release 1.2*).
- 1.3, commit 41a4974: trunk segments widened by metal alone, `make
  trunk-*`, the hand-off (*Release 1.3*).
- 1.4, not made: every wire routed again, the clock nets first, `make
  reroute*` (*Release 1.4 stage*).
- 2.0, not made: far ways without a leaf stage, `make leafless-*`
  (*Release 2.0 stage*).

## Required tools

The `signoff` command (the project's sign-off), the synthesis, layout,
simulation and equivalence tools named in *Tools* (`tools/`) with their
versions and steps, Verilator, Yosys, SymbiYosys, OpenROAD, KLayout, rumur,
ImageMagick, a C compiler and Python 3 with pytest. The sky130A kit is read
from `$PDK_ROOT`, and no kit file is copied into the repository.