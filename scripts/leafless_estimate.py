#!/usr/bin/env python3
"""Full-load power of the leafless far ways, priced from the typical library before the build."""
import argparse
import bisect
import csv
import math
import re
import sys


def parse_floats(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


class Library:
    def __init__(self, path):
        self.text = open(path).read()
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            start = self.text.find('cell ("sky130_fd_sc_hd__%s")' % name)
            if start < 0:
                sys.exit("estimate: no cell %s in the library" % name)
            end = self.text.find('\n    cell (', start + 10)
            self.cells[name] = self.text[start:end if end > 0 else len(self.text)]
        return self.cells[name]

    def pin(self, cell, pin):
        body = self.cell(cell)
        start = body.find('pin ("%s")' % pin)
        if start < 0:
            sys.exit("estimate: no pin %s on %s" % (pin, cell))
        end = body.find('\n        pin (', start + 10)
        return body[start:end if end > 0 else len(body)]

    def leakage(self, cell):
        found = re.search(r"cell_leakage_power : ([0-9.e-]+)", self.cell(cell))
        if not found:
            sys.exit("estimate: no leakage for %s" % cell)
        return float(found.group(1)) * 1e-9

    def capacitance(self, cell, pin):
        found = re.search(r"\n\s+capacitance : ([0-9.]+)", self.pin(cell, pin))
        if not found:
            sys.exit("estimate: no capacitance on %s/%s" % (cell, pin))
        return float(found.group(1))

    def energy(self, cell, pin, slew, load=None):
        """internal energy in pJ of one rising and one falling transition on the pin"""
        body = self.pin(cell, pin)
        start = body.find("internal_power")
        if start < 0:
            sys.exit("estimate: no internal power on %s/%s" % (cell, pin))
        total = 0.0
        for kind in ("rise_power", "fall_power"):
            table = re.search(kind + r' \("[^"]+"\) \{(.*?)\}', body[start:], re.S)
            if not table:
                sys.exit("estimate: no %s on %s/%s" % (kind, cell, pin))
            index_1 = parse_floats(re.search(r'index_1\("([^"]+)"\)', table.group(1)).group(1))
            index_2 = re.search(r'index_2\("([^"]+)"\)', table.group(1))
            values = parse_floats(re.search(r"values\((.*?)\);", table.group(1), re.S).group(1))
            if index_2 is None:
                total += interpolate(index_1, values, slew)
            else:
                index_2 = parse_floats(index_2.group(1))
                rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
                total += interpolate(index_1, [interpolate(index_2, row, load) for row in rows], slew)
        return total


def interpolate(index, values, point):
    position = min(max(bisect.bisect_left(index, point), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    share = (point - low) / (high - low)
    return values[position - 1] + share * (values[position] - values[position - 1])


def read(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def stage_rows(logs, flops, flops_power, copies, copies_power, inverters, inverters_power, credit, credited):
    """the tree stage's own counts at the unit prices of the estimate"""
    rounds = []
    for path in logs:
        text = open(path).read()
        cells = re.search(r"leafless round \d+: cells (.*)", text)
        if not cells:
            sys.exit("estimate: no cell count in %s" % path)
        counts = dict(zip(cells.group(1).split()[0::2], map(int, cells.group(1).split()[1::2])))
        held = re.search(r"(\d+) with a hold multiplexer", text)
        counts["held"] = int(held.group(1)) if held else 0
        rounds.append(counts)
    first, last = rounds[0], rounds[-1]
    converted = last["sedfxtp"] - first["sedfxtp"] + last["held"]
    removed = first["sdlclkp"] - last["sdlclkp"]
    added = last["clkinv"] - first["clkinv"]
    return [
        ("converted flip-flops (%d, %d of them held by a multiplexer), %.2f uW each" % (converted, last["held"], flops_power / flops * 1e6),
         converted * flops_power / flops),
        ("removed copies (%d), %.2f uW each" % (removed, copies_power / copies * 1e6), -removed * copies_power / copies),
        ("added clkinv_16 (%d), %.2f uW each" % (added, inverters_power / inverters * 1e6), added * inverters_power / inverters),
        ("delay cells, the estimate's credit (%d), the stage did not reach balancing" % credited, -credit),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--ways", required=True, help="folder written by way_classes.tcl")
    parser.add_argument("--base-mw", type=float, required=True, help="full-load power of the present layout")
    parser.add_argument("--bound-mw", type=float, required=True)
    parser.add_argument("--frequency-mhz", type=float, default=80.0)
    parser.add_argument("--voltage", type=float, default=1.8)
    parser.add_argument("--slew", type=float, default=0.1, help="clock edge for internal energy, ns")
    parser.add_argument("--region-limit", type=float, default=0.09, help="far region inverter load, pF")
    parser.add_argument("--converted-cell", default="sedfxtp_1")
    parser.add_argument("--region-cell", default="clkinv_16")
    parser.add_argument("--stage-log", nargs="+", help="the tree stage's round logs, first to last, priced at the same unit prices")
    args = parser.parse_args()

    library = Library(args.liberty)
    frequency = args.frequency_mhz * 1e6
    volts_squared = args.voltage ** 2
    rows = []

    # converted flip-flops: clocked every cycle, with their pins and leaf wire on the region net; the
    # copy's clock pin and its own clock energy go
    drivers = [row for row in read(args.ways + "/above_aim.tsv") if not row["class"].startswith("free")]
    flops = {}
    for row in drivers:
        cells = row["cells"].split()
        for name, count in zip(cells[0::2], cells[1::2]):
            flops[name] = flops.get(name, 0) + int(count)
    unknown = [name for name in flops if not re.match(r"sd?e?dfxtp_[124]$|sdfxtp_[124]$", name)]
    if unknown:
        sys.exit("estimate: no price for converted %s" % unknown)
    clock_energy = library.energy(args.converted_cell, "CLK", args.slew)
    flop_count = sum(flops.values())
    flop_power = flop_count * clock_energy * 1e-12 * frequency
    flop_leakage = sum(count * (library.leakage(args.converted_cell) - library.leakage(name)) for name, count in flops.items())
    net_power = sum((float(row["pin_pf"]) + float(row["wire_pf"])) * 1e-12 * volts_squared * frequency for row in drivers)
    copies = [row for row in drivers if row["kind"] == "copy"]
    copy_power = sum((library.energy(row["master"], "CLK", args.slew) + library.capacitance(row["master"], "CLK") * volts_squared) * 1e-12 * frequency
                     + library.leakage(row["master"]) for row in copies)
    rows.append(("converted flip-flops, clock energy (%d, %.4f pJ a cycle)" % (flop_count, clock_energy), flop_power))
    rows.append(("converted flip-flops, leakage against the old cells", flop_leakage))
    rows.append(("their pins and leaf wire, clocked every cycle", net_power))
    rows.append(("removed copies and leaf buffers (%d), clock pin and leakage" % len(drivers), -copy_power))

    # region inverters: each far region holds at most the limit of converted load, and a region that also
    # keeps copies splits them onto an inverter of their own
    added = 0
    feed = []
    for row in read(args.ways + "/regions.tsv"):
        converted = sum(float(driver["pin_pf"]) + float(driver["wire_pf"]) for driver in drivers if driver["region"] == row["region"])
        converted += float(row["output_wire_pf"])
        needed = math.ceil(converted / args.region_limit) + (1 if int(row["kept_drivers"]) else 0)
        added += needed - 1
        feed.append(float(row["input_wire_pf"]) / max(1, int(row["input_loads"])))
    feed_wire = sum(feed) / len(feed) if feed else 0.0
    inverter_energy = library.energy(args.region_cell, "Y", args.slew, args.region_limit)
    inverter_input = library.capacitance(args.region_cell, "A") + feed_wire
    inverter_power = added * ((inverter_energy + inverter_input * volts_squared) * 1e-12 * frequency + library.leakage(args.region_cell))
    rows.append(("added region inverters (%d, %.4f pJ internal, %.4f pF input and feed)" % (added, inverter_energy, inverter_input), inverter_power))

    # delay cells whose branch ends above the new floor: the rebuilt tree places none there
    credit = 0.0
    credited = 0
    for row in read(args.ways + "/balance.tsv"):
        if row["above_floor"] != "1":
            continue
        load = float(row["output_pin_pf"]) + float(row["output_wire_pf"])
        credit += (library.energy(row["master"], "X", args.slew, load) + library.capacitance(row["master"], "A") * volts_squared) * 1e-12 * frequency
        credit += library.leakage(row["master"])
        credited += 1
    rows.append(("delay cells on branches above the new floor (%d)" % credited, -credit))

    if args.stage_log:
        rows = stage_rows(args.stage_log, flop_count, flop_power + flop_leakage + net_power, len(drivers), copy_power,
                          added, inverter_power, credit, credited)

    change = sum(power for _, power in rows) * 1e3
    total = args.base_mw + change
    width = max(len(label) for label, _ in rows) + 2
    print("%-*s %9s" % (width, "item", "mW"))
    for label, power in rows:
        print("%-*s %9.3f" % (width, label, power * 1e3))
    print("%-*s %9.3f" % (width, "change", change))
    print("%-*s %9.3f" % (width, "change without the delay-cell credit", change + credit * 1e3))
    print("%-*s %9.3f" % (width, "full load, estimated (base %.1f)" % args.base_mw, total))
    verdict = "within" if total <= args.bound_mw and args.base_mw + change + credit * 1e3 <= args.bound_mw else "over"
    print("bound %.1f mW: %s" % (args.bound_mw, verdict))
    return 0 if verdict == "within" else 1


if __name__ == "__main__":
    sys.exit(main())
