#!/usr/bin/env python3
"""Writes the manifest of one level's hand-off folder: each file with its size, SHA-256 and what it is,
and the commit that the folder was built from.

usage: manifest.py --level NAME --layout DIR --views-grade GRADE FOLDER
"""
import argparse
import datetime
import fnmatch
import hashlib
import pathlib
import subprocess
import sys

from deliver_sdc import CORNER_NAMES, GRADES

# What each file is, by name; {level} stands for the level's name
KINDS = [
    ("{level}.gds", "GDS, streamed and filled, the file that sign-off reads ([files] gds)"),
    ("{level}.lef", "LEF abstract: outline, pins and blockages"),
    ("{level}_slow.lib", "Liberty model, slow corner (1.08 V, 125 C), functional mode, both grades (see above)"),
    ("{level}_typ.lib", "Liberty model, typical corner (1.20 V, 25 C), functional mode, both grades (see above)"),
    ("{level}_fast.lib", "Liberty model, fast corner (1.32 V, -40 C), functional mode, both grades (see above)"),
    ("{level}.v", "final netlist, fill included, without supply pins"),
    ("{level}.pwr.v", "final netlist, fill included, with supply pins"),
    ("{level}_typ.spef", "SPEF, typical RC: extraction of the final DEF with the kit's rules"),
    ("{level}_slow.spef", "SPEF, slow RC: as typical with every capacitance x1.12"),
    ("{level}_fast.spef", "SPEF, fast RC: as typical with every capacitance x0.88"),
    ("clock*.rpt", "clock insertion and skew against the level's targets"),
    ("hold_area.rpt", "hold repair area against the level's share"),
]

# Constraints, the functional mode once per grade
for grade, grade_name in GRADES.items():
    what = f"constraints, functional mode at {grade_name}, written back by the timer"
    KINDS.append((f"{{level}}.func_{grade}.sdc", f"{what}, the same at every corner"))
    KINDS += [(f"{{level}}.func_{grade}.{corner}.sdc", f"{what} at the {CORNER_NAMES[corner].split(' (')[0]}")
              for corner in CORNER_NAMES]
KINDS.append(("{level}.shift.sdc", "constraints, scan shift, both grades, written back by the timer, the same at every corner"))
KINDS += [(f"{{level}}.shift.{corner}.sdc",
           f"constraints, scan shift, both grades, written back by the timer at the {CORNER_NAMES[corner].split(' (')[0]}")
          for corner in CORNER_NAMES]


def describe(name, level):
    for pattern, text in KINDS:
        if fnmatch.fnmatch(name, pattern.format(level=level)):
            return text
    return None


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def main():
    parser = argparse.ArgumentParser(description="manifest of a hand-off folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--layout", required=True, help="folder of the layout that the views come from")
    parser.add_argument("--views-grade", required=True, choices=GRADES, help="the grade file that the models were written with")
    parser.add_argument("folder")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.folder)
    files = sorted(path for path in folder.iterdir() if path.is_file() and path.name != "manifest.tsv")
    unknown = [path.name for path in files if describe(path.name, arguments.level) is None]
    if unknown:
        print(f"manifest: no description for {', '.join(unknown)}")
        return 1
    if not files:
        print(f"manifest: {folder} is empty")
        return 1

    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").splitlines()

    lines = [
        f"# hand-off of {arguments.level}, from the layout in {arguments.layout}",
        f"# commit {commit}, work tree {'clean' if not changes else f'with {len(changes)} uncommitted changes'}",
        f"# written {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}",
        f"# one layout and one set of views for both grades ({', '.join(GRADES.values())}); "
        f"the functional constraints come once per grade, as {arguments.level}.func_GRADE",
        f"# the Liberty models were written at {GRADES[arguments.views_grade]} and serve both grades, since the grade "
        f"moves only their dfi_clk minimum_period, by the difference in setup uncertainty, and no other value beyond "
        f"its last digit",
    ]
    lines.append("file\tbytes\tsha256\twhat")
    for path in files:
        digest = hashlib.sha256()
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{path.name}\t{path.stat().st_size}\t{digest.hexdigest()}\t{describe(path.name, arguments.level)}")
    (folder / "manifest.tsv").write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(files)} files in {folder}, commit {commit[:12]}, "
          f"{'clean' if not changes else 'uncommitted changes'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
