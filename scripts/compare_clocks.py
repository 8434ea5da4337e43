import argparse
import pathlib
import re
import sys

INSERTION = re.compile(r"^(\S+) (\S+) (\S+) \([\d.]+ ns\): insertion ([\d.]+) ns at .*, skew ([\d.]+) ns ")
NARROWED = re.compile(r"^(?:FAIL|PASS) (\d+) trunk nets have segments on .* at the default width")
OFF_LAYER = re.compile(r"^(?:FAIL|PASS) (\d+) of \d+ trunk nets run (\d+) um off .*?, longest \S+ ([\d.]+) um")
SLEW = re.compile(r"^(\S+) (\S+) (\S+): (clock slew|clock pin slew) at most ([\d.]+) ns ")
SPACING = re.compile(r"^(?:FAIL|PASS) (\d+) shapes of other nets lie within the rule's spacing .* longest run ([\d.]+) um")
SEGMENTS = re.compile(r"^trunk: (\d+) (default-width segments|segments off) .* over [\d.]+ um, ([\d.]+) um in all, longest ([\d.]+) um")


# um figures are printed to 0.1 um, the total off the trunk layers to 1 um
ROUNDING_UM = 0.5


def figures(folder, corners):
    found = {}
    for corner in corners:
        path = pathlib.Path(folder) / f"{corner}.log"
        if not path.exists():
            sys.exit(f"FAIL clock comparison: {path} is missing")
        for line in path.read_text().splitlines():
            if match := INSERTION.match(line):
                corner_name, mode, clock = match.group(1, 2, 3)
                found[f"{corner_name} {mode} {clock} insertion ns"] = float(match.group(4))
                found[f"{corner_name} {mode} {clock} skew ns"] = float(match.group(5))
            elif match := NARROWED.match(line):
                found[f"{corner} narrowed trunk nets"] = int(match.group(1))
            elif match := OFF_LAYER.match(line):
                found[f"{corner} trunk nets off met3 and met4"] = int(match.group(1))
                found[f"{corner} trunk wire off met3 and met4 um"] = int(match.group(2))
                found[f"{corner} most trunk wire of one net off met3 and met4 um"] = float(match.group(3))
            elif match := SLEW.match(line):
                corner_name, mode, clock, kind = match.group(1, 2, 3, 4)
                found[f"{corner_name} {mode} {clock} {kind} ns"] = float(match.group(5))
            elif match := SPACING.match(line):
                found[f"{corner} shapes within the rule's spacing of trunk wire"] = int(match.group(1))
                found[f"{corner} longest run within the rule's spacing um"] = float(match.group(2))
            elif match := SEGMENTS.match(line):
                kind = "narrow trunk segments" if match.group(2) == "default-width segments" else "trunk segments off met3 and met4"
                found[f"{corner} {kind}"] = int(match.group(1))
                found[f"{corner} {kind} length um"] = float(match.group(3))
                found[f"{corner} longest of the {kind} um"] = float(match.group(4))
        for needed in ("narrowed trunk nets", "trunk nets off met3 and met4", "narrow trunk segments", "trunk segments off met3 and met4",
                       "shapes within the rule's spacing of trunk wire"):
            if f"{corner} {needed}" not in found:
                sys.exit(f"FAIL clock comparison: {path} has no figure for {needed}")
        if not any(name.startswith(corner) and name.endswith("clock pin slew ns") for name in found):
            sys.exit(f"FAIL clock comparison: {path} has no clock pin slew")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="clock check folder of the start layout")
    parser.add_argument("--after", required=True, help="clock check folder of the changed layout")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=0.001, help="ns, the check's rounding")
    parser.add_argument("--insertion-tolerance", type=float, help="ns allowed on insertion, if other than --tolerance")
    args = parser.parse_args()

    before = figures(args.before, args.corners)
    after = figures(args.after, args.corners)
    worse = []
    for name in sorted(before):
        if name not in after:
            worse.append(f"{name}: not measured on the changed layout")
            continue
        tolerance = args.insertion_tolerance if args.insertion_tolerance is not None and name.endswith(" insertion ns") else args.tolerance
        # rounded, since a figure one step of the check's rounding above another is not worse
        allowed = round(before[name] + (tolerance if name.endswith(" ns") else ROUNDING_UM if name.endswith(" um") else 0), 6)
        marker = "worse" if round(after[name], 6) > allowed else "same or better"
        print(f"{name}: {before[name]} -> {after[name]} ({marker})")
        if round(after[name], 6) > allowed:
            worse.append(f"{name}: {before[name]} -> {after[name]}")
    if worse:
        print(f"FAIL clock comparison: {len(worse)} figures worse than the start layout's: " + "; ".join(worse))
        sys.exit(1)
    print(f"PASS clock comparison: {len(before)} figures no worse than the start layout's")


if __name__ == "__main__":
    main()
