#!/usr/bin/env python3

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

CONTROL = re.compile(r"(valid|ready|_ack|_irq)$")
HANDSHAKE_INPUT = re.compile(r"(valid|ready|_req)$")
FIXED_INPUTS = {"clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en", "test_mode"}

BENCH = """`timescale 1ns/1ps

module reset_outputs_tb;
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n;
  logic reg_rst_n;
  logic scan_en = 0;
  logic test_mode = 0;
{declarations}
  bit checking = 0;
  int samples = 0;
  int unknown = 0;
  string phase = "power-on";

  iecc dut (.*);

  initial forever #({clock_half}) clk = ~clk;
  initial begin
    #{register_offset};
    forever #({register_half}) reg_clk = ~reg_clk;
  end

  // handshake inputs stay idle; every other input is left unknown, as a bus may leave it
  initial begin
{idle_inputs}
  end

  task automatic look(string clock);
{checks}
  endtask

  always @(negedge clk) if (checking) look("clk");
  always @(negedge reg_clk) if (checking) look("reg_clk");

  initial begin
    // both resets asserted just after power-on for the longer minimum length, then each alone for its own
    #1;
    rst_n = 0;
    reg_rst_n = 0;
    repeat ({register_reset}) @(posedge reg_clk);
    checking = 1;
    @(negedge reg_clk) reg_rst_n = 1;
    @(negedge clk) rst_n = 1;
    repeat ({settle}) @(posedge clk);

    phase = "core reset alone";
    @(negedge clk) rst_n = 0;
    repeat ({core_reset}) @(posedge clk);
    @(negedge clk) rst_n = 1;
    repeat ({settle}) @(posedge clk);

    phase = "register port reset alone";
    @(negedge reg_clk) reg_rst_n = 0;
    repeat ({register_reset}) @(posedge reg_clk);
    @(negedge reg_clk) reg_rst_n = 1;
    repeat ({settle}) @(posedge clk);

    $display("RESET samples %0d unknown %0d", samples, unknown);
    $display("RESET DONE");
    $finish;
  end
endmodule
"""

CHECK = """    samples++;
    if ($isunknown({name})) begin
      unknown++;
      if (unknown <= 40) $display("UNKNOWN %s at %0d ns on %s edge: {name} = %b", phase, $time, clock, {name});
    end"""


def top_ports(design):
    top = design["top"]
    for path in design["files"]:
        text = open(path).read()
        found = re.search(rf"^module\s+{top}\b(.*?)\);", text, re.M | re.S)
        if found:
            header = re.sub(r"//.*", "", found.group(1))
            ports = re.findall(r"\b(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header)
            if not ports:
                sys.exit(f"{path}: no ports read from module {top}")
            return path, [(direction, width or "", name) for direction, width, name in ports]
    sys.exit(f"module {top} not found in the design's files")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--substitute", nargs=2, action="append", default=[], metavar=("SOURCE", "COPY"),
                        help="simulate COPY in place of the design's SOURCE")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulation command that reads OUT/files.f")
    parser.add_argument("--core-reset", type=int, default=4, help="minimum core reset, clk cycles")
    parser.add_argument("--register-reset", type=int, default=8, help="minimum register port reset, reg_clk cycles")
    parser.add_argument("--settle", type=int, default=200, help="clk cycles watched after each release")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    design = json.load(open(args.design))
    for source, copy in args.substitute:
        if source not in design["files"] or not os.path.isfile(copy):
            sys.exit(f"cannot put {copy} in place of {source}")
        design["files"][design["files"].index(source)] = copy
    clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    if set(clocks) != {"clk", "reg_clk"}:
        sys.exit(f"clocks {sorted(clocks)} are not clk and reg_clk")
    path, ports = top_ports(design)
    controls = [name for direction, width, name in ports if direction == "output" and CONTROL.search(name)]
    missing = FIXED_INPUTS - {name for direction, width, name in ports if direction == "input"}
    if missing or len(controls) < 12:
        sys.exit(f"{path}: inputs {sorted(missing)} missing, or only {len(controls)} control outputs found")

    declarations = []
    idle = []
    for direction, width, name in ports:
        if name in FIXED_INPUTS:
            continue
        declarations.append(f"  logic {width + ' ' if width else ''}{name};")
        if direction == "input":
            value = "'0" if HANDSHAKE_INPUT.search(name) or name == "scan_in" else "'x"
            idle.append(f"    {name} = {value};")
    os.makedirs(args.out, exist_ok=True)
    bench = os.path.join(args.out, "reset_outputs_tb.sv")
    with open(bench, "w") as out:
        out.write(BENCH.format(declarations="\n".join(declarations), idle_inputs="\n".join(idle),
                               checks="\n".join(CHECK.format(name=name) for name in controls),
                               clock_half=clocks["clk"] / 2, register_half=clocks["reg_clk"] / 2, register_offset=7.3,
                               core_reset=args.core_reset, register_reset=args.register_reset, settle=args.settle))

    files = os.path.join(args.out, "files.f")
    with open(files, "w") as out:
        out.write("\n".join(design["files"] + args.models + [bench]) + "\n")
    command = shlex.split(args.simulate)
    if files not in command:
        sys.exit(f"the simulation command does not read {files}")
    log = os.path.join(args.out, "run.log")
    with open(log, "w") as text:
        text.write(shlex.join(command) + "\n")
        text.flush()
        try:
            status = subprocess.run(command, stdout=text, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except (subprocess.TimeoutExpired, OSError) as fault:
            sys.exit(f"the simulation did not run: {fault}")
    output = open(log).read()
    found = re.search(r"^RESET samples (\d+) unknown (\d+)$", output, re.M)
    if status or not found or "RESET DONE" not in output:
        sys.exit(f"the simulation did not finish (exit {status}), see {log}")
    samples, unknown = int(found.group(1)), int(found.group(2))
    for line in re.findall(r"^UNKNOWN .*$", output, re.M)[:20]:
        print(line)
    expected = len(controls)
    if samples < expected * args.settle * 3:
        sys.exit(f"FAIL reset outputs: only {samples} samples of {expected} outputs")
    if unknown:
        sys.exit(f"FAIL reset outputs: {unknown} unknown values on {expected} control outputs, see {log}")
    print(f"PASS reset outputs: {expected} control outputs known in {samples} samples, from the end of each minimum reset "
          f"through {args.settle} clk cycles after each release")
    print("outputs: " + " ".join(controls))


if __name__ == "__main__":
    main()
