#!/usr/bin/env python3
"""Counts a level's spare and decap cells apart from its functional cells.

usage: report_spares.py --def DEF --lef LEF [--lef LEF ...] --settings FILE [--share LOW HIGH]

Functional cells are all but spares (spare_*), decap, fill and antenna diodes. Utilization is their
area and the macros' over the core that the rows span, with and without the spares. Exits 1 when the spares' share of
the functional cells lies outside LOW to HIGH percent, when a cluster lacks a kind that the
settings name, or on a missing input.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--share", nargs=2, type=float, default=[1.0, 2.0])
    args = parser.parse_args(argv)
    for path in [args.def_path, args.settings] + args.lef:
        if not Path(path).is_file():
            print(f"report_spares: no {path}")
            return 1

    sizes = lef_sizes(args.lef)
    settings = Path(args.settings).read_text()
    cluster_cells = re.search(r"^set spare_cluster_cells \{(.*?)\}", settings, re.M | re.S)
    decap_caps = re.search(r"^set decap_capacitance_ff \{(.*?)\}", settings, re.M)
    if not cluster_cells or not decap_caps:
        print("report_spares: no spare_cluster_cells or decap_capacitance_ff in the settings")
        return 1
    words = cluster_cells.group(1).split()
    kinds = {master.replace("sg13g2_", "") for master in words[0::2]}
    words = decap_caps.group(1).split()
    capacitance = {master: float(value) for master, value in zip(words[0::2], words[1::2])}

    text = Path(args.def_path).read_text()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [[float(v) for v in match.groups()] for match in
            re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\S+)", text, re.M)]
    row_height = min(b[1] - a[1] for a, b in zip(sorted(rows, key=lambda row: row[1]), sorted(rows, key=lambda row: row[1])[1:])
                     if b[1] > a[1])
    core = [min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + row_height]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / unit / unit
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not body:
        print("report_spares: no COMPONENTS in the DEF")
        return 1

    area = Counter()
    count = Counter()
    spare_kinds = Counter()
    clusters = defaultdict(set)
    decap = Counter()
    for entry in body.group(1).split(";"):
        match = re.match(r"\s*- (\S+) (\S+)", entry)
        if not match:
            continue
        name, master = match.groups()
        if master not in sizes:
            print(f"report_spares: no size for {master}")
            return 1
        width, height = sizes[master]
        if name.startswith("spare_"):
            group = "spare"
            cluster, kind = re.match(r"(spare_\d+)_(.+)_\d+$", name).groups()
            clusters[cluster].add(kind)
            spare_kinds[master] += 1
        elif master.startswith("sg13g2_decap_"):
            group = "decap"
            decap[master] += 1
        elif master.startswith("sg13g2_fill_"):
            group = "fill"
        elif master.startswith("sg13g2_antenna"):
            group = "antenna"
        elif master.startswith("RM_IHPSG13_") or master == "rhe_channel":
            group = "macro"
        else:
            group = "functional"
        area[group] += width * height
        count[group] += 1

    share = 100.0 * count["spare"] / count["functional"]
    print(f"{'group':12} {'cells':>8} {'area um2':>12}")
    for group in ("functional", "spare", "macro", "antenna", "decap", "fill"):
        print(f"{group:12} {count[group]:8d} {area[group]:12.1f}")
    print(f"spares: {len(clusters)} clusters, {count['spare']} cells, {share:.2f}% of the functional cells")
    for master, number in sorted(spare_kinds.items()):
        print(f"  {master:18} {number:5d}")
    functional = 100.0 * (area["functional"] + area["macro"]) / core_area
    with_spares = 100.0 * (area["functional"] + area["macro"] + area["spare"]) / core_area
    print(f"utilization: {functional:.2f}% functional cells and macros, {with_spares:.2f}% with the spares")
    decap_pf = sum(capacitance.get(master, 0.0) * number for master, number in decap.items()) / 1000.0
    print(f"decap: {count['decap']} cells, {area['decap']:.0f} um2, {decap_pf:.1f} pF")

    passed = True
    incomplete = sorted(cluster for cluster, found in clusters.items() if not kinds <= found)
    if incomplete:
        print(f"MISS clusters without every kind: {' '.join(incomplete[:10])}")
        passed = False
    low, high = args.share
    if not low <= share <= high:
        print(f"MISS spare share {share:.2f}% outside {low}% to {high}%")
        passed = False
    print(f"spares {'pass' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
