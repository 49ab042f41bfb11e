#!/usr/bin/env python3
"""Hold repair area of a level against its share of the standard-cell area.

usage: report_hold_area.py --share 0.10 --lef CELLS.lef [--lef ..] LAYOUT.def

Hold repair cells are the instances named hold_repair_N. Standard-cell area counts every
instance whose cell is a CORE cell of the LEFs, less fill and decap. Blocks are left out. The
script exits with 1 when hold repair takes more than the share, and on a missing input, a cell
without a size or a layout without hold repair names to read.
"""
import argparse
import re
import sys

HOLD_NAME = re.compile(r"^hold_repair_\d+$")
FILL_CELL = re.compile(r"(fill|decap)", re.IGNORECASE)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = macro.group(1), macro.group(2)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if kind and size and kind.group(1) == "CORE":
                sizes[name] = float(size.group(1)) * float(size.group(2))
    return sizes


def read_components(path):
    with open(path) as layout:
        text = layout.read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)


def main():
    parser = argparse.ArgumentParser(description="hold repair area against a share of the cell area")
    parser.add_argument("--share", type=float, required=True, help="largest share of standard-cell area, such as 0.10")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the standard cells")
    parser.add_argument("layout", help="DEF of the level")
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        components = read_components(args.layout)
    except (OSError, ValueError) as error:
        print(f"report_hold_area: {error}")
        return 1

    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    unknown = set()
    for name, cell in components:
        if cell not in sizes:
            if HOLD_NAME.match(name):
                unknown.add(cell)
            continue
        if FILL_CELL.search(cell):
            continue
        cell_area += sizes[cell]
        if HOLD_NAME.match(name.replace("\\", "")):
            hold_area += sizes[cell]
            hold_count += 1
    if unknown:
        print(f"report_hold_area: hold repair cells of unknown size: {sorted(unknown)}")
        return 1
    if cell_area == 0.0:
        print(f"report_hold_area: no standard cells in {args.layout}")
        return 1

    share = hold_area / cell_area
    result = "met" if share <= args.share else "MISS"
    print(f"standard cells {cell_area:.0f} um2, hold repair {hold_count} cells {hold_area:.0f} um2, "
          f"{100 * share:.2f}% against {100 * args.share:.0f}%: {result}")
    return 0 if share <= args.share else 1


if __name__ == "__main__":
    sys.exit(main())
