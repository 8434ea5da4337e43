#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
DESCRIPTION = "doc/registers.toml"
HEADER = "sw/iecc_regs.h"
INCLUDE = "tb/iecc_tb_regmap.svh"

ACCESS = ("RW", "RO", "W1C", "WO", "WC")
NAME = re.compile(r"^[A-Z][A-Z0-9_]*$")


class DescriptionError(Exception):
    pass


def parse_bits(text):
    match = re.fullmatch(r"\s*(\d+)\s*(?::\s*(\d+)\s*)?", str(text))
    if not match:
        return None
    high = int(match.group(1))
    low = int(match.group(2)) if match.group(2) is not None else high
    return high, low


def field_mask(field):
    high, low = parse_bits(field["bits"])
    return ((1 << (high - low + 1)) - 1) << low


def load(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def check_fields(owner, fields, width, with_access):
    problems = []
    taken = {}
    names = set()
    if not fields:
        problems.append(f"{owner}: no fields")
    for field in fields:
        name = field.get("name", "")
        where = f"{owner}.{name or '?'}"
        if not NAME.match(name):
            problems.append(f"{where}: name is not an upper-case identifier")
        if name in names:
            problems.append(f"{where}: field name used twice")
        names.add(name)
        if not field.get("description"):
            problems.append(f"{where}: no description")
        if with_access and field.get("access") not in ACCESS:
            problems.append(f"{where}: access {field.get('access')!r} is not one of {', '.join(ACCESS)}")
        bits = parse_bits(field.get("bits", ""))
        if bits is None:
            problems.append(f"{where}: bits {field.get('bits')!r} is not HIGH:LOW or BIT")
            continue
        high, low = bits
        if high < low:
            problems.append(f"{where}: bits {high}:{low} run downward")
            continue
        if high >= width:
            problems.append(f"{where}: bit {high} is outside the {width}-bit register")
            continue
        for bit in range(low, high + 1):
            if bit in taken:
                problems.append(f"{where}: bit {bit} overlaps field {taken[bit]}")
                break
            taken[bit] = name
    return problems


def check(description):
    problems = []
    width = description.get("data_bits")
    address_bits = description.get("address_bits")
    if not isinstance(width, int) or not 1 <= width <= 64:
        return ["data_bits must be an integer from 1 to 64"]
    if not isinstance(address_bits, int) or not 1 <= address_bits <= 32:
        return ["address_bits must be an integer from 1 to 32"]
    top = 1 << address_bits

    names = set()
    for constant in description.get("constant", []):
        name = constant.get("name", "")
        if not NAME.match(name):
            problems.append(f"constant {name!r}: name is not an upper-case identifier")
        if name in names:
            problems.append(f"constant {name}: name used twice")
        names.add(name)
        if not isinstance(constant.get("value"), int) or constant["value"] < 0:
            problems.append(f"constant {name}: value must be a non-negative integer")

    layouts = {}
    for layout in description.get("layout", []):
        name = layout.get("name", "")
        if not NAME.match(name):
            problems.append(f"layout {name!r}: name is not an upper-case identifier")
        if name in names:
            problems.append(f"layout {name}: name used twice")
        names.add(name)
        layouts[name] = layout
        problems += check_fields(f"layout {name}", layout.get("field", []), width, False)

    spans = []
    registers = description.get("register", [])
    if not registers:
        problems.append("no registers")
    for register in registers:
        name = register.get("name", "")
        where = f"register {name or '?'}"
        if not NAME.match(name):
            problems.append(f"{where}: name is not an upper-case identifier")
        if name in names:
            problems.append(f"{where}: name used twice")
        names.add(name)
        if not register.get("description"):
            problems.append(f"{where}: no description")
        access = register.get("access")
        if access not in ACCESS:
            problems.append(f"{where}: access {access!r} is not one of {', '.join(ACCESS)}")
        fields = register.get("field", [])
        field_problems = check_fields(where, fields, width, True)
        problems += field_problems

        address = register.get("address")
        count = register.get("count", 1)
        if not isinstance(address, int) or not isinstance(count, int) or count < 1:
            problems.append(f"{where}: address and count must be integers, count at least 1")
            continue
        if address < 0 or address + count > top:
            problems.append(f"{where}: 0x{address:X} to 0x{address + count - 1:X} is outside the "
                            f"{address_bits}-bit address space")
        if count > 1 and (count & (count - 1) or address % count):
            problems.append(f"{where}: a table of {count} entries must be a power of two in size and start "
                            f"at a multiple of its size, not 0x{address:X}")
        spans.append((address, address + count - 1, name))

        # field accesses that the register's own access allows
        kinds = {field.get("access") for field in fields}
        if access in ("RO", "W1C", "WC") and kinds - {access}:
            problems.append(f"{where}: a {access} register has fields of access {', '.join(sorted(kinds - {access}))}")
        if access == "RW" and "RW" not in kinds:
            problems.append(f"{where}: an RW register has no RW field")

        if "reset" in register:
            reset = register["reset"]
            if not isinstance(reset, int) or not 0 <= reset < (1 << width):
                problems.append(f"{where}: reset {reset!r} does not fit {width} bits")
            elif not field_problems:
                defined = 0
                for field in fields:
                    defined |= field_mask(field)
                    if field["access"] == "WO" and reset & field_mask(field):
                        problems.append(f"{where}.{field['name']}: a write-only field reads 0, so its reset is 0")
                if reset & ~defined:
                    problems.append(f"{where}: reset 0x{reset:X} sets bits 0x{reset & ~defined:X} outside every field")
        elif count == 1:
            problems.append(f"{where}: only a table may have no reset")

        for layout_name in register.get("layouts", []):
            layout = layouts.get(layout_name)
            if layout is None:
                problems.append(f"{where}: layout {layout_name} is not described")
                continue
            if field_problems or any(parse_bits(f.get("bits", "")) is None for f in layout.get("field", [])):
                continue
            defined = 0
            for field in fields:
                defined |= field_mask(field)
            for field in layout.get("field", []):
                high, low = parse_bits(field["bits"])
                if high < width and high >= low and field_mask(field) & ~defined:
                    problems.append(f"{where}: layout field {layout_name}.{field['name']} lies outside the register's fields")

    spans.sort()
    for (low1, high1, name1), (low2, high2, name2) in zip(spans, spans[1:]):
        if low2 <= high1:
            problems.append(f"registers {name1} and {name2} share address 0x{low2:X}")
    return problems


def holes(description):
    top = 1 << description["address_bits"]
    spans = sorted((r["address"], r["address"] + r.get("count", 1) - 1) for r in description["register"])
    result = []
    next_free = 0
    for low, high in spans:
        if low > next_free:
            result.append((next_free, low - 1))
        next_free = max(next_free, high + 1)
    if next_free < top:
        result.append((next_free, top - 1))
    return result


def masks(register):
    by_access = {access: 0 for access in ACCESS}
    for field in register["field"]:
        by_access[field["access"]] |= field_mask(field)
    return by_access


def hex_digits(description):
    return (description["data_bits"] + 3) // 4


def generated_line(source):
    return f"Generated by scripts/regmap.py from {source}; do not edit."


def write_header(description, source):
    digits = hex_digits(description)
    address_digits = (description["address_bits"] + 3) // 4
    guard = f"{description['block'].upper()}_REGS_H"
    prefix = description["block"].upper()
    lines = [f"/* {generated_line(source)} */", "", f"#ifndef {guard}", f"#define {guard}", ""]
    defined = set()

    def define(name, value, note=""):
        if name in defined:
            raise DescriptionError(f"macro {name} would be defined twice")
        defined.add(name)
        text = f"#define {name:<44} {value}"
        lines.append(f"{text}  /* {note} */" if note else text)

    def fields(owner, field_list):
        for field in field_list:
            high, low = parse_bits(field["bits"])
            define(f"{owner}_{field['name']}_SHIFT", f"{low}u")
            define(f"{owner}_{field['name']}_WIDTH", f"{high - low + 1}u")
            define(f"{owner}_{field['name']}_MASK", f"0x{field_mask(field):0{digits}X}u",
                   field.get("access", ""))

    lines.append("/* register addresses are word addresses on reg_addr */")
    lines.append("")
    for constant in description.get("constant", []):
        define(f"{prefix}_{constant['name']}", f"{constant['value']}u", constant["description"])
    lines.append("")

    for register in description["register"]:
        name = f"{prefix}_{register['name']}"
        lines.append(f"/* {register['name']}: {register['description']} ({register['access']}) */")
        define(name, f"0x{register['address']:0{address_digits}X}u")
        if register.get("count", 1) > 1:
            define(f"{name}_COUNT", f"{register['count']}u")
            define(f"{name}_AT(n)", f"({name} + (unsigned)(n))")
        if "reset" in register:
            define(f"{name}_RESET", f"0x{register['reset']:0{digits}X}u")
        fields(name, register["field"])
        lines.append("")

    for layout in description.get("layout", []):
        lines.append(f"/* {layout['name']}: {layout['description']} */")
        fields(f"{prefix}_{layout['name']}", layout["field"])
        lines.append("")

    lines.append("#endif")
    return "\n".join(lines) + "\n"


def write_include(description, source):
    width = description["data_bits"]
    address_bits = description["address_bits"]
    registers = description["register"]
    gaps = holes(description)

    def value(number, bits):
        return f"{bits}'h{number:0{(bits + 3) // 4}X}"

    lines = [f"// {generated_line(source)}", ""]
    lines.append("typedef enum logic [2:0] {RM_RW, RM_RO, RM_W1C, RM_WO, RM_WC} rm_access_t;")
    lines.append("")
    lines.append("typedef struct packed {")
    lines.append(f"  logic [{address_bits - 1}:0] address;")
    lines.append("  int          count;")
    lines.append("  rm_access_t  access;")
    lines.append("  bit          has_reset;")
    for member in ("reset", "rw_mask", "ro_mask", "w1c_mask", "wo_mask", "wc_mask"):
        lines.append(f"  logic [{width - 1}:0] {member};")
    lines.append("} rm_register_t;")
    lines.append("")
    lines.append(f"localparam int RM_REGISTERS = {len(registers)};")
    lines.append(f"localparam int RM_HOLES = {len(gaps)};")
    lines.append("")

    rows = []
    for register in registers:
        by_access = masks(register)
        rows.append("'{" + ", ".join([
            value(register["address"], address_bits),
            str(register.get("count", 1)),
            f"RM_{register['access']}",
            "1'b1" if "reset" in register else "1'b0",
            value(register.get("reset", 0), width),
        ] + [value(by_access[access], width) for access in ACCESS]) + "}")
    lines.append("localparam rm_register_t RM_MAP [RM_REGISTERS] = '{")
    lines.append(",\n".join(f"  {row}" for row in rows))
    lines.append("};")
    lines.append("")
    lines.append("function automatic string rm_name(int index);")
    lines.append("  case (index)")
    for index, register in enumerate(registers):
        lines.append(f"    {index}: return \"{register['name']}\";")
    lines.append("    default: return \"?\";")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")
    lines.append(f"localparam logic [{address_bits - 1}:0] RM_HOLE_FIRST [RM_HOLES] = '{{"
                 + ", ".join(value(low, address_bits) for low, _ in gaps) + "};")
    lines.append(f"localparam logic [{address_bits - 1}:0] RM_HOLE_LAST [RM_HOLES] = '{{"
                 + ", ".join(value(high, address_bits) for _, high in gaps) + "};")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="check the register description and write its C header "
                                                 "and testbench include")
    parser.add_argument("--description", default=ROOT / DESCRIPTION)
    parser.add_argument("--header", default=ROOT / HEADER)
    parser.add_argument("--include", default=ROOT / INCLUDE)
    parser.add_argument("--check", action="store_true", help="check the description and write nothing")
    args = parser.parse_args()

    path = pathlib.Path(args.description)
    description = load(path)
    problems = check(description)
    for problem in problems:
        print(f"{path}: {problem}", file=sys.stderr)
    if problems:
        return 1
    if args.check:
        return 0

    try:
        source = path.resolve().relative_to(ROOT).as_posix()
    except ValueError:
        source = path.name
    header = write_header(description, source)
    include = write_include(description, source)
    for target, text in ((args.header, header), (args.include, include)):
        target = pathlib.Path(target)
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
