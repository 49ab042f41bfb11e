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
GRADES = {"1100": "1,100 MT/s", "1333": "DDR3-1333"}
REFERENCE = re.compile(r"-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]")
GRADE_VARIABLE = re.compile(r"^\s*set\s+(\w+)\s+(\S+)", re.M)


def read_resolved(path, level):
    if not path.is_file() or path.stat().st_size == 0:
        raise ValueError(f"{path}: missing or empty")
    text = path.read_text()
    if not text.startswith("#") or "# Created by write_sdc" not in text or f"\ncurrent_design {level}\n" not in text:
        raise ValueError(f"{path}: not written by the timer for {level}")
    if re.search(r"^\s*source\s", text, re.M):
        raise ValueError(f"{path}: sources another file")
    return text


def read_grade(path):
    values = dict(GRADE_VARIABLE.findall(pathlib.Path(path).read_text()))
    if "dfi_period" not in values:
        raise ValueError(f"{path}: no dfi_period")
    return values


def clock_period(text, clock):
    found = re.findall(rf"^create_clock -name {clock} -period (\S+) ", text, re.M)
    if len(found) != 1:
        raise ValueError(f"{len(found)} clocks named {clock}")
    return float(found[0])


def references(text):
    return sorted(set(REFERENCE.findall(text)))


def header(level, mode, sources, corner, text, partition, grade):
    where = CORNER_NAMES[corner] if corner else "every corner"
    if grade:
        title = f"{level}, {MODES[mode]} at {GRADES[grade]} (dfi_clk {clock_period(text, 'dfi_clk'):.3f} ns), {where}"
    else:
        title = f"{level}, {MODES[mode]}, {where}"
    parts = [f"Written by make handoff from {' and '.join(sources)}. The timer read "
             f"{'them' if len(sources) > 1 else 'that file'} on the final layout with"]
    if corner:
        parts.append("this corner's Liberty and SPEF and its clocks propagated, and wrote back what it held.")
    else:
        parts.append("each corner's Liberty and SPEF and its clocks propagated, and wrote back what it held,")
        parts.append("which was the same at the slow, typical and fast corner.")
    if references(text):
        parts.append("Each port budget counts from the clock pin that -reference_pin names, that of the register")
        parts.append("chosen nearest the mean clock arrival at the registers of its clock.")
    if grade:
        others = [GRADES[other] for other in GRADES if other != grade]
        parts.append(f"The layout and views are the same at {' and '.join(others)}, which has a file of its own.")
    else:
        parts.append(f"Scan shift reads no grade file, so this file serves both grades ({' and '.join(GRADES.values())}).")
    suffix = corner or "CORNER"
    read_with = f"Read it with {level}.v and {level}_{suffix}.spef"
    if partition:
        read_with += f", and the partition's {partition}_{suffix}.lib"
    lines = [title]
    lines += textwrap.wrap(" ".join(parts), 96)
    lines.append(read_with + ".")
    lines.append("Times are in ns and capacitances in pF. The reasons for the exceptions are in the source file.")
    return "".join(f"# {line}\n" for line in lines) + "\n"


def deliver(arguments, work, folder, mode, source, grade, grade_file):
    name = f"{mode}_{grade}" if grade else mode
    sources = [grade_file, source] if grade else [source]
    texts = {corner: read_resolved(work / f"{arguments.level}.{name}.{corner}.sdc", arguments.level)
             for corner in CORNERS}
    if grade:
        period = float(read_grade(grade_file)["dfi_period"])
        for corner, text in texts.items():
            if abs(clock_period(text, "dfi_clk") - period) > 1e-6:
                raise ValueError(f"{arguments.level}.{name}.{corner}.sdc: dfi_clk period "
                                 f"{clock_period(text, 'dfi_clk')}, grade file {period}")

    if len(set(texts.values())) == 1:
        text = texts["slow"]
        target = f"{arguments.level}.{name}.sdc"
        (folder / target).write_text(header(arguments.level, mode, sources, None, text, arguments.partition, grade) + text)
        print(f"sdc: {target}, alike at every corner")
    else:
        for corner, text in texts.items():
            target = f"{arguments.level}.{name}.{corner}.sdc"
            (folder / target).write_text(header(arguments.level, mode, sources, corner, text, arguments.partition, grade)
                                         + text)
        print(f"sdc: {arguments.level}.{name}.CORNER.sdc, one file a corner")
    for corner, text in texts.items():
        for clock, pin in references(text):
            print(f"sdc:   {name} {corner} {clock} from {pin}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--work", required=True, help="folder of LEVEL.MODE[_GRADE].CORNER.sdc from resolve_sdc.tcl")
    parser.add_argument("--source", action="append", required=True, help="MODE=FILE, the constraints read")
    parser.add_argument("--grade", action="append", required=True,
                        help="GRADE=FILE, a grade file read ahead of the functional constraints")
    parser.add_argument("--partition", help="the partition whose views the level is timed with")
    parser.add_argument("folder")
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work)
    folder = pathlib.Path(arguments.folder)
    grades = dict(item.partition("=")[::2] for item in arguments.grade)
    if set(grades) != set(GRADES) or not all(grades.values()):
        print(f"sdc: cannot read --grade {' '.join(arguments.grade)}, the grades are {', '.join(GRADES)}")
        return 1
    try:
        variables = set().union(*(read_grade(path) for path in grades.values()))
    except (OSError, ValueError) as error:
        print(f"sdc: {error}")
        return 1

    failed = False
    for item in arguments.source:
        mode, _, source = item.partition("=")
        if mode not in MODES or not source:
            print(f"sdc: cannot read --source {item}")
            return 1
        # Only a mode whose source reads a grade variable is delivered once per grade.
        graded = re.search(rf"\$(?:{'|'.join(variables)})\b", pathlib.Path(source).read_text())
        try:
            if graded:
                for grade, grade_file in grades.items():
                    deliver(arguments, work, folder, mode, source, grade, grade_file)
            else:
                deliver(arguments, work, folder, mode, source, None, None)
        except ValueError as error:
            print(f"sdc: {error}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
