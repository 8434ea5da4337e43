#!/usr/bin/env python3

import re
import sys


def unit(name):
    parts = re.split(r"[./]", name)
    return parts[0] if parts[0].startswith("u_") else "top"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: path_summary.py REPORT")
    text = open(sys.argv[1]).read()
    paths = re.findall(r"Startpoint: (\S+).*?Endpoint: (\S+).*?Path Type: max(.*?)slack \((?:MET|VIOLATED)\)", text, re.S)
    if not paths:
        sys.exit(f"{sys.argv[1]}: no setup path found")
    print(f"{'slack':>8} {'depth':>5}  start unit -> end unit  start -> end")
    rows = []
    for start, end, body in paths:
        arrival = body.split("data arrival time")[0]
        depth = len(re.findall(r"\((sky130_fd_sc_hd__\w+)\)", arrival)) - 1
        rows.append((float(body.split()[-1]), depth, start, end))
    for slack, depth, start, end in sorted(rows):
        print(f"{slack:8.3f} {depth:5d}  {unit(start)} -> {unit(end)}  {start} -> {end}")


if __name__ == "__main__":
    main()
