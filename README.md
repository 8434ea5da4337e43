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

![placed layout](runs/iecc_placed.png)

The specification is `doc/plan.rst` (design) and `doc/interface.rst` (ports,
registers, behaviour), the review table is `doc/design_review.rst`, and the
run records are in `runs/`.

## Status

Figures come from commit a998c2f for synthesis and placement and from the
RTL of commit d46a10a (the same netlist; d46a10a only rewrites two slice
writes, proved equal) for the bench and the routed pass. The block is **not
signed off**: it has been taken through placement with its checks passing,
and one trial pass went on to GDS with a sign-off run of the logic, timing
and layout groups, which failed (`runs/first-route.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| hit reads, beats per cycle | at least 1.0 | 1.000000 | bench workload run (sign-off bench check) |
| hit writes, beats per cycle | at least 1.0 | 1.000000 | same |
| read stream, beats per cycle | at least 0.888888 | 0.888889 | same |
| write stream, beats per cycle | at least 0.888888 | 0.888889 | same |
| address latency | at most 7 cycles | 6 | same |
| read latency | at most 5 cycles | 4 | same |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, control passed | sign-off mutant check |
| placed setup, ss_100C_1v60, func | within about 5 % of 12.5 ns | +0.22 ns WNS, 0 TNS (ideal clocks) | `runs/trial-placement.rst` |
| cells | about 36,000 planned, ceiling 72,000 | 74,360 | landing synthesis |
| utilization at the floorplan | 44 % | outline sized for 44 % with taps; 46.0 % after detailed placement | landing run |
| routed setup and hold, OCV and aging | no negative slack | setup -0.12 ns on three scan inputs, hold met at both corners | second trial pass, sign-off slack check |
| clock skew, insertion at ss | at most 0.6 ns, 3.5 ns | 0.52 ns, 4.49 ns | second trial pass, flow report |
| clock transition | at most 0.40 ns | 0.378 ns | second trial pass, flow report |
| idle standard-cell power | at most 15 % of full load | 3.9 % | own check on an earlier trial layout |
| static IR drop | at most 2 % per rail | not measured (the check stopped on the netlist) | open |
| DRC, LVS | clean | not run | open |

What is closed: the specification and interface documents, the review table
with the plan's findings, a second review's six cases and the models'
findings; two Murphi models (`make model`) and the Python reference model;
the full-size RTL with all seven macros; the self-checking bench (eight runs,
all passing on the RTL, about 10 s together) and the mutant check;
constraints for both modes with the long-life set-up; synthesis, floorplan,
pins, power grid, scan swap and stitching, and placement as scripted stages;
equivalence of the placed netlist with the RTL; the early sign-off on the
placed layout.

What is open:

- the cell count is about twice the plan's 36,000; no value of
  `OUTSTANDING` from 8 to 24 reaches it, and the smallest value that meets
  the rate goals (14) was chosen (`runs/first-synthesis.rst`);
- the clock tree, routing and finishing stages (`flow/route.mk`) and the
  project's own checks (`flow/own_checks.mk`) run, but are not yet part of
  a `make signoff`; the trial pass shows what is left: clock insertion at ss
  (4.49 ns against 3.5), the trunk rule on met1 and met2 segments, the
  scan input paths, a few slew misses, a rerun with the tree's nets named
  apart from their buffers (which stopped every netlist check), and DRC,
  LVS, IR drop and power;
- coverage is not measured yet, and the RTL is not frozen;
- the short unaligned write rate is low (0.049 beats per cycle) because
  consecutive short writes to one 64-byte piece are serialized; no limit
  covers it;
- the register port's busy synchronizer (the fix for a register port reset
  during a waiting table access) cannot be observed at the ports at the
  specified reset length, so a mutant of it survives; the bench cannot
  show that it is needed.

## Building and checking

The test command is `make ci`. It runs the model tests (pytest), the
sign-off's function checks (`signoff run signoff/iecc.toml --only
lock,design,bench,mutants`), and the flow through placement with its own
checks (`make flow-ci`: both modes fully constrained, floorplan and scan
targets, equivalence of the placed netlist with the RTL, `signoff run
--early` on the placed DEF, and each check seen to stop on a bad input).
`.ci/run` installs what these need and calls `make ci`.

Other targets: `make model` (Murphi models, outside CI), `make synth`,
`make place`, `make finish` (clock tree, routing and GDS), `make own-checks`.

Required tools, all installed on the build machine: the `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off), gatesyn, laypnr,
Poppy and eqcheck (see `tools/README.rst` for versions and which step each
runs), Verilator, Yosys, OpenROAD (pictures), KLayout, rumur (models) and
Python 3 with pytest. The sky130A kit is read from `$PDK_ROOT`; no kit file
is copied into the repository.
