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

The specification is `doc/plan.rst` (design) and `doc/interface.rst` (ports,
registers, behaviour), the review table is `doc/design_review.rst`, the
notes for the SoC's integrators are `doc/integration.rst`, and the run
records are in `runs/`.

## Status

Release 1.2 (commit 3a497d4) holds an uncorrectable or DRAM error record
in the error log until software clears its interrupt bit and reads version
0x0102 (`runs/release-1.2.rst`). It is an ECO on release 1.1's routed
layout, and its layout and views (`build/eco/views`) are the hand-off.
Figures come from one `make signoff SIGNOFF_FLAGS=--record` run on a clean
checkout of commit 3a497d4, which built release 1.1's layout (that of
commit 6f52a38, unchanged since release 1.0) and the ECO on it. The
sign-off command gave **SIGNOFF PASS** on all 29 checks of release 1.1's
configuration and on all 30 of release 1.2's (`signoff/iecc-eco.toml`,
with the frozen check against release 1.1's layout). `signoff run
signoff/iecc-eco.toml --release`, run once on commit e0a41b8 with that
layout, gave **SIGNOFF PASS** with the release bars, its comparison with
the record passing 28 of 28 items. The
project's own clock check fails on insertion delay and on the clock trunk
rule on both layouts, with the same figures, so `make signoff` exits with
an error, and both stay open in `signoff/pending`. The block is not signed
off.

The table gives the hand-off layout's figures. Release 1.1's layout gives
the same, to the digits shown, except where the table says otherwise.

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
| ECO against release 1.1's layout | ports, pins, outline, placement and clock tree kept; at most 16 cells added, 100 nets rerouted | all kept; 11 cells added, none moved, removed or resized; 54 nets rerouted | sign-off frozen check and goals |
| setup at ss_100C_1v60, OCV and aging | no negative slack | +0.387 ns | sign-off slack check |
| hold at ss_100C_1v60 and ff_n40C_1v95 | no negative slack | +0.334 ns, +0.098 ns | same |
| register clock pin slew at tt | at most 150 ps | 142.9 ps | sign-off clock check |
| slew, capacitance, fanout | kit and SDC limits, 0.75 ns data | met | sign-off electrical check |
| clock skew at every corner and mode | at most 0.6 ns | 0.488 ns at ss | own clock check |
| clock insertion at every corner and mode | at most 3.5 ns | **3.588 ns at ss**, 1.963 at tt, 1.333 at ff | own clock check, open |
| clock transition at every tree pin | at most 0.40 ns | 0.363 ns at ss | own clock check |
| clock polarity | every clock pin on the rising edge | every way has an even count of inverters | own clock check |
| clock trunks on met3 and met4 at double width | every trunk net | **619 of 6,196 nets with default-width segments over 2 um, 141 with 695 um off met3 and met4** | own clock check, open |
| ECO's clock figures | no worse than release 1.1's | all 33 equal | own clock comparison |
| idle standard-cell power | at most 15 % of full load | 4.5 % | own idle power check |
| static IR drop, straps fed at their ends | at most 2 % per rail | 0.73 % | sign-off IR check |
| DRC, LVS | clean | clean | sign-off DRC and LVS |
| utilization at the floorplan | 44 % | 43.96 % | own utilization check |
| outline | about 3:2, fixed at RTL freeze | 3,193.78 x 2,137.92 um | `runs/rtl-freeze.rst` |
| cells | planned 74,000 at OUTSTANDING 14; size check 108,000 | 74,361 after synthesis of the patched RTL (74,321 for release 1.1); 127,974 placed (127,963) | sign-off size check |
| timing models against sign-off timing | within 0.05 ns | within 0.009 ns at every corner, on the views of both layouts | `make views-check`, `make eco-views-check` |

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
routed database; the whole sign-off of both layouts (SIGNOFF PASS on 29 and 30 checks,
figures in `runs/signoff.csv`); the project's scan shift,
four-state reset, idle power and utilization checks; the hand-off views,
whose timing models agree with the sign-off's timing within 9 ps
(`runs/views-check.rst`), the long-life excerpt (`make long-life`,
`runs/long-life-evidence.rst`) and the integration notes
(`doc/integration.rst`); the release notes (`runs/release-1.0.rst`,
`runs/release-1.1.rst`, `runs/release-1.2.rst`). Release 1.1 added a bench
subtest or a proof for each mutant that had survived the bench, and a clock
check that fails on any clock pin reached through an odd count of
inverters. Release 1.2 added the held error log as an ECO of eleven cells
on release 1.1's routed database (review rows E1 to E5, `runs/eco-1.2.rst`),
its own sign-off configuration with a frozen check and goals, a bench run
of the error log that fails on release 1.1's RTL, and a comparison that
holds the ECO's clock figures to release 1.1's.

The chosen depth of 14 tracker entries holds the rate goals, set at the
bench's 32-cycle memory, up to a memory latency of 49 cycles for hit
reads, 38 for hit writes, 37 for the write stream and 32 for the read
stream; the tracker depth limits all four (`runs/memory-latency.rst`,
`make rates`).

What is open:

- clock insertion delay at ss is 3.588 ns against 3.5 ns (4.698 ns with
  the first tree; best seen 3.566 ns, run 19). Four tree structures were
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
  of the 1.0 tree on the same stage figures;
- the clock trunk rule, on both layouts: the router narrows 619 trunk
  nets to the default width for more than 2 um and takes 141 off met3 and
  met4 for 695 um in all. 2,095 of the 2,730 narrow segments lie within
  250 um of the root, where the head buffers' double-width nets crowd a
  small area; a ring of 150 um rather than 60 um round the root cleared
  most of them but cost 0.11 ns of insertion and broke the clock slew limit
  (run 24). Of the 635 further out, 62 lie inside the box of three track
  pitches round a pin of their net (2.04 um on met3, 2.76 um on met4) in
  which the router narrows such a net, and 573 do not, so most of them are
  not pin approaches and their cause is not known (every net is listed in
  `runs/long-life-evidence.rst`);
- global routing goes into detailed routing with no gcell edge over its
  tracks but with tracks over the capacity that the layer adjustments
  leave (1,369 at the end of global routing in the release build), so the
  specification's rule of no overflow before detailed routing is not met
  (`runs/clock-tree-budget.rst`, section Placement);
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
  cycles rather than a proof on release 1.2's layout (224 on release
  1.1's; decoder syndrome registers among them); its equiv check, netlist
  against synthesis, is a full proof on both;
- the flow's own equivalence run, which proves release 1.1's placed
  netlist in CI, ends undecided on routed netlists (release 1.1's and the
  ECO's), so the ECO is judged by the sign-off's equiv check on its placed
  layout instead (`runs/eco-1.2.rst`);

## Building and checking

The test command is `make ci`. It runs the model and register map tests
(pytest), the sign-off's function checks (`signoff run signoff/iecc.toml
--only lock,design,bench,mutants,coverage`), the release 1.2 function
checks on the patched copy (`make eco-function`), the proofs of `make proof`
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

`make signoff` builds release 1.1's layout from a clean checkout to GDS
(about 18 minutes on 8 threads) and release 1.2's ECO on it, runs the
whole sign-off of release 1.1 (`signoff/iecc.toml`, about an hour), every
own check (scan shift through all 17 chains, four-state reset, clock skew,
insertion, slew and trunk rule at every corner and mode, idle power,
utilization) and each one's bad-input case, then the ECO's equivalence
before routing, the whole sign-off of release 1.2 (`signoff/iecc-eco.toml`,
about an hour) and the own checks on its layout with the clock comparison
and its bad-input case, and fails where any of them fails. `make signoff
SIGNOFF_FLAGS=--record` also records both runs' figures in
`runs/signoff.csv`.

Release 1.2 is an ECO on release 1.1's routed layout (`eco/`). `make
eco-layout` applies the RTL patch to a copy under `build/eco/src`,
synthesizes it as the equivalence reference, and runs `eco/error_log.tcl`
on release 1.1's routed database (about 3 minutes); `make eco-equivalence`
runs the sign-off's equiv check on the ECO's placed layout before routing;
`make eco-function` (in CI) runs the patched model's tests and the release
1.2 configuration's lock, design and bench checks on the patched copy;
`make eco-own-checks` runs the own checks on the ECO layout and compares
its clock figures with release 1.1's; `make eco-views` and `make
eco-views-check` write and check its views in `build/eco/views`, and
`make eco-image` draws the area round the new cells
(`runs/eco_error_log.png`).

`make views` writes the hand-off views into `build/views`: the GDS, an
abstract LEF, the netlist, SPEF and a Liberty timing model for each corner
(each model written in a session with only its corner loaded, the SPEF
extracted from the final DEF as the sign-off extracts it), and the SDC of
each mode. `make views-check` compares each corner's model with flat
timing of the same ports on the routed layout and the sign-off's parasitics,
and fails where a model is more lenient by over 0.05 ns or a figure is
missing (`make views-check-faults` shows it stop on an edited model). `make long-life` writes `runs/long-life-evidence.rst` from the whole
sign-off's timing output and the clock check of the same layout. Other
targets: `make model` (Murphi models, outside CI), `make synth`,
`make place`, `make finish`, `make own-checks`, `make route-image` (the
picture above), `make tree-image` (the clock tree's cells and trunk nets,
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
