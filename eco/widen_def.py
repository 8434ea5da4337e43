#!/usr/bin/env python3
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_segments(path):
    segments = {}
    with open(path) as listed:
        for line in listed:
            fields = line.split()
            if not fields:
                continue
            name, layer = fields[0], fields[1]
            x0, y0, x1, y1 = (int(value) for value in fields[2:6])
            key = (layer, frozenset({(x0, y0), (x1, y1)}))
            segments.setdefault(name, {})[key] = 0
    return segments


def path_points(text):
    points = []
    for x, y in POINT.findall(text):
        last = points[-1] if points else (None, None)
        points.append((int(last[0]) if x == "*" else int(x), int(last[1]) if y == "*" else int(y)))
    return points


# A listed segment (net, layer, two centre-line points in database units) is one routed path of its
# net written with TAPER. Dropping the keyword gives the path the net's non-default rule.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_in", required=True)
    parser.add_argument("--segments", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    segments = read_segments(args.segments)
    widened = 0
    in_nets = False
    net = None
    with open(args.def_in) as source, open(args.out, "w") as target:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                in_nets = True
            elif stripped.startswith("END NETS"):
                in_nets = False
            elif in_nets and stripped.startswith("- "):
                net = stripped.split()[1]
            elif in_nets and net in segments and " TAPER " in line:
                words = stripped.split()
                start = 2 if words[0] == "+" else 1
                if words[0] in ("NEW", "+") and words[start + 1] == "TAPER" and "RECT" not in words:
                    points = path_points(stripped)
                    key = (words[start], frozenset(points))
                    if len(points) == 2 and key in segments[net]:
                        segments[net][key] += 1
                        line = line.replace(" TAPER ", " ", 1)
                        widened += 1
            target.write(line)

    # every listed segment must have been found exactly once
    missed = [(name, key) for name, keys in segments.items() for key, count in keys.items() if count != 1]
    for name, (layer, points) in missed[:20]:
        print(f"widen_def: {name} {layer} {sorted(points)} found {segments[name][(layer, points)]} times", file=sys.stderr)
    if missed:
        print(f"widen_def: {len(missed)} listed segments not found exactly once", file=sys.stderr)
        return 1
    print(f"widen_def: {widened} trunk segments widened in {len(segments)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
