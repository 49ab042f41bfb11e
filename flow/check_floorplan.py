#!/usr/bin/env python3
"""Holds a placed rhe_channel or turriff_rhe and the layout settings to the floorplan and scan targets.

usage: check_floorplan.py --build DIR [--def DEF] [--settings FILE] [--level rhe_channel|turriff_rhe]
                          [--partition-lef LEF]

For the partition it reads the placed DEF (place.def, else scan_stitch.def, in the build folder),
the stitch's chain report and the layout settings. For the top it reads the DEF (final.def, else
detail_place.def) and checks the row of partitions and the SRAMs. It prints one line per item and
exits 1 on any miss, or when an input that it needs is missing.
"""
import argparse
import os
import re
import sys
from pathlib import Path

UTILIZATION = 53.0
UTILIZATION_BAND = 6.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
HALO = 40.0
CHAINS = 5
CHAIN_LIMIT = 1000
SIGNAL_LAYERS = "Metal1-Metal5"
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
PIN_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
SRAM_PREFIX = "RM_IHPSG13_"
PARTITION = "rhe_channel"
PARTITIONS = 4
PARTITION_CHANNEL = 40.0
TOP_SRAMS = 4
SOUTH = re.compile(r"dfi_(?!clk$)")
NORTH = re.compile(r"(cfg_|phase_|flip_|rst_n$|scan_|dfi_clk$)")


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


def read_def(path):
    text = Path(path).read_text()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / unit for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(v) for v in match.groups())
        rows.append((x / unit, y / unit, (x + count_x * step_x) / unit, y / unit))
    components = {}
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in body.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = (master, status, float(x) / unit, float(y) / unit, orient)
        elif entry.strip():
            name, master = entry.split()[1:3]
            components[name] = (master, "UNPLACED", 0.0, 0.0, "N")
    pins = {}
    body = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in body.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        layers = set(re.findall(r"\+ LAYER (\S+)", entry))
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        location = (float(place.group(1)) / unit, float(place.group(2)) / unit) if place else None
        pins[name.group(1).replace("\\", "")] = (layers, location)
    nets = {}
    body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in body.split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    blockages = []
    for match in re.finditer(r"- PLACEMENT[^;]*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text):
        blockages.append([float(v) / unit for v in match.groups()])
    grid = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S).group(0)
    special = {layer for layer, width in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE (?:STRIPE|FOLLOWPIN|RING)", grid)
               if int(width) > 0}
    return die, rows, components, pins, nets, blockages, special


def settings_value(text, name):
    match = re.search(rf"^set {name} (\S+)", text, re.M)
    return match.group(1) if match else None


def trace_chains(components, nets):
    """Follows each scan_in port through SCD and Q pins, across buffers and inverters, to its scan_out port."""
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    def loads(net):
        found, queue = [], [net]
        while queue:
            for inst, pin in nets[queue.pop()]:
                if inst != "PIN" and pin == "A" and re.match(r"sg13g2_(buf|inv|dly)", components[inst][0]):
                    output = (inst, "Y") if "_inv_" in components[inst][0] else (inst, "X")
                    if output in pin_net:
                        queue.append(pin_net[output])
                else:
                    found.append((inst, pin))
        return found

    chains = {}
    for port in sorted(p for inst, p in sum(nets.values(), []) if inst == "PIN" and p.startswith("scan_in")):
        net = pin_net[("PIN", port)]
        length, end, seen = 0, None, set()
        while net not in seen:
            seen.add(net)
            reached = loads(net)
            ends = [pin for inst, pin in reached if inst == "PIN" and pin.startswith("scan_out")]
            shifts = [inst for inst, pin in reached if pin == "SCD"]
            if ends or len(shifts) != 1:
                end = ends[0] if ends and not shifts else None
                break
            length += 1
            net = pin_net.get((shifts[0], "Q"))
        chains[port] = (length, end)
    return chains


def check_top(build, def_path, partition_lef):
    def_path = def_path or next((build / name for name in ("final.def", "detail_place.def")
                                 if (build / name).is_file()), build / "final.def")
    print(f"design {def_path}, partition view {partition_lef}")
    missing = [str(p) for p in (Path(def_path), Path(partition_lef)) if not p.is_file()]
    if missing:
        for name in missing:
            print(f"FAIL  input: {name} is missing")
        return 1
    sizes = lef_sizes([partition_lef])
    if PARTITION not in sizes:
        print(f"FAIL  input: {partition_lef} has no size for {PARTITION}")
        return 1
    width = sizes[PARTITION][0]
    results = []

    def item(name, passed, detail):
        results.append(passed)
        print(f"{'ok  ' if passed else 'FAIL'}  {name}: {detail}")

    die, rows, components, pins, nets, blockages, special = read_def(def_path)

    # Partitions in a row on the south edge
    partitions = sorted((c[2], c[3], c[4], c[1], n) for n, c in components.items() if c[0] == PARTITION)
    item("partition count", len(partitions) == PARTITIONS, f"{len(partitions)} instances of {PARTITION}")
    heights = sorted({round(y, 3) for x, y, orient, status, name in partitions})
    item("one row", len(heights) == 1, f"origins at y {heights}")
    item("south edge", bool(heights) and heights[0] - die[1] <= 10.0,
         f"lowest origin {heights[0] if heights else None} um above the die edge, at most 10")
    for x, y, orient, status, name in partitions:
        item(f"partition {name}", orient == "N" and status in ("FIXED", "FIRM"),
             f"{status} at ({x:.2f}, {y:.2f}) orientation {orient}")
    for left, right in zip(partitions, partitions[1:]):
        gap = right[0] - (left[0] + width)
        item(f"channel {left[4]} / {right[4]}", 0.0 < gap <= PARTITION_CHANNEL + 1e-6,
             f"{gap:.2f} um, at most {PARTITION_CHANNEL}")
    if partitions:
        west, east = partitions[0][0] - die[0], die[2] - (partitions[-1][0] + width)
        item("die margins", west >= 0.0 and east >= 0.0, f"{west:.2f} um west, {east:.2f} um east")

    # SRAMs in the band above
    srams = sorted((n, c) for n, c in components.items() if c[0].startswith(SRAM_PREFIX))
    item("SRAM count", len(srams) == TOP_SRAMS, f"{len(srams)} SRAMs")
    for name, (master, status, x, y, orient) in srams:
        item(f"SRAM {name}", orient == "N" and status in ("FIXED", "FIRM") and y > die[3] / 2,
             f"{status} at ({x:.2f}, {y:.2f}) orientation {orient}, in the north half")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True, help="the partition's build folder")
    parser.add_argument("--def", dest="def_path", help="the placed design, by default the latest in the build folder")
    parser.add_argument("--settings", default="flow/channel/settings.tcl", help="the layout settings")
    parser.add_argument("--level", default="rhe_channel", choices=["rhe_channel", "turriff_rhe"])
    parser.add_argument("--partition-lef", default="build/rhe_channel/views/rhe_channel.lef",
                        help="the partition's abstract, for its size (top only)")
    args = parser.parse_args(argv)
    build = Path(args.build)
    if args.level == "turriff_rhe":
        return check_top(build, args.def_path, args.partition_lef)
    def_path = args.def_path or next((build / name for name in ("place.def", "scan_stitch.def")
                                      if (build / name).is_file()), build / "scan_stitch.def")
    settings_path = args.settings
    chain_report = build / "reports/scan_chains.rpt"
    print(f"design {def_path}, settings {settings_path}")
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    lefs = [platform / "sg13g2_stdcell.lef", *sorted(sram.glob("RM_IHPSG13_*P_256x32_c2_bm_bist.lef"))]
    missing = [str(p) for p in [Path(def_path), Path(settings_path), Path(chain_report), *lefs] if not p.is_file()]
    if missing or len(lefs) < 3:
        for name in missing or ["the SRAM LEF views"]:
            print(f"FAIL  input: {name} is missing")
        return 1

    results = []

    def item(name, passed, detail):
        results.append(passed)
        print(f"{'ok  ' if passed else 'FAIL'}  {name}: {detail}")

    sizes = lef_sizes(lefs)
    die, rows, components, pins, nets, blockages, special = read_def(def_path)
    settings = Path(settings_path).read_text()

    # Outline
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows) + 3.78)
    width, height = core[2] - core[0], core[3] - core[1]
    item("aspect", abs(height / width - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
         f"core {width:.2f} x {height:.2f} um, height/width {height / width:.3f}, target {ASPECT}")
    unknown = sorted({c[0] for c in components.values() if c[0] not in sizes})
    item("cell views", not unknown, f"{len(unknown)} masters without a LEF size {unknown[:3]}")
    area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in components.values()
               if c[0] in sizes and not re.match(r"sg13g2_(fill|decap)", c[0]))
    utilization = 100.0 * area / (width * height)
    item("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_BAND,
         f"{utilization:.1f}% of the core (cells and SRAMs, no fill), band {UTILIZATION} +- {UTILIZATION_BAND}")

    # SRAMs
    srams = {n: c for n, c in components.items() if c[0].startswith(SRAM_PREFIX)}
    item("SRAM count", len(srams) == 3, f"{len(srams)} SRAMs")
    for name, (master, status, x, y, orient) in sorted(srams.items()):
        item(f"SRAM {name}", orient == "N" and status in ("FIXED", "FIRM")
             and core[0] <= x and x + sizes[master][0] <= core[2] and core[1] <= y and y + sizes[master][1] <= core[3],
             f"{status} at ({x:.2f}, {y:.2f}) orientation {orient}, inside the core")
    boxes = {n: (c[2], c[3], c[2] + sizes[c[0]][0], c[3] + sizes[c[0]][1]) for n, c in srams.items()}
    for first in sorted(boxes):
        for second in sorted(boxes):
            if first < second:
                a, b = boxes[first], boxes[second]
                gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
                item(f"channel {first} / {second}", gap >= HALO, f"{gap:.2f} um, at least {HALO}")
    for name, box in sorted(boxes.items()):
        ring = (max(core[0], box[0] - HALO), max(core[1], box[1] - HALO),
                min(core[2], box[2] + HALO), min(core[3], box[3] + HALO))
        covered = any(b[0] <= ring[0] + 0.01 and b[1] <= ring[1] + 0.01 and b[2] >= ring[2] - 0.01 and b[3] >= ring[3] - 0.01
                      for b in blockages)
        item(f"keep-out {name}", covered, f"a placement blockage covers the {HALO:.0f} um halo")

    # Pins
    south_miss, north_miss, layer_miss = [], [], []
    for name, (layers, location) in pins.items():
        if name in ("VDD", "VSS"):
            continue
        if location is None:
            south_miss.append(name)
            continue
        if not layers <= PIN_LAYERS:
            layer_miss.append(name)
        if SOUTH.match(name) and abs(location[1] - die[1]) > 2.0:
            south_miss.append(name)
        elif NORTH.match(name) and abs(location[1] - die[3]) > 2.0:
            north_miss.append(name)
        elif not SOUTH.match(name) and not NORTH.match(name):
            north_miss.append(name)
    item("DFI pins on the south edge", not south_miss, f"{len(south_miss)} off the edge {south_miss[:3]}")
    item("top-facing pins on the north edge", not north_miss, f"{len(north_miss)} off the edge {north_miss[:3]}")
    item("pin layers", not layer_miss, f"{len(layer_miss)} pins above Metal5 {layer_miss[:3]}")
    supply = {name: pins[name][0] for name in ("VDD", "VSS") if name in pins}
    item("supply pins", len(supply) == 2 and all(layers == {"TopMetal1"} for layers in supply.values()),
         f"{ {n: sorted(l) for n, l in supply.items()} }, expected TopMetal1")
    item("grid layers", special <= GRID_LAYERS, f"straps and rails on {sorted(special)}, allowed {sorted(GRID_LAYERS)}")

    # Scan
    flops = {n for n, c in components.items() if re.match(r"sg13g2_sdf", c[0])}
    chains = trace_chains(components, nets)
    lengths = {port: length for port, (length, end) in chains.items()}
    broken = [port for port, (length, end) in chains.items() if end != port.replace("scan_in", "scan_out")]
    item("chain count", len(chains) == CHAINS, f"{len(chains)} chains, {CHAINS} expected")
    item("chain ends", not broken, f"chains that miss their scan_out: {broken}")
    item("chain length", all(n <= CHAIN_LIMIT for n in lengths.values()),
         f"{dict(sorted(lengths.items()))}, at most {CHAIN_LIMIT}")
    item("all flops scanned", sum(lengths.values()) == len(flops), f"{sum(lengths.values())} of {len(flops)} scan flops on chains")
    reported = {f"scan_in[{m.group(1)}]": int(m.group(2))
                for m in re.finditer(r"chain (\d+) \S+ \S+ (\d+) flops", Path(chain_report).read_text())}
    item("chain report", reported == lengths, f"the stitch reported {dict(sorted(reported.items()))}")

    # Settings
    for name, expected in (("signal_layers", SIGNAL_LAYERS), ("utilization", "0.53"), ("aspect", "1.5"),
                           ("sram_halo", "40.0"), ("scan_chains", "5"), ("scan_chain_limit", "1000")):
        value = settings_value(settings, name)
        item(f"setting {name}", value == expected, f"{value}, expected {expected}")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
