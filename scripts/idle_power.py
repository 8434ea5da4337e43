#!/usr/bin/env python3

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

WRAPPER = """`timescale 1ns/1ps

module power_activity;
  {bench} bench ();
  longint full_start;
  longint full_end;
  longint idle_start;
  longint idle_end;

  // without windows the run only reports them; with windows it dumps the netlist's activity in each
  initial begin
    if ($value$plusargs("full_start_ns=%d", full_start) && $value$plusargs("full_end_ns=%d", full_end) &&
        $value$plusargs("idle_start_ns=%d", idle_start) && $value$plusargs("idle_end_ns=%d", idle_end)) begin
      $dumpfile("{dump}");
      #(full_start);
      $dumpvars(0, bench.dut);
      #(full_end - full_start);
      $dumpoff;
      #(idle_start - full_end);
      $dumpon;
      #(idle_end - idle_start);
      $dumpoff;
    end
  end
endmodule
"""

WINDOWS = ("full_start_ns", "full_end_ns", "idle_start_ns", "idle_end_ns")


def run(command, log, timeout):
    with open(log, "w") as text:
        text.write(shlex.join(command) + "\n")
        text.flush()
        try:
            return subprocess.run(command, stdout=text, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except (subprocess.TimeoutExpired, OSError) as fault:
            sys.exit(f"{command[0]} did not run: {fault}")


def simulate(args, files, log, plusargs):
    with open(files, "w") as out:
        out.write("\n".join(plusargs) + "\n")
        out.write("\n".join(args.sources) + "\n")
    command = shlex.split(args.simulate)
    if files not in command:
        sys.exit(f"the simulation command does not read {files}")
    status = run(command, log, args.timeout)
    output = open(log, errors="replace").read()
    if status or not re.search(r"^BENCH PASS$", output, re.M) or re.search(r"^BENCH FAIL", output, re.M):
        sys.exit(f"the workload did not pass on the netlist (exit {status}), see {log}")
    figures = {}
    for name in WINDOWS:
        found = re.findall(rf"^FIGURE {name} (\d+)$", output, re.M)
        if len(found) != 1:
            sys.exit(f"{log}: FIGURE {name} printed {len(found)} times")
        figures[name] = int(found[0])
    if not figures["full_start_ns"] < figures["full_end_ns"] <= figures["idle_start_ns"] < figures["idle_end_ns"]:
        sys.exit(f"windows out of order: {figures}")
    return figures


def standard_cells(path):
    try:
        groups = json.load(open(path))
        return groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"], groups
    except (OSError, ValueError, KeyError, TypeError) as fault:
        sys.exit(f"{path}: power not read ({fault})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--options", default="", help="simulator options for gate-level netlists, as one word")
    parser.add_argument("--sources", nargs="+", required=True, help="models, netlist and bench files")
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--test", default="workload")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulation command that reads OUT/run.f")
    parser.add_argument("--layout", required=True, help="layout tool command that runs a script")
    parser.add_argument("--windows", help="use these window figures, one 'FIGURE name value' a line, in place of the first run's")
    parser.add_argument("--limit", type=float, default=0.15)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    dump = os.path.join(args.out, "activity.vcd")
    wrapper = os.path.join(args.out, "power_activity.sv")
    with open(wrapper, "w") as out:
        out.write(WRAPPER.format(bench=args.bench_top, dump=dump))
    missing = [path for path in args.sources if not os.path.isfile(path)]
    if missing:
        sys.exit(f"missing {' '.join(missing)}")
    args.sources = shlex.split(args.options) + args.sources + [wrapper]
    files = os.path.join(args.out, "run.f")

    # the netlist's own windows first, since its cycle counts can differ from the rtl's
    if args.windows:
        text = open(args.windows).read()
        windows = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (\d+)$", text, re.M) if name in WINDOWS}
        if set(windows) != set(WINDOWS):
            sys.exit(f"{args.windows} does not give every window")
        if not windows["full_start_ns"] < windows["full_end_ns"] <= windows["idle_start_ns"] < windows["idle_end_ns"]:
            sys.exit(f"windows out of order: {windows}")
    else:
        windows = simulate(args, files, os.path.join(args.out, "windows.log"), [f"+test={args.test}"])
    print("windows (ns): " + ", ".join(f"{name} {value}" for name, value in windows.items()))
    if os.path.exists(dump):
        os.remove(dump)
    again = simulate(args, files, os.path.join(args.out, "activity.log"),
                     [f"+test={args.test}"] + [f"+{name}={value}" for name, value in windows.items()])
    if again != windows and not args.windows:
        sys.exit(f"the second run moved its windows: {again}")
    if not os.path.isfile(dump) or os.path.getsize(dump) < 1000:
        sys.exit(f"no activity dump in {dump}")

    # power of each window in a session of its own
    power = {}
    for window in ("full", "idle"):
        begin = windows[f"{window}_start_ns"] * 1000
        end = windows[f"{window}_end_ns"] * 1000
        out = os.path.join(args.out, window)
        env = dict(os.environ, POWER_ACTIVITY=dump, POWER_SCOPE="power_activity/bench/dut", POWER_BEGIN=str(begin),
                   POWER_END=str(end), POWER_OUT=out)
        log = out + ".log"
        with open(log, "w") as text:
            try:
                status = subprocess.run(shlex.split(args.layout) + ["scripts/idle_power.tcl"], env=env, stdout=text,
                                        stderr=subprocess.STDOUT, timeout=args.timeout).returncode
            except (subprocess.TimeoutExpired, OSError) as fault:
                sys.exit(f"power of the {window} window did not run: {fault}")
        annotated = re.search(r"Annotated (\d+) pin activities", open(log).read())
        if status or not annotated:
            sys.exit(f"power of the {window} window failed (exit {status}), see {log}")
        power[window], groups = standard_cells(out + ".json")
        print(f"{window}: {(end - begin) / 1e6:.3f} us, {annotated.group(1)} pins annotated, standard cells {power[window] * 1e3:.3f} mW "
              f"(sequential {groups['Sequential']['total'] * 1e3:.3f}, combinational {groups['Combinational']['total'] * 1e3:.3f}, "
              f"clock {groups['Clock']['total'] * 1e3:.3f}), macros {groups['Macro']['total'] * 1e3:.3f} mW left out")
    if power["full"] <= 0:
        sys.exit("no full-load power")
    ratio = power["idle"] / power["full"]
    if ratio > args.limit:
        sys.exit(f"FAIL idle power: standard cells {power['idle'] * 1e3:.3f} mW at idle is {ratio:.1%} of "
                 f"{power['full'] * 1e3:.3f} mW at full load, limit {args.limit:.0%}")
    print(f"PASS idle power: standard cells {power['idle'] * 1e3:.3f} mW at idle is {ratio:.1%} of "
          f"{power['full'] * 1e3:.3f} mW at full load, limit {args.limit:.0%}")


if __name__ == "__main__":
    main()
