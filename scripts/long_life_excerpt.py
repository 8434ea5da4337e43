#!/usr/bin/env python3
"""Write the long-life grade excerpt (runs/long-life-evidence.rst) from a whole sign-off's output
and the project's clock check.

From the sign-off folder it reads, for both modes, the constraints as the timer applied them
(timing/MODE/CORNER/effective.sdc) and the setup and hold reports; from the clock check's folder the
trunk lines of its log at the slow corner; and the trunk rule from the technology views. Every file,
section and line that the excerpt needs must be found, or the script stops with an error and writes
nothing.

    long_life_excerpt.py --signoff build/signoff/full --checks build/checks/clocks \
        --rule build/tech/clock_trunk_ndr.tcl --commit 0123abc --out runs/long-life-evidence.rst
"""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
SLOW, TYPICAL, FAST = "ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"
CORNERS = (SLOW, TYPICAL, FAST)
KEPT = ("set_clock_uncertainty", "set_timing_derate", "set_max_transition")


class Missing(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Missing(f"{path} is missing or empty")
    return path.read_text()


def constraint_lines(folder, mode, corner):
    text = read(Path(folder) / "timing" / mode / corner / "effective.sdc")
    lines = [line.strip() for line in text.splitlines() if line.strip().startswith(KEPT)]
    for command in KEPT:
        if not any(line.startswith(command) for line in lines):
            raise Missing(f"no {command} in {mode}/{corner}/effective.sdc")
    return lines


def paths(text, source):
    """Each path of a report: its start, end, group, summary lines and slack."""
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (.*)$", block, re.M)
        end = re.search(r"^Endpoint: (.*)$", block, re.M)
        group = re.search(r"^Path Group: (.*)$", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            raise Missing(f"a path in {source} lacks its start, end, group or slack")
        # the summary: from the capture side's clock uncertainty (a path delay has none) to the slack,
        # separators left out
        lines = block.splitlines()
        marks = [i for i, line in enumerate(lines) if line.rstrip().endswith("clock uncertainty")] \
            or [i for i, line in enumerate(lines) if line.rstrip().endswith("data required time")][:1]
        if not marks:
            raise Missing(f"a path in {source} has neither a clock uncertainty nor a required time line")
        summary = [line.rstrip() for line in lines[marks[-1]:] if line.strip() and not line.startswith("---")]
        summary = summary[:next(i for i, line in enumerate(summary) if "slack (" in line) + 1]
        summary = [line for i, line in enumerate(summary) if not i or line != summary[i - 1]]
        found.append({"start": start.group(1), "end": end.group(1), "group": group.group(1),
                      "slack": float(slack.group(1)), "summary": summary})
    if not found:
        raise Missing(f"no path in {source}")
    return found


def report(folder, mode, corner, kind):
    name = Path(folder) / "timing" / mode / corner / f"{kind}.rpt"
    return paths(read(name), f"{mode}/{corner}/{kind}.rpt")


def worst(found, group=None):
    chosen = [path for path in found if group is None or path["group"] == group]
    if not chosen:
        raise Missing(f"no path in group {group}")
    return min(chosen, key=lambda path: path["slack"])


def clean(name):
    return re.sub(r"\$_[A-Z0-9_]+_?$", "", name.split(" (")[0])


def trunk_lines(folder):
    text = read(Path(folder) / f"{SLOW}.log")
    summary = re.search(r"^trunk: (\d+) nets, (\d+) um of wire: (.*)$", text, re.M)
    if not summary:
        raise Missing("no 'trunk:' line in the clock check's log")
    verdicts = [line for line in text.splitlines()
                if re.match(r"^(PASS|FAIL) .*trunk nets", line)]
    if len(verdicts) < 2:
        raise Missing("the clock check's log lacks its two trunk verdicts")
    outside = []
    for match in re.finditer(r"^trunk net outside the allowance: (\S+), (\d+) default-width segments, "
                             r"([0-9.]+) um off", text, re.M):
        outside.append((match.group(1), int(match.group(2)), float(match.group(3))))
    # the per-net lines must add up to the verdicts' counts
    narrow = re.search(r"^(PASS|FAIL) (\d+) trunk nets have segments", text, re.M)
    off = re.search(r"^(PASS|FAIL) (\d+) of \d+ trunk nets run", text, re.M)
    counted = (sum(1 for item in outside if item[1]), sum(1 for item in outside if item[2]))
    if (narrow and int(narrow.group(2)) != counted[0]) or (off and int(off.group(2)) != counted[1]):
        raise Missing(f"the clock check's per-net lines ({counted[0]} narrowed, {counted[1]} off the layers) "
                      "do not match its verdicts")
    return summary, verdicts, outside


FAMILIES = (
    ("pin, trunk and root", r"^(clk|clock_trunk)"),
    ("balancing cells", r"_balance_"),
    ("head buffers", r"^clock_branch\d+_head_\d+_out$"),
    ("repeaters", r"^clock_branch\d+_repeater"),
    ("upper inverters", r"^clock_branch\d+_upper"),
    ("region inverters", r"^clock_branch\d+_region"),
    ("other tree nets (unit gates, gate copies, free branch)", r""),
)


def family(name):
    return next(label for label, pattern in FAMILIES if re.search(pattern, name))


def rule_text(path):
    text = read(path)
    match = re.search(r"create_ndr -name (\S+) -width \{([^}]*)\} -spacing \{([^}]*)\}", text)
    if not match:
        raise Missing(f"no create_ndr in {path}")
    width = dict(zip(*[iter(match.group(2).split())] * 2))
    spacing = dict(zip(*[iter(match.group(3).split())] * 2))
    return match.group(1), width, spacing


def short(line, limit=300):
    return line if len(line) <= limit else line[:limit].rsplit(" ", 1)[0] + " ..."


def write(args):
    out = []
    add = out.append
    add("Long-life grade evidence")
    add("========================")
    add("")
    add(f"Written by ``scripts/long_life_excerpt.py`` from the whole sign-off of the layout built from")
    add(f"a clean checkout of commit {args.commit} (folders ``timing/func`` and ``timing/shift`` of that")
    add("run, which hold for each corner the constraints as the timer applied them and the setup and")
    add("hold reports), and from the project's clock check on the same layout. Do not edit by hand.")
    add("")

    # constraints in force: the same lines in both modes at every corner, or each set shown
    sets = {(mode, corner): constraint_lines(args.signoff, mode, corner) for mode in MODES for corner in CORNERS}
    reference = sets[("func", SLOW)]
    differing = [key for key, lines in sets.items() if lines != reference]
    add("Derates, limits and uncertainty in force")
    add("----------------------------------------")
    add("")
    if differing:
        add(f"Functional mode at {SLOW}, ``effective.sdc``; the sets that differ follow it.")
    else:
        add(f"Functional mode at {SLOW}, ``effective.sdc``; the lines are the same in both modes at")
        add(f"{SLOW}, {TYPICAL} and {FAST}.")
    add("")
    add(".. code-block:: text")
    add("")
    for line in reference:
        add("   " + line)
    add("")
    add("The grade's constraints (``constraints/grade.sdc``) give these: the late cell derate of 1.113")
    add("is 5% on-chip variation times a 6% aging derate, and the SRAMs' typical-only views take 10%")
    add("under the same aging derate.")
    add("")
    for mode, corner in differing:
        add(f"{mode} at {corner}:")
        add("")
        add(".. code-block:: text")
        add("")
        for line in sets[(mode, corner)]:
            add("   " + line)
        add("")

    # worst paths
    rows = []
    summaries = []
    for mode in MODES:
        setup = report(args.signoff, mode, SLOW, "setup")
        hold_slow = report(args.signoff, mode, SLOW, "hold")
        hold_fast = report(args.signoff, mode, FAST, "hold")
        worst_setup = worst(setup)
        note = ""
        if worst_setup["group"] != "clk":
            inner = worst(setup, "clk")
            note = (f"; the worst path in group clk is ``{clean(inner['start'])}`` to "
                    f"``{clean(inner['end'])}`` at {inner['slack']:+.3f} ns")
        rows.append((mode, "ss", "setup", worst_setup, note))
        rows.append((mode, "ss", "hold", worst(hold_slow), ""))
        rows.append((mode, "ff", "hold", worst(hold_fast), ""))
        if mode == "func":
            summaries += [("setup", SLOW, worst_setup), ("hold", SLOW, worst(hold_slow)), ("hold", FAST, worst(hold_fast))]
    add("Worst paths")
    add("-----------")
    add("")
    add(".. list-table::")
    add("   :header-rows: 1")
    add("")
    add("   * - Mode, corner, check")
    add("     - Path")
    add("     - Slack")
    for mode, corner, check, path, note in rows:
        add(f"   * - {mode}, {corner}, {check}")
        add(f"     - ``{clean(path['start'])}`` to ``{clean(path['end'])}`` (group {path['group']}){note}")
        add(f"     - {path['slack']:+.3f} ns")
    add("")
    add("Summary lines of the worst setup path at ss and hold paths at ss and ff in functional mode,")
    add("from ``setup.rpt`` and ``hold.rpt``:")
    add("")
    add(".. code-block:: text")
    add("")
    for index, (check, corner, path) in enumerate(summaries):
        if index:
            add("")
        add(f"   {check} at {corner}")
        add(f"   Startpoint: {path['start']}")
        add(f"   Endpoint: {path['end']}")
        add(f"   Path Group: {path['group']}")
        for line in path["summary"]:
            add("   " + line)
    add("")

    # trunk rule
    name, width, spacing = rule_text(args.rule)
    summary, verdicts, outside = trunk_lines(args.checks)
    add("Trunk rule")
    add("----------")
    add("")
    add(f"The project's clock check (``scripts/check_clocks.tcl``) read the same layout at {SLOW}.")
    add(f"Trunk nets, the clock nets above the leaf nets, carry the rule ``{name}``: met3 and met4 at")
    add(f"{width['met3']} and {width['met4']} um width and {spacing['met3']} and {spacing['met4']} um spacing.")
    add("The allowance is a single segment of up to 2 um off the rule's width or off met3 and met4, for")
    add("the router's way into a pin. The check's lines:")
    add("")
    add(".. code-block:: text")
    add("")
    add("   " + summary.group(0))
    for line in verdicts:
        add("   " + short(line))
    add("")
    if outside:
        add("Nets outside the allowance, by the stage of the tree that drives them:")
        add("")
        add(".. list-table::")
        add("   :header-rows: 1")
        add("")
        add("   * - Driven by")
        add("     - Nets")
        add("     - Default-width segments over 2 um")
        add("     - Wire off met3 and met4")
        for label, _ in FAMILIES:
            items = [item for item in outside if family(item[0]) == label]
            if items:
                add(f"   * - {label}")
                add(f"     - {len(items)}")
                add(f"     - {sum(item[1] for item in items)}")
                add(f"     - {sum(item[2] for item in items):.1f} um")
        add("")
        add("Every such net, with its default-width segments and its wire off met3 and met4 in um:")
        add("")
        add(".. code-block:: text")
        add("")
        cells = [f"{name} {count} {microns:.1f}" for name, count, microns in outside]
        line = "  "
        for cell in cells:
            if len(line) + len(cell) + 3 > 100:
                add(" " + line.rstrip(" ;"))
                line = "  "
            line += cell + "; "
        add(" " + line.rstrip(" ;"))
        add("")
    Path(args.out).write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--checks", required=True)
    parser.add_argument("--rule", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        write(args)
    except Missing as error:
        print(f"long_life_excerpt: {error}", file=sys.stderr)
        return 1
    print(f"long_life_excerpt: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
