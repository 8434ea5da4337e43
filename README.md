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

The picture is the hand-off layout, release 1.7. The specification, review
table and integration notes are in `doc/`, and the run records in `runs/`,
listed in *Runs*.

## Status

Release 1.7 (commit 0467461) is the hand-off: release 1.6's RTL laid out
again with met4 supply straps every 108.56 um, cells packed to 55% with
the zone round the clock root held sparse, and a clock skew aim of
0.45 ns (*Release 1.7*). Run 54 of *Runs*, `make signoff` on a clean
checkout of that commit with an empty build folder, gave
**SIGNOFF PASS** on the 28 checks of its configuration
(`signoff/iecc.toml`) that apply there. The lock check needs the locked
limits beside the checkout and passed in the working tree. The commits
after 0467461 change documents and one comment of the flow's settings. The block is
not signed off, because `make signoff` fails on the project's own clock
check, whose two misses, insertion delay and the trunk rule, are listed in
`signoff/pending`. Against release 1.3's figures, insertion is
3.526 ns rather than 3.588 ns, 515 trunk nets stay narrowed
rather than 532, 2,667 shapes lie within the rule's spacing rather
than 5,904, and the first global route ends 1,375 tracks over the adjusted
capacity against 1,369, six more.

| Target | Limit | Hand-off layout | Check |
|---|---|---|---|
| hit reads and writes, 32-cycle memory | 1 beat per cycle | 1.000000 each, and with 14 entries the limit holds up to a memory latency of 49 cycles for reads and 38 for writes | bench |
| sequential streams, 32-cycle memory | 8 beats in 9 cycles | 0.888889 read and write, and with 14 entries the limit holds up to a memory latency of 32 cycles for reads and 37 for writes | bench |
| address latency | at most 7 cycles | 6 | bench |
| read latency | at most 5 cycles | 4 | bench |
| setup at ss, OCV and aging | no negative slack | +0.195 ns (`rst_n` recovery) | sign-off slack |
| hold at ss and ff | no negative slack | +0.306 ns, +0.079 ns (`rst_n` removal at ff) | sign-off slack |
| clock skew | at most 0.6 ns | 0.479 ns at ss | own clock check |
| clock insertion | at most 3.5 ns | **3.526 ns at ss** | own clock check |
| clock transition | at most 0.40 ns | 0.359 ns at ss | own clock check |
| clock trunks, met3 and met4, double width and spacing | every trunk net of both clocks | **515 of 5,344 nets narrowed, 52 off the layers, 2,667 shapes within the spacing**; both `reg_clk` trunk nets keep the rule | own clock check |
| global routing | no overflow | **1,375 tracks over the adjusted capacity** at the first global route, none over the real tracks | flow report |
| data slew, capacitance, fanout | 0.75 ns and the kit's | met | sign-off electrical |
| register clock pin slew at tt | at most 150 ps | 144.5 ps | sign-off clocks |
| idle standard-cell power | at most 15 % of full load | 4.6 % | own idle power check |
| static IR drop | at most 2 % per rail | 1.16 % | sign-off IR |
| DRC, LVS | clean | clean | sign-off |
| utilization at the floorplan | 44 % | 44.44 % | own utilization check |
| outline | about 3:2 | 3,193.78 x 2,137.92 um | fixed at RTL freeze |
| coverage, lines and branches | at least 90 % | 99.08 %, 98.86 % | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutants |
| trunk stage against the finished layout | no clock or trunk figure worse, insertion within 5 ps | 245 segments widened, no figure worse | own clock comparison |
| timing models against sign-off timing | at most 0.05 ns more lenient | 0.006 ns | `make trunk-views-check` |

SRAM timing, power and IR figures are estimates, since the macros have a
typical view only.

## Open

- Clock insertion is 3.526 ns at ss against 3.5 ns. Trials of this
  layout's settings gave 3.492 ns with the root zone left dense (run 50)
  and 3.505 ns with a larger zone (run 53), each with a figure of another
  target worse than release 1.3's. The far ends of the read and write
  buffers and the north strip arrive within 0.1 ns of each other on the
  tree as built, the two clock gate levels take about 0.9 ns of the latest
  way, and routing adds about 0.07 ns to the tree stage's estimate (*Clock
  tree built to a stage budget*, *Release 1.6*, *Release 1.7*).
- The clock trunk rule is missed on 515 nets with 1,118
  default-width segments, 52 nets run 205 um off met3 and met4,
  and 2,667 shapes lie within the rule's spacing. The best seen is 393
  nets (run 49). Most of what stays narrow lies within 250 um of the root,
  where the heads, gate copies and delay cells of the root's ring crowd
  each other (*Trunk rule of release 1.3*, *Release 1.4 stage*, *Release
  1.7*).
- The first global route ends 1,375 tracks over the adjusted capacity,
  and 1,338 after the repairs' incremental routing, with no gcell edge
  over its real tracks, where the specification asks for no overflow.
  Release 1.3's release build gave 1,369. The router stops at the first
  round with no edge over its real tracks, and trials of nearly the same
  placement ended between 1,203 and 3,673 (*Release 1.7*, section Trials).
- The root zone's blockage allows half the placement target, which the
  placer reads as a share of the target, so the zone ends 20% full. The
  port 1 `dout` registers of `u_check_data2` and `u_check_data3` stand up
  to 777 um from their pins behind repair buffers, and no check holds the
  macros' output registers near their pins (*Design review*, section
  Layout changes of release 1.7, rows L1 and L2).
- The register clock pin edge at tt is 144.5 ps against the sign-off's
  150 ps, 5.5 ps of margin.
- A sweep piece whose reads, or whose check line's fills, DRAM keeps
  refusing holds the sweep, writes to the piece and every later write
  request, and a flush, until DRAM answers or software clears the region's
  enable bit (*Design review*, section Repairs of release 1.5, row R1).
- The reference model still poisons a sweep piece that DRAM answers with an
  error, where the RTL reads it again, and has no check line fill that a
  later fill answers. Its DRAM errors are permanent.
- Consecutive write bursts shorter than a 64-byte piece are serialized
  where they share a piece, whether aligned or not. Short unaligned writes
  run at 0.049 beats per cycle in the bench of run 54, and no limit
  covers them.
- Three mutants survive the bench and change nothing at the ports, and
  `make proof` covers all three (*Design review*, sections Surviving mutant
  of the busy synchronizer and Mutants that survived the bench).
- The sign-off's rtl check rests 207 of 95,423 compare points on random
  cycles in run 54. Its check of the netlist against synthesis is a
  full proof.
- The flow's own equivalence run ends undecided on routed netlists (*ECO of
  release 1.2*).
- The bench cannot make an engine-side read error meet a decoded beat in
  one cycle, and its `error_region_numbers` subtest also passes on release
  1.1's RTL (*ECO of release 1.2*, section What failed or was not checked).
- The netlist has 77,635 cells after synthesis, above the first estimate of
  about 36,000 and the specification's `cells` setting of 72,000 and within
  the size check's 108,000 (*Design of the inline ECC engine*, section
  Planned size).

## Closed

- Specification, review table, Murphi models and reference model.
- Full-size RTL and bench, meeting the coverage and mutant targets, with
  the repairs of releases 1.5 and 1.6 and a test of each.
- Constraints with the long-life set-up, and every stage to GDS as scripts.
- The sign-off's checks, the own scan, reset, idle power, utilization and
  descriptor port checks, and the hand-off views.

## Building and checking

`make ci` is the test command, which `.ci/run` calls. It runs the model
and register map tests, the patched model's tests, the sign-off's function
checks, the proofs, and the flow through placement with its own checks,
equivalence and `signoff run --early` (about 16 minutes with
`.ci/run` from a clean clone).

`make signoff` builds the hand-off layout from a clean checkout to GDS, the
trunk stage included, runs its whole sign-off and every own check with its
bad-input case, and fails where any fails (about 100 minutes from an empty
build folder in run 40, and 80 minutes in run 54).

`make views` writes the GDS, abstract LEF, netlist, SPEF, Liberty model
per corner and SDC per mode of the hand-off layout into
`build/trunk/views`, and `make trunk-views-check` fails where one of its
models is over 0.05 ns more lenient than flat timing of the layout
(*Timing models against flat timing*). Other targets are `make model`,
`synth`, `place`, `finish`, `trunk-layout`, `own-checks`, `long-life`,
`rates`, `tree-image`, `trunk-route-image` and `bench-src`.

## Releases

Each release note names its stage's make targets. The ECO stages of
releases 1.2 and 1.3 (`eco/eco.mk`, `eco/error_log.tcl`, `eco/rtl.patch`,
`eco/trunk.mk`, `signoff/iecc-eco.toml`, `signoff/iecc-trunk.toml`) and the
stages of 1.4 and 2.0 (`eco/reroute.mk`, `flow/leafless.mk` and their
configurations) stay in the tree outside the build and CI, and run at
commit 14e4d3d. The bench of releases 1.5 and 1.6 applies `eco/tb.patch`
and `eco/model.patch`, and their trunk stage runs `eco/trunk_fit.tcl`,
`eco/widen_def.py` and `eco/trunk_rule.tcl`. Release 1.5's layout is built
at commit 84f313a and release 1.6's at commit a891761.

- 1.0, commit 6f52a38: the first release layout (*Release 1.0*).
- 1.1, commit 5b7a11b: bench and proofs for the surviving mutants, the same
  layout (*Release 1.1*).
- 1.2, commit 3a497d4: the held error log, an ECO of eleven cells
  (*Release 1.2*).
- 1.3, commit 41a4974: trunk segments widened by metal alone (*Release
  1.3*).
- 1.4, not made: every wire routed again, the clock nets first (*Release
  1.4 stage*).
- 2.0, not made: far ways without a leaf stage (*Release 2.0 stage*).
- 1.5, commit 84f313a: the repairs of the sweep's end, failed fills,
  sweep read errors, the enable order and the descriptor port, the register
  clock's trunk rule, in a new layout (*Release 1.5*).
- 1.6, commit a891761: the repairs of a register write lost at a drain's
  end and of a sweep held by a failed check line fill, in a new layout
  placed against its route estimate (*Release 1.6*).
- 1.7, commit 0467461: release 1.6's RTL laid out again with a sparser
  met4 grid, a denser placement with the root zone held sparse and a
  0.45 ns skew aim, the hand-off (*Release 1.7*).

## Required tools

The `signoff` command (the project's sign-off), the synthesis, layout,
simulation and equivalence tools named in *Tools* (`tools/`) with their
versions and steps, Verilator, Yosys, SymbiYosys, OpenROAD and its static
timer, KLayout, rumur, ImageMagick, patch, a C compiler and Python 3 with
pytest. The sky130A kit is read
from `$PDK_ROOT`, and no kit file is copied into the repository.