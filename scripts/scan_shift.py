#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys

BENCH = """`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit REGISTER_CLOCK [CHAINS] = '{{{register_clock}}};
  localparam int EXTRA = {extra};

  logic clk = 0;
  logic reg_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [31:0] state [CHAINS];
  bit history [CHAINS][$];
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  iecc dut (
    .clk(clk), .reg_clk(reg_clk), .rst_n(1'b1), .reg_rst_n(1'b1),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][7];
  endfunction

  // one clock at a time shifts its own chains, so a flop on the other clock breaks its chain
  task automatic shift(bit on_register_clock);
    int cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (REGISTER_CLOCK[chain] == on_register_clock && 2 * LENGTH[chain] + EXTRA > cycles) cycles = 2 * LENGTH[chain] + EXTRA;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (REGISTER_CLOCK[chain] != on_register_clock) continue;
        scan_in[chain] = next_bit(chain);
        history[chain].push_back(scan_in[chain]);
      end
      #10;
      if (on_register_clock) reg_clk = 1; else clk = 1;
      #20;
      if (on_register_clock) reg_clk = 0; else clk = 0;
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index = cycle + 1 - LENGTH[chain];
        if (REGISTER_CLOCK[chain] != on_register_clock || index < 0 || index >= LENGTH[chain] + EXTRA) continue;
        checked[chain]++;
        if (scan_out[chain] !== history[chain][index]) begin
          if (wrong[chain] == 0) first_wrong[chain] = cycle + 1;
          wrong[chain]++;
        end
      end
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h5EED_0001 + 32'(chain) * 32'h9E37_79B9;
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    #100;
    shift(0);
    shift(1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d checked %0d wrong %0d first %0d", chain, LENGTH[chain], checked[chain],
               wrong[chain], first_wrong[chain]);
    end
    $display("SCAN DONE");
    $finish;
  end
endmodule
"""


def read_chains(path):
    rows = [line.rstrip("\n").split("\t") for line in open(path)]
    if not rows or rows[0][:5] != ["chain", "clock", "scan_in", "scan_out", "length"]:
        sys.exit(f"{path}: not a chain table")
    chains = []
    for row in rows[1:]:
        number, clock, scan_in, scan_out, length = row[:5]
        flops = row[5].split() if len(row) > 5 else []
        if scan_in != f"scan_in[{number}]" or scan_out != f"scan_out[{number}]" or int(length) != len(flops):
            sys.exit(f"{path}: chain {number} does not match its ports or flop count")
        chains.append((int(number), clock, int(length)))
    if [chain[0] for chain in chains] != list(range(len(chains))):
        sys.exit(f"{path}: chains are not numbered from 0")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", type=int, required=True, help="number of chains the plan has")
    parser.add_argument("--register-clock", default="reg_clk")
    parser.add_argument("--extra", type=int, default=32)
    parser.add_argument("--options", default="", help="simulator options for gate-level netlists, as one word")
    parser.add_argument("--simulate", required=True, help="simulation command that reads OUT/files.f")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if len(chains) != args.expect:
        sys.exit(f"{len(chains)} chains in {args.chains}, the plan has {args.expect}")
    for path in [args.netlist] + args.models:
        if not os.path.isfile(path):
            sys.exit(f"missing {path}")
    os.makedirs(args.out, exist_ok=True)
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    with open(bench, "w") as out:
        out.write(BENCH.format(chains=len(chains), lengths=", ".join(str(chain[2]) for chain in chains),
                               register_clock=", ".join("1" if chain[1] == args.register_clock else "0" for chain in chains),
                               extra=args.extra))

    # the netlist with the kit's functional cell models, four-state, no delays
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as out:
        out.write("\n".join(shlex.split(args.options) + args.models + [args.netlist, bench]) + "\n")
    command = shlex.split(args.simulate)
    if files not in command:
        sys.exit(f"the simulation command does not read {files}")
    run_log = os.path.join(args.out, "run.log")
    with open(run_log, "w") as text:
        text.write(shlex.join(command) + "\n")
        text.flush()
        try:
            status = subprocess.run(command, stdout=text, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except (subprocess.TimeoutExpired, OSError) as fault:
            sys.exit(f"the shift did not run: {fault}")
    output = open(run_log).read()
    if status or "SCAN DONE" not in output:
        sys.exit(f"the shift did not finish (exit {status}), see {run_log}")

    results = {int(m.group(1)): tuple(int(v) for v in m.groups()[1:])
               for m in re.finditer(r"^SCAN chain (\d+) length (\d+) checked (\d+) wrong (\d+) first (-?\d+)$", output, re.M)}
    failed = 0
    print("chain  clock    length  checked  wrong  first wrong cycle")
    for number, clock, length in chains:
        if number not in results:
            print(f"{number:5d}  {clock:7s}  no result")
            failed += 1
            continue
        _, checked, wrong, first = results[number]
        good = wrong == 0 and checked == length + args.extra
        failed += not good
        print(f"{number:5d}  {clock:7s}  {length:6d}  {checked:7d}  {wrong:5d}  {first if wrong else '':>5}  {'ok' if good else 'FAIL'}")
    flops = sum(chain[2] for chain in chains)
    if failed:
        sys.exit(f"FAIL scan shift: {failed} of {len(chains)} chains do not deliver their pattern after their length")
    print(f"PASS scan shift: {len(chains)} chains, {flops} flops, each pattern out after exactly its chain's length")


if __name__ == "__main__":
    main()
