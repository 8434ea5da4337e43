#!/usr/bin/env python3

import argparse
import bisect
import json
import re
import sys
import tomllib

TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)
CHECKS = ("setup", "hold", "late", "early")


class Missing(Exception):
    pass


# liberty as nested groups: (name, args, attributes, groups), complex attributes as lists of their args
def parse_liberty(text):
    tokens, position = [], 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise Missing(f"unreadable Liberty at character {position}")
            break
        position = match.end()
        token = match.group(1) or match.group(2) or match.group(3)
        if token is not None:
            tokens.append(token.strip('"'))

    def body(at):
        attributes, groups = {}, []
        while tokens[at] != "}":
            name, mark = tokens[at], tokens[at + 1]
            at += 2
            if mark == ":":
                end = tokens.index(";", at)
                attributes[name] = " ".join(tokens[at:end])
                at = end + 1
                continue
            if mark != "(":
                raise Missing(f"unreadable Liberty near {name} {mark}")
            end = tokens.index(")", at)
            args = [token for token in tokens[at:end] if token != ","]
            at = end + 1
            if tokens[at] == "{":
                inner, inner_groups, at = body(at + 1)
                groups.append((name, args, inner, inner_groups))
                at += 1
            else:
                attributes.setdefault(name, []).append(args)
                at += tokens[at] == ";"
        return attributes, groups, at

    tokens.append("}")
    try:
        _, groups, at = body(0)
    except (IndexError, ValueError):
        raise Missing("the Liberty ends inside a group")
    if at != len(tokens) - 1:
        raise Missing("the Liberty closes a group that it never opened")
    return groups


def numbers(args):
    return [float(value) for arg in args for value in arg.replace("\\", "").split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        _, args, attributes, _ = group
        template = templates.get(args[0] if args else "scalar", {})
        self.variables = [template[key] for key in ("variable_1", "variable_2") if key in template]
        self.indices = []
        for key in ("index_1", "index_2"):
            if key in attributes:
                self.indices.append(numbers(attributes[key][0]))
            elif key in template:
                self.indices.append(template[key])
        rows = [numbers([row]) for row in attributes["values"][0]]
        self.values = rows if len(self.indices) == 2 else [[value for row in rows for value in row]]

    # linear inside the axes and beyond them, as timers read tables
    def at(self, **point):
        if not self.indices:
            return self.values[0][0]
        for variable in self.variables:
            if variable not in point:
                raise Missing(f"no value for the table variable {variable}")
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.values[0], point[self.variables[0]])
        across = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.indices[0], across, point[self.variables[0]])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    x0, x1 = axis[upper - 1], axis[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (x - x0) / (x1 - x0)


# {port: {(clock, check, edge): table}} of the model's arcs, with the ports it times not at all
def read_model(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise Missing(f"cannot read the model {path}: {error.strerror}")
    libraries = [group for group in parse_liberty(text) if group[0] == "library"]
    if len(libraries) != 1:
        raise Missing(f"{path} holds {len(libraries)} libraries")
    library = libraries[0]
    templates = {}
    for name, args, attributes, _ in library[3]:
        if name == "lu_table_template":
            template = {key: attributes[key] for key in ("variable_1", "variable_2") if key in attributes}
            for key in ("index_1", "index_2"):
                if key in attributes:
                    template[key] = numbers(attributes[key][0])
            templates[args[0]] = template
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise Missing(f"{path} holds {len(cells)} cells")

    # The model writer gives each output two groups of arcs and puts the early times in the one with an
    # sdf_cond, as the file's header says.
    early_marked = "Early times stand in the groups with an sdf_cond" in text[:2000]
    arcs, bare, capacitances, clocks = {}, [], {}, []
    for pin in pins(cells[0][3]):
        name = pin[1][0]
        capacitances[name] = float(pin[2].get("capacitance", 0))
        if pin[2].get("clock") == "true":
            clocks.append(name)
            continue
        timings = [group for group in pin[3] if group[0] == "timing"]
        if not timings:
            bare.append(name)
            continue
        found = arcs.setdefault(name, {})
        for timing in timings:
            attributes = timing[2]
            kind = attributes.get("timing_type", "combinational")
            clock = attributes.get("related_pin", "")
            tables = {group[0]: Table(group, templates) for group in timing[3]}
            if kind in ("setup_rising", "recovery_rising", "hold_rising", "removal_rising"):
                check = "setup" if kind in ("setup_rising", "recovery_rising") else "hold"
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" in tables:
                        found[(clock, check, edge)] = tables[f"{edge}_constraint"]
            elif kind == "rising_edge":
                sides = ["early"] if "sdf_cond" in attributes else ["late"]
                if not early_marked:
                    sides = ["early", "late"]
                for side in sides:
                    for edge in ("rise", "fall"):
                        if f"cell_{edge}" in tables:
                            if (clock, side, edge) in found and not early_marked:
                                raise Missing(f"{path}: {name} has several arcs and no mark of the early one")
                            found[(clock, side, edge)] = tables[f"cell_{edge}"]
            elif kind not in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                raise Missing(f"{path}: {name} has an arc of type {kind}, which this check does not read")
    return arcs, bare, capacitances, clocks


def pins(groups):
    for group in groups:
        if group[0] == "pin":
            yield group
        elif group[0] == "bus":
            yield from pins(group[3])


# the flat timing of one corner, as scripts/port_timing.tcl wrote it
def read_flat(path):
    flat = {"paths": {}, "clocks": {}, "derates": {}, "loads": {}, "untimed": {}, "worst": {}}
    ended = False
    try:
        with open(path) as source:
            for line in source:
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind in ("input", "output"):
                    port, clock, period, side, edge, arrival, slack, slew, other = fields[1:]
                    check = {("input", "max"): "setup", ("input", "min"): "hold",
                             ("output", "max"): "late", ("output", "min"): "early"}[(kind, side)]
                    flat["paths"].setdefault(port, {})[(clock, check, edge)] = {
                        "period": float(period), "arrival": float(arrival), "slack": float(slack),
                        "slew": float(slew), "other": other}
                elif kind == "clock":
                    flat["clocks"][(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
                elif kind == "derate":
                    flat["derates"][fields[1]] = float(fields[2])
                elif kind == "load":
                    flat["loads"][fields[1]] = float(fields[2])
                elif kind == "untimed":
                    flat["untimed"][fields[1]] = fields[2]
                elif kind == "worst":
                    flat["worst"][fields[1]] = float(fields[2])
                elif kind in ("corner", "parasitics"):
                    flat[kind] = fields[1]
                elif kind == "end":
                    ended = True
    except OSError as error:
        raise Missing(f"cannot read the flat timing {path}: {error.strerror}")
    except (ValueError, KeyError):
        raise Missing(f"unreadable line in {path}: {line.strip()}")
    if not ended:
        raise Missing(f"{path} stops before its end")
    return flat


# what the model lets the top see for one port, against the flat figure, both in ns from the clock
# source's edge; positive when the model is the more lenient
def optimism(check, table, path, clocks, derates, load):
    if check == "setup":
        edge_time, clock_slew = clocks["early"]
        allowed = path["period"] + edge_time - table.at(related_pin_transition=clock_slew, constrained_pin_transition=path["slew"])
        return allowed - (path["arrival"] + path["slack"])
    if check == "hold":
        edge_time, clock_slew = clocks["late"]
        allowed = edge_time + table.at(related_pin_transition=clock_slew, constrained_pin_transition=path["slew"])
        return (path["arrival"] - path["slack"]) - allowed
    # The model's delay arcs hold times without the grade's derates, which a top applies to them as to any
    # cell, while its constraint arcs already hold the grade.
    edge_time, clock_slew = clocks[check]
    delay = table.at(input_net_transition=clock_slew, related_pin_transition=clock_slew, total_output_net_capacitance=load)
    arrival = edge_time + delay * derates[check]
    return path["arrival"] - arrival if check == "late" else arrival - path["arrival"]


def allowed_untimed(config):
    with open(config, "rb") as source:
        settings = tomllib.load(source)
    names = []
    for entry in settings.get("allow", []):
        if entry.get("what") in ("constant_output", "unread_input"):
            names.extend(entry.get("names", []))
    return names


def compare(corner, model_path, flat_path, groups, untimed_ok, margin, signoff, tolerance):
    faults = []
    arcs, bare, capacitances, clock_pins = read_model(model_path)
    flat = read_flat(flat_path)
    if flat.get("corner") != corner:
        raise Missing(f"{flat_path} is of corner {flat.get('corner')}, not {corner}")
    for side in ("late", "early"):
        if side not in flat["derates"]:
            raise Missing(f"{flat_path} gives no {side} cell derate")
    if signoff is not None:
        for side, word in (("max", "setup"), ("min", "hold")):
            figure = signoff.get(f"{word}_slack_func_{corner}_ns")
            if figure is None or side not in flat["worst"]:
                raise Missing(f"no worst {word} slack at {corner} to hold the flat timing to")
            if abs(figure - flat["worst"][side]) > tolerance:
                faults.append(f"{corner}: the flat timing's worst {word} slack {flat['worst'][side]:.3f} ns is not the "
                              f"sign-off's {figure:.3f} ns, so it did not time the signed-off layout")

    rows = {}
    ports = sorted(set(arcs) | set(bare) | set(flat["paths"]) | set(flat["untimed"]))
    for port in ports:
        group = next((prefix for prefix in groups if port.startswith(prefix)), None)
        if group is None or port in clock_pins:
            continue
        modelled = arcs.get(port, {})
        timed = flat["paths"].get(port, {})
        if not modelled and not timed:
            if not any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), port) for pattern in untimed_ok):
                faults.append(f"{corner}: {port} is timed neither in the model nor flat, and is not listed as constant or unread")
            continue
        for key in sorted(set(modelled) | set(timed)):
            clock, check, edge = key
            if key not in modelled:
                faults.append(f"{corner}: {port} {check} {edge} against {clock} is timed flat but missing from the model")
                continue
            if key not in timed:
                faults.append(f"{corner}: {port} {check} {edge} against {clock} is in the model but has no flat path")
                continue
            clock_edges = {}
            for side in ("early", "late"):
                if (clock, side) not in flat["clocks"]:
                    raise Missing(f"{flat_path} gives no {side} edge of {clock}")
                clock_edges[side] = flat["clocks"][(clock, side)]
            # An output pin's capacitance is the block's own wire to the port, and its tables count it into
            # the load, as a timer does that adds the driving pin's capacitance to the net.
            load = flat["loads"].get(port)
            if check in ("late", "early"):
                if load is None:
                    raise Missing(f"{flat_path} gives no load of {port}")
                load += capacitances[port]
            value = optimism(check, modelled[key], timed[key], clock_edges, flat["derates"], load)
            row = rows.setdefault(group, {"ports": set(), **{name: None for name in CHECKS}})
            row["ports"].add(port)
            if row[check] is None or value > row[check][0]:
                row[check] = (value, f"{port} {edge}")
            if value > margin:
                row.setdefault("over", {}).setdefault(check, []).append(value)
    for group, row in rows.items():
        for check, values in row.get("over", {}).items():
            faults.append(f"{corner}: {group} {check}: {len(values)} arcs beyond the margin, the worst "
                          f"{row[check][1]} {row[check][0]:.3f} ns optimistic")
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description="port timing of the views' models against flat timing")
    parser.add_argument("--corner", nargs=3, action="append", metavar=("NAME", "MODEL", "FLAT"), required=True)
    parser.add_argument("--groups", nargs="+", required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--allowed", required=True, help="sign-off configuration whose [[allow]] lists the untimed ports")
    parser.add_argument("--signoff-report", help="report.json of the sign-off whose parasitics were used")
    parser.add_argument("--tolerance", type=float, default=0.005)
    args = parser.parse_args()

    signoff = None
    if args.signoff_report:
        try:
            with open(args.signoff_report) as source:
                signoff = json.load(source)["figures"]
        except (OSError, KeyError, ValueError) as error:
            sys.exit(f"FAIL views check: cannot read {args.signoff_report}: {error}")
    untimed_ok = allowed_untimed(args.allowed)

    faults, table = [], []
    for corner, model, flat in args.corner:
        try:
            rows, corner_faults = compare(corner, model, flat, args.groups, untimed_ok, args.margin, signoff, args.tolerance)
        except Missing as missing:
            faults.append(f"{corner}: {missing}")
            continue
        faults.extend(corner_faults)
        for group in args.groups:
            if group not in rows:
                faults.append(f"{corner}: no port of {group} was compared")
                continue
            table.append((corner, group, rows[group]))

    print(f"model optimism against flat timing, ns (negative: the model is the stricter); margin {args.margin:.3f} ns")
    print(f"{'corner':<14}{'group':<8}{'ports':>6}{'setup':>9}{'hold':>9}{'out late':>10}{'out early':>11}   worst port")
    for corner, group, row in table:
        figures = [row[check][0] if row[check] else None for check in CHECKS]
        worst = max((row[check] for check in CHECKS if row[check]), key=lambda item: item[0])
        cells = "".join(f"{value:>+{width}.3f}" if value is not None else f"{'-':>{width}}"
                        for value, width in zip(figures, (9, 9, 10, 11)))
        print(f"{corner:<14}{group:<8}{len(row['ports']):>6}{cells}   {worst[1]} agrees by {args.margin - worst[0]:+.3f}")
    if signoff is None:
        print("note: the flat timing was not held to a sign-off report")
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    if faults:
        print(f"FAIL views check: {len(faults)} faults")
        sys.exit(1)
    print(f"PASS views check: every model within {args.margin:.3f} ns of flat timing at {len(args.corner)} corners")


if __name__ == "__main__":
    main()
