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

The picture is the hand-off layout, release 1.3, with its wires.

The specification is `doc/plan.rst` (design) and `doc/interface.rst` (ports,
registers, behaviour), the review table is `doc/design_review.rst`, the
notes for the SoC's integrators are `doc/integration.rst`, and the run
records are in `runs/`.

## Status

Release 1.3 (commit 41a4974) is the hand-off. It is a metal-only ECO on
release 1.2's routed layout that widens 495 narrow clock trunk segments of
294 nets on met3 and met4 to the trunk rule's width where the rule fits as
they lie (`runs/trunk-rule-1.3.rst`, `runs/release-1.3.rst`). Cells,
netlist and RTL are release 1.2's, which holds an uncorrectable or DRAM
error record in the error log until software clears its interrupt bit and
reads version 0x0102 (`runs/release-1.2.rst`), and every clock figure is
release 1.2's. Its layout and views (`build/trunk/views`) are the hand-off.
Figures come from one `make signoff SIGNOFF_FLAGS=--record` run on a clean
checkout of commit 41a4974 with an empty build folder, which built release
1.1's layout (the same as commit 6f52a38's), release 1.2's ECO on it and
release 1.3's ECO on that. The sign-off command gave **SIGNOFF PASS** on all 30 checks of release
1.3's configuration (`signoff/iecc-trunk.toml`, with the frozen check
against release 1.2's layout). `signoff run signoff/iecc-trunk.toml
--release`, run on commit 90d1293 (41a4974 with the record and documents)
in the same build folder, gave **SIGNOFF PASS** with the release bars, its
comparison with the record passing 28 of 28 items. The project's own clock check
fails on insertion delay and on the clock trunk rule, so `make signoff`
exits with an error, and both stay open in `signoff/pending`. The block is
not signed off.

Release 1.4 was not made. Its stage, which routes every wire of the
hand-off layout again with the clock nets first and by metal alone
(`eco/reroute.mk`), stopped at its global route guard: 6,826 tracks over
the adjusted capacity on release 1.3's netlist, against the limit of 1,369
that the flow's first global route gave before its repairs added 7,449
nets. A trial past the guard left the router's narrow trunk wire as it was
and gave 637 narrow trunk nets and 96 nets off met3 and met4 against the
release rule's 266 and 70, with 292 pins over the slew limit at ss
(`runs/reroute-1.4.rst`). The clock check now also counts other nets'
shapes within the trunk rule's 0.6 um spacing of trunk wire: 5,904 on the
hand-off layout. `make signoff` on a clean checkout of commit 178dd4e with
an empty build folder rebuilt releases 1.1, 1.2 and 1.3 (the hand-off's
DEF equal to commit 41a4974's but for the header), gave **SIGNOFF PASS**
on 31 checks with the record's 28 of 28 items, and failed only on the own
clock check's listed misses, insertion and the trunk rule with its new
spacing count; that run gave the spacing count and the 84-figure clock
comparison below, and every bad-input case stopped its check.

Release 2.0 was not made. Its stage takes the leaf stage (row gate copy
or leaf buffer) off every unit-gated clock way above a routed aim of
3.40 ns, converting the flip-flops to a data enable, and builds the tree
again until no copy stands on such a way (`flow/leafless.mk`). Measured on
the hand-off layout, 701 copies with 2,928 flip-flops were above the aim
and the change was priced at about 237 mW at full load against a bound of
260 mW. On a new placement of release 1.2's netlist the tree stage stopped
after four rounds with 229 copies still above the aim and 8,187 flip-flops
converted, about 277 mW, because the converted areas' small regions
multiply the tree above them and push further ways onto two repeater
pairs; two trials with another region limit also stopped (69 and 82
copies, about 262 mW). No layout was routed (`runs/leafless-2.0.rst`,
figures from the scripts of commit 1bbc8d1).
The clock check and the flow now call any clock net that feeds a tree
cell a trunk. `make signoff` on a clean checkout of commit f52171f with an
empty build folder rebuilt releases 1.1, 1.2 and 1.3 with the changed
scripts (DEFs equal to commit 178dd4e's but for the header), gave
**SIGNOFF PASS** on 30 checks with the record's 28 of 28 items, and failed
only on the own clock check's listed misses, with every clock figure as
before and every bad-input case stopped, the new one for a net that
drives both clock pins and tree cells among them.

The table gives the hand-off layout's figures. The layouts of releases 1.1
and 1.2 give the same, to the digits shown, except where the table says
otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| hit reads, beats per cycle | at least 1.0 | 1.000000 | bench workload run (sign-off goals) |
| hit writes, beats per cycle | at least 1.0 | 1.000000 | same |
| read stream, beats per cycle | at least 0.888888 | 0.888889 | same |
| write stream, beats per cycle | at least 0.888888 | 0.888889 | same |
| address latency | at most 7 cycles | 6 | same |
| read latency | at most 5 cycles | 4 | same |
| coverage, lines and branches | at least 90 % | 99.13 %, 98.91 % of the patched RTL | sign-off coverage check |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutant check |
| ECO against release 1.2's layout | ports, pins, outline, netlist, placement, base layers, clock tree and every layer but met3 and met4 kept; no cell added, removed, resized or moved; at most 619 nets changed | all kept; no cell changed; 294 nets changed | sign-off frozen check and goals |
| setup at ss_100C_1v60, OCV and aging | no negative slack | +0.387 ns | sign-off slack check |
| hold at ss_100C_1v60 and ff_n40C_1v95 | no negative slack | +0.335 ns (+0.334 ns on the earlier layouts), +0.098 ns | same |
| register clock pin slew at tt | at most 150 ps | 142.9 ps | sign-off clock check |
| slew, capacitance, fanout | kit and SDC limits, 0.75 ns data | met | sign-off electrical check |
| clock skew at every corner and mode | at most 0.6 ns | 0.488 ns at ss | own clock check |
| clock insertion at every corner and mode | at most 3.5 ns | **3.588 ns at ss**, 1.963 at tt, 1.333 at ff | own clock check, open |
| clock transition at every tree pin | at most 0.40 ns | 0.363 ns at ss | own clock check |
| clock polarity | every clock pin on the rising edge | every way has an even count of inverters | own clock check |
| clock trunks on met3 and met4 at double width and spacing | every trunk net | **532 of 6,196 nets with 2,235 default-width segments over 2 um (619 nets, 2,730 segments on release 1.2's layout), 141 nets with 695 um off met3 and met4, 5,904 shapes of other nets within the rule's spacing (longest run 22.41 um)** | own clock check, open |
| ECO's clock and trunk figures | no worse than release 1.2's | all 84 no worse: every clock figure and the spacing count equal, the narrow trunk figures lower | own clock comparison |
| idle standard-cell power | at most 15 % of full load | 4.5 % | own idle power check |
| static IR drop, straps fed at their ends | at most 2 % per rail | 0.73 % | sign-off IR check |
| DRC, LVS | clean | clean | sign-off DRC and LVS |
| utilization at the floorplan | 44 % | 43.96 % | own utilization check |
| outline | about 3:2, fixed at RTL freeze | 3,193.78 x 2,137.92 um | `runs/rtl-freeze.rst` |
| cells | planned 74,000 at OUTSTANDING 14; size check 108,000 | 74,361 after synthesis of the patched RTL (74,321 for release 1.1); 127,974 placed (127,963) | sign-off size check |
| timing models against sign-off timing | within 0.05 ns | within 0.009 ns at every corner on the hand-off views, as on those of releases 1.1 and 1.2 | `make trunk-views-check` (`make views-check`, `make eco-views-check`) |

SRAM timing, power and IR figures are estimates, since the macros have a
typical view only.

The RTL was frozen at commit b99bb50 and changed once since, at aa7ca2e,
for review row D9, whose bench run failed on it (`runs/rtl-freeze.rst`).
Release 1.2's change stands as patches in `eco/` (RTL, testbench, reference
model and its tests), applied to a copy, so that `make` still builds
release 1.1.
The outline is fixed in `flow/settings.tcl` at 3,193.78 x 2,137.92 um
(6.828 mm²). An RTL change needs a reason from a report, a review row or a
failing test.

What is closed: the specification and interface documents, the review
table, two Murphi models (`make model`) and the Python reference model; the
full-size RTL with all seven macros and its self-checking bench; coverage
and mutants; the register map in one description with its C header and
bench check; constraints for both modes with the long-life set-up; every
flow stage from synthesis to GDS as scripts, with an ECO stage on the
routed database; the whole sign-off of the hand-off layout (figures in
`runs/signoff.csv`, where the rows of releases 1.1 and 1.2 also stand); the project's scan shift,
four-state reset, idle power and utilization checks; the hand-off views,
whose timing models agree with the sign-off's timing within 9 ps
(`runs/views-check.rst`), the long-life excerpt (`make long-life`,
`runs/long-life-evidence.rst`) and the integration notes
(`doc/integration.rst`); the release notes (`runs/release-1.0.rst`,
`runs/release-1.1.rst`, `runs/release-1.2.rst`, `runs/release-1.3.rst`). Release 1.1 added a bench
subtest or a proof for each mutant that had survived the bench, and a clock
check that fails on any clock pin reached through an odd count of
inverters. Release 1.2 added the held error log as an ECO of eleven cells
on release 1.1's routed database (review rows E1 to E5, `runs/eco-1.2.rst`),
its own sign-off configuration with a frozen check and goals, a bench run
of the error log that fails on release 1.1's RTL, and a comparison that
holds the ECO's clock figures to release 1.1's. Release 1.3 added the
diagnosis of the trunk rule by class with its trials, the metal-only ECO
that widens narrow trunk segments where the rule fits (review rows M1 to
M4), its own sign-off configuration with a frozen check on release 1.2's
layout, a guard that keeps the ECO's layout only if no clock or trunk
figure is worse, and the clock origin, the driver's share, the edge and
the load at each clock pin in the integration notes. The clock check now
counts other nets' shapes within the trunk rule's spacing, and the clock
comparison guards that count (review row F1). Release 1.4's stage, which
routes every wire again with the clock nets first, stands with its guards,
configuration, review rows F1 to F5 and run record, though it wrote no
layout. Release 2.0's stage, which takes the leaf stage off the late clock
ways, stands with its measurement before the build, its tree stage
variant, its configuration, review rows L1 to L6, a bad-input case of the
clock check for a net that drives both clock pins and tree cells, and its
run record, though it wrote no routed layout.

The chosen depth of 14 tracker entries holds the rate goals, set at the
bench's 32-cycle memory, up to a memory latency of 49 cycles for hit
reads, 38 for hit writes, 37 for the write stream and 32 for the read
stream; the tracker depth limits all four (`runs/memory-latency.rst`,
`make rates`).

What is open:

- clock insertion delay at ss is 3.588 ns against 3.5 ns (4.698 ns with
  the first tree; best seen 3.553 ns on release 1.4's trial route, which
  was not kept, and 3.566 ns in run 19). Four tree structures were
  built against it. The third, which the layout keeps, departs from its
  stage budget of 3.3 ns at the repeaters: the far ends of the read and
  write buffers lie 2 mm of wire from the root and need two repeater
  pairs, and the two gate levels take about 0.95 ns
  (`runs/clock-tree-budget.rst`). The fourth, a shared distribution to
  taps with the unit gate copies at the taps, reached 4.24 ns at the tree
  stage against a budget of 3.25 ns, because the distribution must fan out
  to about 160 taps before any gating (`runs/clock-tree-1.1.rst`). A
  fifth structure (far ways gated at the end of shared chains) was
  budgeted and not built, because the chains' first inputs load the root
  and the taps at the chains' ends limit the fan-out, and its far way came
  to about 3.54 to 3.59 ns at the tree stage, no better than the 3.55 ns
  of the 1.0 tree on the same stage figures. Taking the leaf stage off the
  late ways (release 2.0's stage) did not converge at the tree stage and
  needed about 8,200 converted flip-flops, over its power bound
  (`runs/leafless-2.0.rst`);
- the clock trunk rule: on the hand-off layout 532 trunk nets keep 2,235
  default-width segments over 2 um on met3 and met4, 141 nets run 695 um
  off met3 and met4, and 5,904 shapes of other nets lie within the rule's
  spacing of trunk wire. The router writes a trunk net's wire at the
  default width where it could not keep the rule when it routed the net;
  release 1.3 widened every such segment where the rule fits as it lies,
  away from the ways that set insertion and skew. The segments left would
  come too near a piece of their own net (760), are crowded by another
  double-width net (571, most of them round the root), by the supply grid
  (163) or by signal wire (204), or lie on or beside the ways that set
  insertion and skew (537). Each needs other wire moved, and two reroutes
  of the root's nets with the same router moved over 1,300 other nets and
  took more wire off met3 and met4. Routing every wire again from an empty
  die with the clock nets first (release 1.4's trial) left the router's
  narrow wire as it was, in the same band round the root, where only a
  placement change can give the rule's nets room. The wire off the trunk layers approaches
  pins whose way up is taken, follows the global route's guide on met1 or
  met2, or detours (`runs/trunk-rule-1.3.rst`; every net is listed in
  `runs/long-life-evidence.rst`);
- global routing goes into detailed routing with no gcell edge over its
  tracks but with tracks over the capacity that the layer adjustments
  leave (1,369 at the end of global routing in the release build, 6,826
  for a global route of release 1.3's netlist, which has 7,449 more nets
  from the flow's repairs), so the specification's rule of no overflow
  before detailed routing is not met (`runs/clock-tree-budget.rst`,
  section Placement; `runs/reroute-1.4.rst`);
- short unaligned writes run at 0.049 beats per cycle, because consecutive
  short writes to one 64-byte piece are serialized; no limit covers it;
- three mutants survive the bench and change nothing at the ports. The
  register port's busy synchronizer cannot be observed at the specified
  reset length (review table, section Surviving mutant of the busy
  synchronizer). The lookup's gate held open costs only idle power, and the
  sweep's last piece loaded at every edge reads a limit that cannot change
  during a sweep (section Mutants that survived the bench). `make proof`
  covers all three;
- the sign-off's rtl check rests 193 of 93,734 compare points on random
  cycles rather than a proof on the layouts of releases 1.2 and 1.3 (224
  on release 1.1's; decoder syndrome registers among them); its equiv
  check, netlist against synthesis, is a full proof on all three;
- the flow's own equivalence run, which proves release 1.1's placed
  netlist in CI, ends undecided on routed netlists (release 1.1's and the
  first ECO's), so release 1.2's ECO is judged by the sign-off's equiv
  check on its placed layout instead (`runs/eco-1.2.rst`); release 1.3
  changes no cell or connection, which its frozen check confirms;

## Building and checking

The test command is `make ci`. It runs the model and register map tests
(pytest), the sign-off's function checks (`signoff run signoff/iecc.toml
--only lock,design,bench,mutants,coverage`), the release 1.2 function
checks on the patched copy (`make eco-function`), the release 1.3
configuration's lock and design checks (`make trunk-function`), those of
release 1.4's stage (`make reroute-function`) and of release 2.0's
(`make leafless-function`), the proofs of `make proof`
(the bound on a register access, and the lookup gate and sweep limit
behind two equivalent mutants), and the flow through placement with
its own checks (`make flow-ci`: both modes fully constrained, floorplan and
scan targets, equivalence of the placed netlist with the RTL, `signoff run
--early` on the placed DEF, and each check seen to stop on a bad input).
`.ci/run` installs what these need and calls `make ci`.

The register map is described once in `doc/registers.toml`, as of release
1.2. `scripts/regmap.py` checks the description and writes the C header
`sw/iecc_regs.h` and the testbench include `tb/iecc_tb_regmap.svh` from it.
The testbench is frozen at release 1.1, so its include holds the old ID,
and the testbench patch of `eco/` brings it to release 1.2. The tests fail
when the header or the patched include differs from a fresh run or the
description disagrees with the interface specification, and the bench run
`+test=registers` checks every register of the include against the RTL.

`make signoff` builds release 1.1's layout from a clean checkout to GDS,
release 1.2's ECO on it and release 1.3's ECO on that, runs the whole
sign-off of the hand-off layout (`signoff/iecc-trunk.toml`, about an hour),
every own check on it (scan shift through all 17 chains, four-state reset,
clock skew, insertion, slew and trunk rule with its spacing count at every corner and mode, idle
power, utilization) with the comparison of its clock and trunk figures with
release 1.2's, and each check's bad-input case, and fails where any of them
fails. `make signoff SIGNOFF_FLAGS=--record` also records the run's figures
in `runs/signoff.csv`. The earlier layouts' own sign-off runs are targets of
their own: `make signoff-1.1` (release 1.1's configuration, own checks and
their bad inputs) and `make signoff-1.2` (release 1.2's equivalence before
routing, its configuration, its own checks and its clock comparison with
release 1.1).

Release 1.3 is an ECO on release 1.2's routed layout (`eco/trunk.mk`).
`make trunk-layout` runs the clock check on release 1.2's layout, lists the
narrow trunk segments that take the rule's width as they lie
(`eco/trunk_fit.tcl`), widens them in release 1.2's DEF
(`eco/widen_def.py`), reads and checks the result (`eco/trunk_rule.tcl`)
and keeps it only if the clock check on it gives no clock or trunk figure
worse than release 1.2's; `make trunk-trial` repeats it on the root's nets
alone; `make trunk-function` (in CI) checks the configuration against the
lock; `make trunk-own-checks` runs the own checks on the layout with the
comparison; `make trunk-views` and `make trunk-views-check` write and check
its views in `build/trunk/views`; and `make trunk-pictures` draws the
root's area by class (`runs/trunk_root.png`) and one widened net
(`runs/trunk_sample.png`).

Release 1.4's stage (`eco/reroute.mk`) starts from the hand-off layout.
`make reroute` removes every routed wire, runs one global route of all nets
(`eco/reroute_global.tcl`) and stops if its overflow against the adjusted
capacity is above 1,369 tracks; past that, it routes every clock net first
with every signal net in the same run and antennas cured by metal alone
(`eco/reroute_detail.tcl`), stops on any changed cell, wiring fault, rule
or antenna violation, and keeps the layout only if no clock or trunk
figure is worse than release 1.3's (insertion within 5 ps) and the
sign-off's clocks, slack and electrical checks pass on it. `make
reroute-trial` runs the same detailed route past the overflow guard into
`build/reroute/trial` with its clock check, comparison and trunk segments
by class, for the record; `make reroute-picture` draws the root's area
(`runs/reroute_root.png`); `make reroute-function` (in CI) checks its
configuration (`signoff/iecc-reroute.toml`) against the lock.

Release 2.0's stage (`flow/leafless.mk`) is a layout of its own. `make
leafless-measure` reads the hand-off layout's clock ways by class at ss
(`scripts/way_classes.tcl`), lists the leaf drivers above the aim with
their flip-flops, reads their setup with 0.9 ns taken off and prices the
change at tt (`scripts/leafless_estimate.py`); `make leafless-cts` places
release 1.2's netlist in `build/leafless/flow` and runs the tree stage in
rounds (`flow/leafless_tree.tcl` with `flow/cts.tcl`), each converting the
clock pins that the rounds before listed, and stops with the count if a
copy or leaf buffer still stands on a way above the aim after four rounds
or a net drives both clock pins and tree cells; `make leafless-reprice`
prices the stage's own counts; `make leafless-layout` would route,
finish and widen the trunk as release 1.3 did, keeping the widened layout
only if no clock or trunk figure is worse, for
`signoff/iecc-leafless.toml`.

Release 1.2 is an ECO on release 1.1's routed layout (`eco/`). `make
eco-layout` applies the RTL patch to a copy under `build/eco/src`,
synthesizes it as the equivalence reference, and runs `eco/error_log.tcl`
on release 1.1's routed database (about 3 minutes); `make eco-equivalence`
runs the sign-off's equiv check on the ECO's placed layout before routing;
`make eco-function` (in CI) runs the patched model's tests and the release
1.2 configuration's lock, design and bench checks on the patched copy,
which is release 1.3's bench too;
`make eco-own-checks` runs the own checks on the ECO layout and compares
its clock figures with release 1.1's; `make eco-views` and `make
eco-views-check` write and check its views in `build/eco/views`, and
`make eco-image` draws the area round the new cells
(`runs/eco_error_log.png`).

`make views` writes the views of each layout, the hand-off's into
`build/trunk/views`, release 1.2's into `build/eco/views` and release
1.1's into `build/views`: the GDS, an
abstract LEF, the netlist, SPEF and a Liberty timing model for each corner
(each model written in a session with only its corner loaded, the SPEF
extracted from the final DEF as the sign-off extracts it), and the SDC of
each mode. `make views-check` compares each corner's model with flat
timing of the same ports on the routed layout and the sign-off's parasitics,
and fails where a model is more lenient by over 0.05 ns or a figure is
missing (`make views-check-faults` shows it stop on an edited model). `make long-life` writes `runs/long-life-evidence.rst` from the hand-off
layout's whole sign-off, its timing output and its clock check. Other
targets: `make model` (Murphi models, outside CI), `make synth`,
`make place`, `make finish`, `make own-checks`, `make trunk-route-image`
(the picture above, the hand-off layout; `make route-image` draws release
1.1's), `make tree-image` (the clock tree's cells and trunk nets,
`runs/iecc_clock_tree.png`), and `make rates` (outside CI: the workload run at memory
latencies of 32 to 60 cycles and `OUTSTANDING` of 14, 16 and 24, written to
`runs/rates.rst` in about 20 seconds).

Required tools, all installed on the build machine: the `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst` (with
their versions and the step each runs), Verilator, Yosys, SymbiYosys
(`make proof`), OpenROAD (pictures and the views' SPEF), KLayout (GDS merge), rumur (models),
ImageMagick, a C compiler (header test) and Python 3 with pytest. The sky130A kit is read from `$PDK_ROOT`; no kit file is
copied into the repository.
