#!/usr/bin/env python3
"""Die outline and pins of a DEF as a table, or the DEF compared with such a table."""
import argparse
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    """Rows (kind, name, fields) of the outline and of every pin's direction, shapes and place."""
    text = open(path).read()
    area = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    pins = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not area or not units or not pins:
        raise ValueError(f"{path}: no DIEAREA, UNITS or PINS section")
    rows = [("units", "", units.group(1)), ("outline", "", " ".join(area.group(1).split()))]
    entries = re.split(r"\n(?=\s*-\s)", pins.group(2))
    count = 0
    for entry in entries:
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = PIN.match(entry)
        if not match:
            raise ValueError(f"{path}: unread pin entry '{entry[:60]}'")
        name, rest = match.group(1), match.group(3)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
        shapes = SHAPE.findall(rest)
        places = PLACE.findall(rest)
        if not direction or not shapes or len(places) != len(re.findall(r"\+\s+PORT", rest)) or not places:
            raise ValueError(f"{path}: pin {name} has no direction, shape or place")
        rows.append(("pin", name, " ".join([direction.group(1)] + [" ".join(shape) for shape in shapes]
                                            + [" ".join(place) for place in places])))
        count += 1
    if count != int(pins.group(1)):
        raise ValueError(f"{path}: PINS says {pins.group(1)}, read {count}")
    return rows


def read_table(path):
    rows = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            raise ValueError(f"{path}: unread line '{line.strip()}'")
        rows.append(tuple(fields))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--write", help="write the table to this file")
    parser.add_argument("--source", default="", help="what the DEF is, for the table's first line")
    parser.add_argument("--reference", help="table to compare the DEF with")
    parser.add_argument("--try-pin-move", help="NAME=DX: move one pin by DX database units first, to see the check fail")
    arguments = parser.parse_args()

    try:
        rows = read_def(arguments.def_file)
        if arguments.try_pin_move:
            name, _, step = arguments.try_pin_move.partition("=")
            moved = False
            for index, (kind, pin, fields) in enumerate(rows):
                if kind == "pin" and pin == name:
                    parts = fields.split()
                    parts[-3] = str(int(parts[-3]) + int(step))
                    rows[index] = (kind, pin, " ".join(parts))
                    moved = True
            if not moved:
                raise ValueError(f"no pin {name} to move")
        if arguments.write:
            with open(arguments.write, "w") as table:
                table.write(f"# Written by flow/pin_table.py from {arguments.source or arguments.def_file}.\n")
                table.write("# kind, pin, then direction, shapes (layer, box) and place, in database units\n")
                for row in rows:
                    table.write("\t".join(row) + "\n")
            print(f"pins: {len(rows) - 2} pins and the outline written to {arguments.write}")
        if arguments.reference:
            reference = read_table(arguments.reference)
            expected = {(kind, name): fields for kind, name, fields in reference}
            found = {(kind, name): fields for kind, name, fields in rows}
            faults = []
            for key in sorted(set(expected) | set(found)):
                if key not in found:
                    faults.append(f"{key[0]} {key[1]}: missing")
                elif key not in expected:
                    faults.append(f"{key[0]} {key[1]}: not in the reference")
                elif expected[key] != found[key]:
                    faults.append(f"{key[0]} {key[1]}: {found[key]} against {expected[key]}")
            for fault in faults[:20]:
                print(f"pins: {fault}")
            pins = sum(1 for kind, _, _ in rows if kind == "pin")
            if faults:
                print(f"pins: FAIL, {len(faults)} differences from {arguments.reference}")
                return 1
            print(f"pins: outline and {pins} pins equal to {arguments.reference}: PASS")
    except (OSError, ValueError) as error:
        print(f"pins: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
