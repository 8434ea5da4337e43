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

Figures come from commit 3db206d (RTL frozen at b99bb50), from one
`make signoff` run on the layout that it builds (`runs/second-signoff.rst`).
The sign-off command gave **SIGNOFF PASS**, but the block is **not signed
off**: the project's own clock check fails on insertion delay and on the
clock trunk rule, and both stay open in `signoff/pending`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| hit reads, beats per cycle | at least 1.0 | 1.000000 | bench workload run (sign-off goals) |
| hit writes, beats per cycle | at least 1.0 | 1.000000 | same |
| read stream, beats per cycle | at least 0.888888 | 0.888889 | same |
| write stream, beats per cycle | at least 0.888888 | 0.888889 | same |
| address latency | at most 7 cycles | 6 | same |
| read latency | at most 5 cycles | 4 | same |
| coverage, lines and branches | at least 90 % | 99.13 %, 98.91 % | sign-off coverage check |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | sign-off mutant check |
| setup at ss_100C_1v60, OCV and aging | no negative slack | +0.126 ns | sign-off slack check |
| hold at ss_100C_1v60 and ff_n40C_1v95 | no negative slack | +0.250 ns, +0.071 ns | same |
| slew, capacitance, fanout | kit and SDC limits, 0.75 ns data | met | sign-off electrical check |
| clock skew at every corner and mode | at most 0.6 ns | 0.530 ns at ss | own clock check |
| clock insertion at every corner and mode | at most 3.5 ns | **4.698 ns at ss**, 2.520 at tt, 1.651 at ff | own clock check, open |
| clock transition at every tree pin | at most 0.40 ns | 0.383 ns at ss | own clock check |
| clock trunks on met3 and met4 at double width | every trunk net | **418 of 6,262 nets with default-width pin approaches over 2 um, 12 with short met1 or met2 segments** | own clock check, open |
| idle standard-cell power | at most 15 % of full load | 3.8 % | own idle power check |
| static IR drop | at most 2 % per rail | 0.047 % | sign-off IR check |
| DRC, LVS | clean | clean | sign-off DRC and LVS |
| utilization at the floorplan | 44 % | 43.97 % | own utilization check |
| outline | about 3:2, fixed at RTL freeze | 3,193.78 x 2,137.92 um | `runs/rtl-freeze.rst` |
| cells | about 36,000 planned, ceiling 72,000 | 74,282 after synthesis | sign-off size check |

SRAM timing, power and IR figures are estimates, since the macros have a
typical view only.

The RTL is frozen at commit b99bb50 (`runs/rtl-freeze.rst`), and the outline
is fixed in `flow/settings.tcl` at 3,193.78 x 2,137.92 um (6.828 mm²), the
3:2 rectangle at 44 % utilization for the frozen netlist. An RTL change now
needs a reason from a report, a review row or a failing test.

What is closed: the specification and interface documents, the review
table, two Murphi models (`make model`) and the Python reference model; the
full-size RTL with all seven macros and its self-checking bench; coverage
and mutants; constraints for both modes with the long-life set-up; every
flow stage from synthesis to GDS as scripts, with an ECO stage on the routed
database; the whole sign-off of the routed block (SIGNOFF PASS, figures in
`runs/signoff.csv`); the project's scan shift, four-state reset, idle power
and utilization checks; the hand-off views.

What is open:

- clock insertion delay at ss is 4.698 ns against 3.5 ns. Three tree
  structures missed it by 1.0 to 1.4 ns: the longest way from the pin
  holds ten cells at 0.35 to 0.55 ns each, set by the 3.6 mm from the pin to
  the far sinks and the two gate levels (`runs/clock-trunk.rst`);
- the clock trunk rule: the router narrows 418 trunk nets to the default
  width for more than 2 um on their way into pins, and 12 nets keep short
  segments on met1 and met2 (31 um in all);
- the cell count is about twice the plan's 36,000; no value of
  `OUTSTANDING` from 8 to 24 reaches it, and the smallest value that meets
  the rate goals (14) was chosen (`runs/first-synthesis.rst`);
- short unaligned writes run at 0.049 beats per cycle, because consecutive
  short writes to one 64-byte piece are serialized; no limit covers it;
- the register port's busy synchronizer cannot be observed at the ports at
  the specified reset length, so a mutant of it survives; it is equivalent
  under the specification's clocks and minimum reset length (review table,
  section Surviving mutant of the busy synchronizer, and `make proof`);
- the sign-off's rtl check rests 172 of 93,627 compare points on random
  cycles rather than a proof (decoder syndrome registers among them); its
  equiv check, netlist against synthesis, is a full proof.
- the hand-off timing models are faithful to the views' own parasitics but
  not to the sign-off's: at ss their AXI input setup arcs are up to 0.14 ns
  and their early AXI output arcs up to 0.22 ns more lenient than the
  sign-off's timing of the same ports, so `make views-check` fails at ss
  and tt (`runs/views-check.rst`).

## Building and checking

The test command is `make ci`. It runs the model and register map tests
(pytest), the sign-off's function checks (`signoff run signoff/iecc.toml
--only lock,design,bench,mutants,coverage`), the proof that bounds a
register access (`make proof`), and the flow through placement with
its own checks (`make flow-ci`: both modes fully constrained, floorplan and
scan targets, equivalence of the placed netlist with the RTL, `signoff run
--early` on the placed DEF, and each check seen to stop on a bad input).
`.ci/run` installs what these need and calls `make ci`.

The register map is described once in `doc/registers.toml`.
`scripts/regmap.py` checks the description and writes the C header
`sw/iecc_regs.h` and the testbench include `tb/iecc_tb_regmap.svh` from it.
The tests fail when either committed file differs from a fresh run or the
description disagrees with the interface specification, and the bench run
`+test=registers` checks every register of the include against the RTL.

`make signoff` builds the layout from a clean checkout to GDS (about 20
minutes on 8 threads), runs the whole sign-off on it (about 45 minutes),
then every own check (scan shift through all 17 chains, four-state reset,
clock skew, insertion, slew and trunk rule at every corner and mode, idle
power, utilization) and each one's bad-input case, and fails where any of
them fails. `make signoff SIGNOFF_FLAGS=--record` also records the run's
figures in `runs/signoff.csv`.

`make views` writes the hand-off views into `build/views`: the GDS, an
abstract LEF, the netlist, SPEF and a Liberty timing model for each corner
(each model written in a session with only its corner loaded), and the SDC
of each mode. `make views-check` compares each corner's model with flat
timing of the same ports on the routed layout and the sign-off's parasitics,
and fails where a model is more lenient by over 0.05 ns or a figure is
missing (`make views-check-faults` shows it stop on an edited model). Other
targets: `make model` (Murphi models, outside CI), `make synth`,
`make place`, `make finish`, `make own-checks`, `make route-image` (the
picture above), and `make rates` (outside CI: the workload run at memory
latencies of 32 to 60 cycles and `OUTSTANDING` of 14, 16 and 24, written to
`runs/rates.rst` in about 20 seconds).

Required tools, all installed on the build machine: the `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst` (with
their versions and the step each runs), Verilator, Yosys, SymbiYosys
(`make proof`), OpenROAD (pictures), KLayout (GDS merge), rumur (models),
ImageMagick, a C compiler (header test) and Python 3 with pytest. The sky130A kit is read from `$PDK_ROOT`; no kit file is
copied into the repository.
