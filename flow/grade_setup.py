#!/usr/bin/env python3

import argparse
import os
import re
import sys
from pathlib import Path

MACROS = [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
]
SRAM_CORNER = "TT_1p8V_25C"
ANTENNA_GATE_AREA = 0.06
TRUNK_LAYERS = ["met3", "met4"]
TRUNK_FACTOR = 2.0


def add_antenna_areas(text, name):
    out = []
    pin = None
    added = 0
    for line in text.splitlines(keepends=True):
        start = re.match(r"\s*PIN\s+(\S+)", line)
        if start:
            pin = start.group(1)
        elif pin and re.match(rf"\s*END\s+{re.escape(pin)}\s*$", line):
            pin = None
        out.append(line)
        if pin and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"(\s*)", line).group(1)
            out.append(f"{indent}ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;\n")
            added += 1
    if not added:
        sys.exit(f"{name}: no input pin found in the LEF")
    return "".join(out), added


def drop_input_slew_limits(text, name):
    # only the kit's 0.04 ns pin limit goes; the library default and output limits stay
    pattern = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)
    text, removed = pattern.subn("", text)
    if not removed:
        sys.exit(f"{name}: no 0.04 ns slew limit found in the Liberty")
    return text, removed


def layer_rules(tech_lef, layer):
    body = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", tech_lef, re.M | re.S)
    if not body:
        sys.exit(f"technology LEF has no layer {layer}")
    body = re.sub(r"#.*", "", body.group(1))
    width = float(re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M).group(1))
    table = re.search(r"PARALLELRUNLENGTH\s+[\d.]+\s+WIDTH\s+[\d.]+\s+([\d.]+)", body)
    plain = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
    spacing = float(table.group(1) if table else plain.group(1))
    return width, spacing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--sram-dir", default=os.path.expandvars("$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros"))
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sram = Path(args.sram_dir)

    for name in MACROS:
        lef, pins = add_antenna_areas((sram / "lef" / f"{name}.lef").read_text(), name)
        (out / f"{name}.lef").write_text(lef)
        lib, limits = drop_input_slew_limits((sram / "lib" / f"{name}_{SRAM_CORNER}.lib").read_text(), name)
        (out / f"{name}_{SRAM_CORNER}.lib").write_text(lib)
        print(f"{name}: ANTENNAGATEAREA on {pins} input pins, {limits} input slew limits removed")

    tech = Path(args.tech_lef).read_text()
    widths, spacings = [], []
    for layer in re.findall(r"^LAYER (\S+)\s*\n\s*TYPE ROUTING", tech, re.M):
        width, spacing = layer_rules(tech, layer)
        factor = TRUNK_FACTOR if layer in TRUNK_LAYERS else 1.0
        widths.append(f"{layer} {round(width * factor, 3)}")
        spacings.append(f"{layer} {round(spacing * factor, 3)}")
        if layer in TRUNK_LAYERS:
            print(f"clock_trunk on {layer}: width {width * factor:.3f} um, spacing {spacing * factor:.3f} um")
    (out / "clock_trunk_ndr.tcl").write_text(
        f"create_ndr -name clock_trunk -width {{{' '.join(widths)}}} -spacing {{{' '.join(spacings)}}}\n"
    )


if __name__ == "__main__":
    main()
