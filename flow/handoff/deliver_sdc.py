#!/usr/bin/env python3
"""Puts one level's constraints, as the timer wrote them back at each corner, into its hand-off folder."""
import argparse
import pathlib
import re
import sys
import textwrap

CORNERS = ["slow", "typ", "fast"]
MODES = {"func": "functional mode", "shift": "scan shift"}
CORNER_NAMES = {
    "slow": "slow corner (1.08 V, 125 C, maximum RC)",
    "typ": "typical corner (1.20 V, 25 C)",
    "fast": "fast corner (1.32 V, -40 C, minimum RC)",
}
REFERENCE = re.compile(r"-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]")


def read_resolved(path, level):
    if not path.is_file() or path.stat().st_size == 0:
        raise ValueError(f"{path}: missing or empty")
    text = path.read_text()
    if not text.startswith("#") or "# Created by write_sdc" not in text or f"\ncurrent_design {level}\n" not in text:
        raise ValueError(f"{path}: not written by the timer for {level}")
    if re.search(r"^\s*source\s", text, re.M):
        raise ValueError(f"{path}: sources another file")
    return text


def references(text):
    return sorted(set(REFERENCE.findall(text)))


def header(level, mode, source, corner, text, partition):
    where = CORNER_NAMES[corner] if corner else "every corner"
    parts = [f"Written by make handoff from {source}. The timer read that file on the final layout with"]
    if corner:
        parts.append("this corner's Liberty and SPEF and its clocks propagated, and wrote back what it held.")
    else:
        parts.append("each corner's Liberty and SPEF and its clocks propagated, and wrote back what it held,")
        parts.append("which was the same at the slow, typical and fast corner.")
    if references(text):
        parts.append("Each port budget counts from the clock pin that -reference_pin names, that of the register")
        parts.append("chosen nearest the mean clock arrival at the registers of its clock.")
    suffix = corner or "CORNER"
    read_with = f"Read it with {level}.v and {level}_{suffix}.spef"
    if partition:
        read_with += f", and the partition's {partition}_{suffix}.lib"
    lines = [f"{level}, {MODES[mode]}, {where}"]
    lines += textwrap.wrap(" ".join(parts), 96)
    lines.append(read_with + ".")
    lines.append("Times are in ns and capacitances in pF. The reasons for the exceptions are in the source file.")
    return "".join(f"# {line}\n" for line in lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--work", required=True, help="folder of LEVEL.MODE.CORNER.sdc from resolve_sdc.tcl")
    parser.add_argument("--source", action="append", required=True, help="MODE=FILE, the constraints read")
    parser.add_argument("--partition", help="the partition whose views the level is timed with")
    parser.add_argument("folder")
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work)
    folder = pathlib.Path(arguments.folder)
    failed = False
    for item in arguments.source:
        mode, _, source = item.partition("=")
        if mode not in MODES or not source:
            print(f"sdc: cannot read --source {item}")
            return 1
        try:
            texts = {corner: read_resolved(work / f"{arguments.level}.{mode}.{corner}.sdc", arguments.level)
                     for corner in CORNERS}
        except ValueError as error:
            print(f"sdc: {error}")
            failed = True
            continue

        if len(set(texts.values())) == 1:
            text = texts["slow"]
            name = f"{arguments.level}.{mode}.sdc"
            (folder / name).write_text(header(arguments.level, mode, source, None, text, arguments.partition) + text)
            print(f"sdc: {name}, alike at every corner")
        else:
            for corner, text in texts.items():
                name = f"{arguments.level}.{mode}.{corner}.sdc"
                (folder / name).write_text(header(arguments.level, mode, source, corner, text, arguments.partition) + text)
            print(f"sdc: {arguments.level}.{mode}.CORNER.sdc, one file a corner")
        for corner, text in texts.items():
            for clock, pin in references(text):
                print(f"sdc:   {mode} {corner} {clock} from {pin}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
