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

The picture is the hand-off layout, release 1.6. The specification, review
table and integration notes are in `doc/`, and the run records in `runs/`,
listed in *Runs*.

## Status

Release 1.6 (commit a891761) is the hand-off: the repairs of a register
write lost at a drain's end and of a sweep that waited forever on a failed
check line, in a new layout whose placement swells cells where its route
estimate is crowded (*Release 1.6*). Run 46 of *Runs*, `make signoff` on a
clean checkout of that commit with an empty build folder, gave
**SIGNOFF PASS** on the 28 checks of its configuration
(`signoff/iecc.toml`) that apply there. The lock check needs the locked
limits beside the checkout and passed in the working tree. Run 45, the
clean build before it, failed the electrical check on one detoured net,
which the ECO round now repairs in repeated rounds. The block is not signed
off, because `make signoff` fails on the project's own clock check, whose
two misses, insertion delay and the trunk rule, are listed in
`signoff/pending`. Against release 1.5, global
routing ends 2,118 tracks over the adjusted capacity rather than 8,403 and
the trunk rule's spacing shapes fell from 10,645 to 8,722, but insertion
is 3.760 ns rather than 3.699 ns and 910 trunk nets stay narrowed rather
than 891. None of these comes back to release 1.3's figures (3.588 ns,
532 narrowed nets, 5,904 shapes, 1,369 tracks).

| Target | Limit | Hand-off layout | Check |
|---|---|---|---|
| hit reads and writes, 32-cycle memory | 1 beat per cycle | 1.000000 each, and with 14 entries the limit holds up to a memory latency of 49 cycles for reads and 38 for writes | bench |
| sequential streams, 32-cycle memory | 8 beats in 9 cycles | 0.888889 read and write, and with 14 entries the limit holds up to a memory latency of 32 cycles for reads and 37 for writes | bench |
| address latency | at most 7 cycles | 6 | bench |
| read latency | at most 5 cycles | 4 | bench |
| setup at ss, OCV and aging | no negative slack | +0.204 ns (`rst_n` recovery) | sign-off slack |
| hold at ss and ff | no negative slack | +0.250 ns, +0.098 ns | sign-off slack |
| clock skew | at most 0.6 ns | 0.499 ns at ss | own clock check |
| clock insertion | at most 3.5 ns | **3.760 ns at ss** | own clock check |
| clock transition | at most 0.40 ns | 0.354 ns at ss | own clock check |
| clock trunks, met3 and met4, double width and spacing | every trunk net of both clocks | **910 of 7,100 nets narrowed, 112 off the layers**; both `reg_clk` trunk nets keep the rule | own clock check |
| data slew, capacitance, fanout | 0.75 ns and the kit's | met | sign-off electrical |
| register clock pin slew at tt | at most 150 ps | 129.1 ps | sign-off clocks |
| idle standard-cell power | at most 15 % of full load | 4.5 % | own idle power check |
| static IR drop | at most 2 % per rail | 0.74 % | sign-off IR |
| DRC, LVS | clean | clean | sign-off |
| utilization at the floorplan | 44 % | 44.44 % | own utilization check |
| outline | about 3:2 | 3,193.78 x 2,137.92 um | fixed at RTL freeze |
| coverage, lines and branches | at least 90 % | 99.08 %, 98.86 % | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutants |
| trunk stage against the finished layout | no clock or trunk figure worse, insertion within 5 ps | no figure worse but `reg_clk` insertion, 3 ps later at ss | own clock comparison |
| timing models against sign-off timing | at most 0.05 ns more lenient | 0.006 ns | `make trunk-views-check` |

SRAM timing, power and IR figures are estimates, since the macros have a
typical view only.

## Open

- Clock insertion is 3.760 ns at ss against 3.5 ns, and the best seen is
  3.553 ns on release 1.4's trial route (run 32), which was not kept. The
  far ends of the read and write buffers and the north strip arrive within
  0.1 ns of each other on the tree as built, and the two clock gate levels
  take 0.86 ns of the latest way before derating. Four tree structures
  were built, a stage that takes the leaf stage off the late ways stopped
  at the tree stage, and release 1.6's trials of chains without a head
  buffer, longer repeater segments and gate copies kept apart round the
  root gave no gain (*Clock tree built to a stage budget*, *Clock tree
  round a shared distribution*, *Release 2.0 stage*, *Release 1.6*).
- The clock trunk rule is missed on 910 nets with 3,752 default-width
  segments, 112 nets run 441 um off met3 and met4, and 8,722 shapes lie
  within the rule's spacing. The best seen, on release 1.3's layout of
  release 1.2's netlist, was 532 nets and 5,904 shapes. Crowding round the
  root, the net's own pieces and the supply grid block the rest (*Trunk
  rule of release 1.3*, *Release 1.4 stage*, *Release 1.6*).
- Global routing ends 2,118 tracks over the adjusted capacity, and 3,979
  after the repairs' incremental routing, with no gcell edge over its real
  tracks, where the specification asks for no overflow. Release 1.0's
  first global route gave 1,369 (*Release 1.4 stage*, *Release 1.6*).
- A sweep piece whose reads, or whose check line's fills, DRAM keeps
  refusing holds the sweep, writes to the piece and every later write
  request, and a flush, until DRAM answers or software clears the region's
  enable bit (*Design review*, section Repairs of release 1.5, row R1).
- The reference model still poisons a sweep piece that DRAM answers with an
  error, where the RTL reads it again, and has no check line fill that a
  later fill answers. Its DRAM errors are permanent.
- Consecutive write bursts shorter than a 64-byte piece are serialized
  where they share a piece, whether aligned or not. Short unaligned writes
  run at 0.049 beats per cycle in the bench of run 46, and no limit
  covers them.
- Three mutants survive the bench and change nothing at the ports, and
  `make proof` covers all three (*Design review*, sections Surviving mutant
  of the busy synchronizer and Mutants that survived the bench).
- The sign-off's rtl check rests 192 of 95,420 compare points on random
  cycles in run 46. Its check of the netlist against synthesis is a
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
build folder in run 40, and two hours in run 46 beside other runs).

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
at commit 84f313a.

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
  placed against its route estimate, the hand-off (*Release 1.6*).

## Required tools

The `signoff` command (the project's sign-off), the synthesis, layout,
simulation and equivalence tools named in *Tools* (`tools/`) with their
versions and steps, Verilator, Yosys, SymbiYosys, OpenROAD and its static
timer, KLayout, rumur, ImageMagick, patch, a C compiler and Python 3 with
pytest. The sky130A kit is read
from `$PDK_ROOT`, and no kit file is copied into the repository.