#!/usr/bin/env python3
"""Holds every wire of a level's power grid to the grid script that makes it.

usage: check_grid.py --def DEF --settings FILE --level rhe_channel|turriff_rhe

Each wire of VDD and VSS in the DEF must have a layer, width and shape that a line of the level's
grid script lays down, and at the top nothing of the grid may lie on TopMetal2 below the lowest
strap. It prints the wires by kind and exits 1 on any other wire, an unparsed line or a missing input.
"""
import argparse
import re
import sys
from pathlib import Path

WIRE = re.compile(r"^\s*(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
VIA = re.compile(r"^\s*(?:\+ ROUTED|NEW) (\S+) 0 \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) (\S+)\s*;?\s*$")
PHY_KEEPOUT_UM = 10.0


def settings_value(text, name):
    match = re.search(rf"^set {name} (\S+)", text, re.M)
    if not match:
        raise SystemExit(f"check_grid: no {name} in the settings")
    return float(match.group(1))


def expected_kinds(level, settings):
    rail = settings_value(settings, "rail_width")
    sram = settings_value(settings, "sram_strap_width")
    kinds = {
        ("Metal1", rail, "FOLLOWPIN"): "add_pdn_stripe -followpins (cell rails)",
        ("Metal5", sram, "STRIPE"): "add_pdn_stripe on Metal5 over the SRAMs",
        ("Metal5", 0.62, "DRCFILL"): "add_pdn_connect Metal1 to TopMetal1 (pads of the via stacks)",
    }
    if level == "rhe_channel":
        kinds[("TopMetal1", settings_value(settings, "top_strap_width"), "STRIPE")] = "add_pdn_stripe on TopMetal1"
    else:
        kinds[("TopMetal1", settings_value(settings, "top_metal1_strap_width"), "STRIPE")] = "add_pdn_stripe on TopMetal1"
        kinds[("TopMetal2", settings_value(settings, "top_metal2_strap_width"), "STRIPE")] = "add_pdn_stripe on TopMetal2"
        kinds[("TopMetal1", 3.07, "STRIPE")] = "add_pdn_connect Metal1 to TopMetal1 (pads of the port band rail's via stacks)"
    return kinds


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--level", required=True, choices=["rhe_channel", "turriff_rhe"])
    args = parser.parse_args(argv)
    for path in (args.def_path, args.settings):
        if not Path(path).is_file():
            print(f"check_grid: no {path}")
            return 1

    text = Path(args.def_path).read_text()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        print("check_grid: no SPECIALNETS in the DEF")
        return 1
    kinds = expected_kinds(args.level, Path(args.settings).read_text())

    counts = {}
    misses = []
    lowest_top_metal2 = None
    net = None
    for line in section.group(1).splitlines():
        if re.match(r"^\s*- (\S+)", line):
            net = line.split()[1]
            continue
        if re.match(r"^\s*\+ USE", line) or re.match(r"^\s*;\s*$", line) or not line.strip():
            continue
        wire = WIRE.match(line)
        if wire:
            layer, width, shape = wire.group(1), int(wire.group(2)) / unit, wire.group(3)
            key = (layer, round(width, 3), shape)
            counts[(net,) + key] = counts.get((net,) + key, 0) + 1
            if key not in kinds:
                misses.append(f"{net} {layer} {width:.3f} um {shape}: {line.strip()}")
            if layer == "TopMetal2":
                y0 = int(wire.group(5)) / unit - width / 2
                lowest_top_metal2 = y0 if lowest_top_metal2 is None else min(lowest_top_metal2, y0)
            continue
        if VIA.match(line):
            counts[(net, "via", 0, VIA.match(line).group(5))] = counts.get((net, "via", 0, VIA.match(line).group(5)), 0) + 1
            continue
        print(f"check_grid: unparsed line: {line.strip()}")
        return 1

    for (net_name, layer, width, shape), count in sorted(counts.items()):
        if layer != "via":
            source = kinds.get((layer, width, shape), "no line of the grid script")
            print(f"{net_name:4} {layer:10} {width:6.3f} um {shape:10} {count:6}  {source}")
    vias = sum(count for key, count in counts.items() if key[1] == "via")
    print(f"vias: {vias}")
    for miss in misses[:20]:
        print(f"MISS {miss}")
    passed = not misses
    if args.level == "turriff_rhe":
        if lowest_top_metal2 is None:
            print("MISS no TopMetal2 strap")
            passed = False
        else:
            clear = lowest_top_metal2 >= PHY_KEEPOUT_UM
            print(f"{'pass' if clear else 'MISS'} TopMetal2 clear of the south edge up to {lowest_top_metal2:.2f} um "
                  f"(PHY keep-out {PHY_KEEPOUT_UM} um)")
            passed = passed and clear
    print(f"grid {'pass' if passed else 'FAIL'}: {len(misses)} wires that no line of the script lays")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
