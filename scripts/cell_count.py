#!/usr/bin/env python3

import argparse
import collections
import re
import sys

KINDS = [
    ("macros", re.compile(r"^sky130_sram_")),
    ("clock_gates", re.compile(r"__s?dlclkp_")),
    ("registers", re.compile(r"__s?e?df\w+_\d+$")),
    ("buffers", re.compile(r"__(buf|clkbuf|bufbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$")),
    ("ties", re.compile(r"__conb_")),
    ("physical", re.compile(r"__(tap|fill|decap|diode)")),
]


def kind_of(cell):
    for kind, pattern in KINDS:
        if pattern.search(cell):
            return kind
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()
    text = open(args.netlist).read()
    cells = re.findall(r"^\s*(sky130_\w+)\s+\S+\s*\(", text, re.M)
    if not cells:
        sys.exit(f"{args.netlist}: no cell instance found")
    kinds = collections.Counter(kind_of(cell) for cell in cells)
    standard = sum(count for kind, count in kinds.items() if kind not in ("macros", "physical"))
    figures = {
        "total_cells": standard,
        "logic_cells": standard - kinds["buffers"] - kinds["ties"],
        **{kind: kinds[kind] for kind, _ in KINDS},
        "combinational": kinds["logic"],
    }
    for name, value in figures.items():
        print(f"{name:15s} {value}")


if __name__ == "__main__":
    main()
