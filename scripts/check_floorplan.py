#!/usr/bin/env python3

import argparse
import collections
import math
import re
import sys


def tcl_settings(path):
    values = {}
    for line in open(path):
        found = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if found:
            value = found.group(2)
            values[found.group(1)] = value[1:-1].split() if value.startswith("{") else value.strip('"')
    return values


def lef_masters(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)", macro.group(2))
            masters[macro.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return masters


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    return found.group(1) if found else ""


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.unit for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
        self.die = die
        rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M)
        ys = sorted({int(r[1]) for r in rows})
        self.row_height = (ys[1] - ys[0]) / self.unit
        self.core = [min(int(r[0]) for r in rows) / self.unit, ys[0] / self.unit,
                     max(int(r[0]) + int(r[2]) * int(r[3]) for r in rows) / self.unit, ys[-1] / self.unit + self.row_height]
        self.components = {}
        for entry in section(text, "COMPONENTS").split(";"):
            found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry, re.S)
            if found:
                name = found.group(1).replace("\\", "")
                self.components[name] = (found.group(2), int(found.group(4)) / self.unit, int(found.group(5)) / self.unit, found.group(6), found.group(3))
            elif entry.strip():
                self.components[re.search(r"-\s+(\S+)", entry).group(1).replace("\\", "")] = (entry.split()[2], None, None, None, "UNPLACED")
        self.pins = {}
        for entry in re.split(r"\n\s*-\s+", section(text, "PINS")):
            name = entry.split()[0] if entry.split() else ""
            layer = re.search(r"LAYER\s+(\S+)", entry)
            place = re.search(r"(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if name and place:
                self.pins[name.replace("\\", "")] = (layer.group(1) if layer else "", int(place.group(2)) / self.unit, int(place.group(3)) / self.unit,
                                                     re.search(r"\+\s+NET\s+(\S+)", entry).group(1).replace("\\", ""))
        self.nets = {}
        for entry in section(text, "NETS").split(";"):
            found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if found:
                self.nets[found.group(1).replace("\\", "")] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2))]
        self.net_of = {}
        for net, pins in self.nets.items():
            for pin in pins:
                self.net_of[pin] = net
        self.power_layers = collections.defaultdict(set)
        for entry in section(text, "SPECIALNETS").split(";"):
            found = re.match(r"\s*-\s+(\S+)", entry)
            if found:
                # wires only: via placements and the fill patches of via stacks are left out
                for layer, rest in re.findall(r"(?:ROUTED|NEW)\s+(\S+)(.*?)(?=\bNEW\b|$)", entry, re.S):
                    if "DRCFILL" not in rest and len(re.findall(r"\(", rest)) >= 2:
                        self.power_layers[found.group(1)].add(layer)
        self.soft_blockages = [[int(v) / self.unit for v in box] for box in
                               re.findall(r"PLACEMENT\s+\+\s+SOFT\s+RECT\s*\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)", section(text, "BLOCKAGES"))]
        self.rules = {}
        for rule in re.finditer(r"-\s+(\S+)\s*((?:\s*\+\s+LAYER.*?\n)+)", section(text, "NONDEFAULTRULES")):
            self.rules[rule.group(1)] = {layer: (int(width) / self.unit, int(spacing) / self.unit if spacing else None)
                                         for layer, width, spacing in re.findall(r"LAYER\s+(\S+)\s+WIDTH\s+(\d+)(?:\s+SPACING\s+(\d+))?", rule.group(2))}


class Verdicts:
    def __init__(self):
        self.failed = 0

    def check(self, good, what):
        print(f"{'ok  ' if good else 'FAIL'} {what}")
        self.failed += not good


def box_of(layout, masters, name):
    master, x, y, orient, _ = layout.components[name]
    width, height, _ = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = tcl_settings(args.settings)
    masters = lef_masters(args.lef)
    layout = Layout(args.layout)
    verdict = Verdicts()
    number = lambda name: float(settings[name])
    halo = number("macro_halo")

    # macros by their hierarchy component
    blocks = {name for name, entry in layout.components.items() if masters.get(entry[0], (0, 0, ""))[2] == "BLOCK"}
    macro = {}
    for path in settings["north_macros"] + settings["south_macros"]:
        found = [name for name in blocks if path in re.split(r"[./]", name)]
        verdict.check(len(found) == 1, f"macro {path} is one block instance ({', '.join(found) or 'none'})")
        if found:
            macro[path] = found[0]
    boxes = {path: box_of(layout, masters, name) for path, name in macro.items()}
    verdict.check(len(blocks) == len(macro), f"{len(blocks)} block instances, {len(macro)} in the plan's rows")

    # utilization and outline
    core = layout.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(masters[entry[0]][0] * masters[entry[0]][1] for entry in layout.components.values()
               if masters.get(entry[0], (0, 0, ""))[2] != "CORE SPACER")
    utilization = used / core_area
    target = number("utilization")
    verdict.check(target - 0.04 <= utilization <= target + 0.06, f"utilization {utilization:.1%} against the planned {target:.0%}")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    verdict.check(abs(aspect - number("aspect")) < 0.08, f"core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, aspect {aspect:.2f}")

    # macro rows, orientations, top edges and gaps
    def_orient = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}
    for row, orient in (("south_macros", def_orient[settings["south_orient"]]), ("north_macros", def_orient[settings["north_orient"]])):
        paths = [path for path in settings[row] if path in macro]
        for path in paths:
            top = boxes[path][3]
            steps = (top - number("macro_top_offset")) / number("macro_top_pitch")
            verdict.check(layout.components[macro[path]][3] == orient, f"{path} in {layout.components[macro[path]][3]}, planned {orient}")
            verdict.check(abs(steps - round(steps)) * number("macro_top_pitch") < 0.05,
                          f"{path} top edge at {top:.3f} um, {number('macro_top_offset')} um above a {number('macro_top_pitch')} um grid line")
            verdict.check(layout.components[macro[path]][4] in ("FIXED", "FIRM"), f"{path} is {layout.components[macro[path]][4]}")
        for left, right in zip(paths, paths[1:]):
            gap = boxes[right][0] - boxes[left][2]
            verdict.check(abs(gap - number("macro_gap")) < 1.0, f"gap {left} to {right} is {gap:.2f} um")
            channel = [boxes[left][2], max(boxes[left][1], boxes[right][1]), boxes[right][0], min(boxes[left][3], boxes[right][3])]
            covered = any(b[0] <= channel[0] + 0.01 and b[2] >= channel[2] - 0.01 and b[1] <= channel[1] + 0.01 and b[3] >= channel[3] - 0.01
                          for b in layout.soft_blockages)
            verdict.check(covered, f"soft blockage over the channel {left} to {right}")
    south = [boxes[p] for p in settings["south_macros"] if p in boxes]
    north = [boxes[p] for p in settings["north_macros"] if p in boxes]
    if south and north:
        verdict.check(min(b[1] for b in south) - core[1] >= number("south_strip") - 0.01, f"south strip {min(b[1] for b in south) - core[1]:.1f} um")
        verdict.check(core[3] - max(b[3] for b in north) >= number("north_strip") - 0.01, f"north strip {core[3] - max(b[3] for b in north):.1f} um")
        for path, x in zip(settings["south_macros"], settings["south_row_x"]):
            if path in boxes:
                verdict.check(abs(boxes[path][0] - core[0] - float(x)) < 0.5, f"{path} west edge at {boxes[path][0] - core[0]:.2f} um, planned {x}")
        first = settings["north_macros"][0]
        if first in boxes:
            verdict.check(abs(boxes[first][0] - core[0] - number("north_row_x")) < 0.5, f"north row starts at {boxes[first][0] - core[0]:.2f} um")

    # keep-outs: no cell within a macro's halo
    intruders = []
    for name, (master, x, y, orient, status) in layout.components.items():
        if name in blocks or x is None or masters.get(master, (0, 0, ""))[2] == "BLOCK":
            continue
        cell = box_of(layout, masters, name)
        for path, box in boxes.items():
            if cell[0] < box[2] + halo and cell[2] > box[0] - halo and cell[1] < box[3] + halo and cell[3] > box[1] - halo:
                intruders.append(f"{name} at {path}")
    verdict.check(not intruders, f"no cell within {halo} um of a macro ({len(intruders)} found: {' '.join(intruders[:5])})")
    unplaced = [name for name, entry in layout.components.items() if entry[1] is None]
    verdict.check(not unplaced, f"every instance placed ({len(unplaced)} not)")

    # pins by edge
    band = (max(b[3] for b in south) + halo, min(b[1] for b in north) - halo) if south and north else (0, 1e9)

    def edge(x, y):
        gaps = {"west": x - layout.die[0], "east": layout.die[2] - x, "south": y - layout.die[1], "north": layout.die[3] - y}
        return min(gaps, key=gaps.get)

    sides = [("west", settings["west_pins"], True), ("east", settings["east_pins"], True),
             ("north", settings["north_pins"], False), ("south", settings["south_pins"], False)]
    for side, patterns, in_band in sides:
        regex = re.compile("|".join(re.escape(p).replace(r"\*", ".*") + "$" for p in patterns))
        names = [name for name in layout.pins if regex.match(name)]
        wrong = [name for name in names if edge(*layout.pins[name][1:3]) != side]
        outside = [name for name in names if in_band and not band[0] <= layout.pins[name][2] <= band[1]]
        verdict.check(names and not wrong, f"{len(names)} pins {' '.join(patterns)} on the {side} edge ({len(wrong)} not: {' '.join(wrong[:4])})")
        if in_band:
            verdict.check(not outside, f"{side} pins within the central band {band[0]:.1f} to {band[1]:.1f} um ({len(outside)} not)")
    west, east = settings["clock_pin_gap"]
    clock = layout.pins.get(settings["clock_pin"])
    if clock and west in boxes and east in boxes:
        verdict.check(boxes[west][2] <= clock[1] <= boxes[east][0], f"clock pin at x {clock[1]:.2f} um, in the gap {boxes[west][2]:.1f} to {boxes[east][0]:.1f} um")

    # routing layers
    low, high = settings["signal_layers"].split("-")
    allowed = {f"met{i}" for i in range(int(low[3:]), int(high[3:]) + 1)}
    verdict.check(settings["signal_layers"] == "met1-met4", f"signal layers {settings['signal_layers']}")
    clock_low, clock_high = settings["clock_layers"].split("-")
    verdict.check({clock_low, clock_high} <= allowed, f"clock layers {settings['clock_layers']} within the signal layers")
    signal_pins = [name for name, pin in layout.pins.items() if pin[0] not in allowed and pin[3] not in (settings["power_net"], settings["ground_net"])]
    verdict.check(not signal_pins, f"signal pins on {' '.join(sorted(allowed))} only ({len(signal_pins)} not)")
    for net in (settings["power_net"], settings["ground_net"]):
        layers = {layer for layer in layout.power_layers.get(net, set()) if layer.startswith("met")}
        verdict.check(layers and layers <= {"met1", "met4", "met5"}, f"{net} drawn on {' '.join(sorted(layers)) or 'nothing'}")
    trunk = layout.rules.get(settings["trunk_rule"], {})
    doubled = all(trunk.get(layer, (0, 0))[0] >= 0.6 - 1e-6 and (trunk[layer][1] or 0) >= 0.6 - 1e-6 for layer in ("met3", "met4"))
    verdict.check(doubled, f"rule {settings['trunk_rule']} doubles width and spacing on met3 and met4")

    # scan chains
    chains = [line.rstrip("\n").replace("\\", "").split("\t") for line in open(args.chains)][1:]
    plan = settings["scan_chains"]
    wanted = [clock for clock, count in zip(plan[::2], plan[1::2]) for _ in range(int(count))]
    verdict.check([row[1] for row in chains] == wanted, f"{len(chains)} chains on {' '.join(row[1] for row in chains)}")
    flops = {name for name, entry in layout.components.items() if re.search(r"__s(e)?df", entry[0])}
    chained = [flop for row in chains for flop in row[5].split()]
    verdict.check(set(chained) == flops and len(chained) == len(flops), f"{len(chained)} chained flops, {len(flops)} scan flops in the layout")
    plain = [name for name, entry in layout.components.items() if re.search(r"__e?df\w+_\d$", entry[0])]
    verdict.check(not plain, f"no flop without scan ({len(plain)} found)")
    for clock in set(wanted):
        lengths = [int(row[4]) for row in chains if row[1] == clock]
        verdict.check(max(lengths) - min(lengths) <= max(3, 0.02 * max(lengths)), f"chains on {clock} hold {min(lengths)} to {max(lengths)} flops")
    buffers = {name for name, entry in layout.components.items() if re.search(r"__(clk|buf)?buf_\d+$", entry[0])}

    def reached(net):
        # a net and those behind the buffers that repair put on it
        nets = {net}
        for inst, pin in layout.nets.get(net, []):
            if inst in buffers and pin == "A":
                nets |= reached(layout.net_of.get((inst, "X")))
        return nets

    broken = []
    for chain, clock, scan_in, scan_out, _, names in chains:
        previous = reached(layout.pins.get(scan_in, (0, 0, 0, None))[3])
        for flop in names.split():
            if layout.net_of.get((flop, "SCD")) not in previous:
                broken.append(f"{chain}:{flop}")
            previous = reached(layout.net_of.get((flop, "Q")))
        if layout.pins.get(scan_out, (0, 0, 0, None))[3] not in set().union(*(reached(layout.net_of.get((inst, "X")))
                                                                             for net in previous for inst, pin in layout.nets.get(net, [])
                                                                             if inst in buffers and pin == "A") or [set()]):
            broken.append(f"{chain}:{scan_out}")
    verdict.check(not broken, f"every chain joined from scan_in through each flop to scan_out ({' '.join(broken[:4])})")

    # a flop whose output feeds only the data pin of one flop of its clock (a synchronizer stage)
    # must be followed by that flop in its chain, and no chain may end on it
    clock_of = {flop: row[1] for row in chains for flop in row[5].split()}
    last = {row[5].split()[-1] for row in chains if row[5]}
    stages = []
    for flop in flops:
        loads = [(inst, pin) for inst, pin in layout.nets.get(layout.net_of.get((flop, "Q")), []) if inst != flop and inst != "PIN"]
        functional = [(inst, pin) for inst, pin in loads if pin != "SCD" and not (flop in last and inst in buffers)]
        if len(functional) != 1 or functional[0][1] != "D" or clock_of.get(functional[0][0]) != clock_of.get(flop):
            continue
        if flop in last or {inst for inst, pin in loads if pin == "SCD"} - {functional[0][0]}:
            stages.append(flop)
    verdict.check(not stages, f"no chain ends on, or leaves sideways from, a flop that feeds one flop alone ({' '.join(sorted(stages)[:4])})")

    if verdict.failed:
        sys.exit(f"{verdict.failed} floorplan or scan targets missed")


if __name__ == "__main__":
    main()
