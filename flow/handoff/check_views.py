#!/usr/bin/env python3
"""Checks hand-off views against the layout that they came from.

usage: check_views.py pins --lef ABSTRACT.lef --def LAYOUT.def [--try-pin-move PIN=DX]
       check_views.py paths --model MODEL.tsv --flat FLAT.tsv --tolerance NS [--try-slack-shift PORT=NS]
       check_views.py spef --ours A.spef --theirs B.spef --tolerance SHARE
       check_views.py sdc --signoff DIR --mode MODE --corner CORNER --sdc FILE --slacks TABLE.tsv --tolerance NS
                          [--judged LAYOUT_FILE ...]

pins compares the abstract's size and pins with the DEF's die and PINS: the same pin names, direction
and use, and on each signal pin the same shapes on the same layers. A supply pin is compared by its
layers and the box around its shapes on each, since the abstract may join overlapping straps.

paths compares the worst setup and hold slack of each port path timed on the Liberty model with the
same path timed flat (flow/handoff/port_paths.tcl). A path that only one side finds disagrees.

spef compares the total capacitance of each net in two SPEF files of one layout, by net name and in
the units that each file declares, such as the hand-off's against sign-off's at the same corner.

sdc compares the slack at each endpoint, timed on a delivered constraint file alone
(flow/handoff/sdc_slack.tcl), with sign-off's own timing session of the same mode and corner. Port paths
are grouped as sign-off reports them, by check: paths from input ports by the check at their endpoint,
and paths to output ports by their own check. Each group's worst slack and every endpoint must agree.
The register that each clock's port budgets count from is named beside sign-off's choice, but not judged,
since the slacks are. Each --judged file must be one that sign-off's run read, by name and SHA-256.
A clock period that sign-off records must be the one in the file, which tells the speed grades apart.

The --try options spoil one input in memory, to see the check fail. The sdc check is seen to fail on a
spoiled constraint file instead.
Exits with 1 on any disagreement, and on an input that cannot be read.
"""
import argparse
import csv
import hashlib
import json
import pathlib
import re
import sys

GRID = 0.0005


def read_lef(path):
    with open(path) as source:
        text = source.read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for port in re.finditer(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.M | re.S):
            for line in port.group(1).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    box = tuple(float(value) for value in words[1:5])
                    shapes.append((layer, box))
                elif words:
                    raise ValueError(f"{path}: pin {name}: unread line '{line.strip()}'")
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins


def orient_point(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise ValueError(f"{path}: no UNITS, rectangular DIEAREA or PINS")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    pins = {}
    for entry in section.group(2).split(";"):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError(f"{path}: unread PINS entry '{entry.strip()[:60]}'")
        name = words[1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        pin = pins.setdefault(name, {"direction": direction, "use": use, "shapes": [], "pending": []})
        at = 0
        while at < len(words):
            if words[at] == "LAYER":
                numbers = [int(word) for word in words[at + 2:at + 12] if re.fullmatch(r"-?\d+", word)][:4]
                pin["pending"].append((words[at + 1], numbers))
                at += 10
            elif words[at] in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                for layer, (ax, ay, bx, by) in pin["pending"]:
                    corners = [orient_point(ax, ay, orient), orient_point(bx, by, orient)]
                    box = (min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
                           max(c[0] for c in corners) + x, max(c[1] for c in corners) + y)
                    pin["shapes"].append((layer, tuple((value - offset) / scale for value, offset in
                                                       zip(box, (x0, y0, x0, y0)))))
                pin["pending"] = []
                at += 6
            else:
                at += 1
    for name, pin in pins.items():
        if pin.pop("pending"):
            raise ValueError(f"{path}: pin {name} has a shape without a placement")
    return ((x1 - x0) / scale, (y1 - y0) / scale), pins


def rounded(shapes):
    return sorted((layer, tuple(round(value / GRID) for value in box)) for layer, box in shapes)


def boxes_by_layer(shapes):
    boxes = {}
    for layer, (ax, ay, bx, by) in shapes:
        old = boxes.get(layer, (ax, ay, bx, by))
        boxes[layer] = (min(old[0], ax), min(old[1], ay), max(old[2], bx), max(old[3], by))
    return {layer: tuple(round(value / GRID) for value in box) for layer, box in boxes.items()}


def check_pins(arguments):
    name, size, lef_pins = read_lef(arguments.lef)
    die, def_pins = read_def(arguments.def_file)
    if arguments.try_pin_move:
        pin, shift = arguments.try_pin_move.split("=")
        lef_pins[pin]["shapes"] = [(layer, (ax + float(shift), ay, bx + float(shift), by))
                                   for layer, (ax, ay, bx, by) in lef_pins[pin]["shapes"]]
        print(f"pins: trying the check with {pin} moved by {shift} um in the abstract")
    faults = []
    if any(abs(a - b) > GRID for a, b in zip(size, die)):
        faults.append(f"size {size[0]} x {size[1]} um against the die's {die[0]} x {die[1]} um")
    for pin in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"{pin} is in the DEF only")
    for pin in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"{pin} is in the abstract only")
    signal = supply = 0
    for pin in sorted(set(lef_pins) & set(def_pins)):
        ours, theirs = lef_pins[pin], def_pins[pin]
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                faults.append(f"{pin}: {key} {ours[key]} against {theirs[key]}")
        if not theirs["shapes"]:
            faults.append(f"{pin}: no shape in the DEF")
        if theirs["use"] in ("POWER", "GROUND"):
            supply += 1
            if boxes_by_layer(ours["shapes"]) != boxes_by_layer(theirs["shapes"]):
                faults.append(f"{pin}: supply shapes differ by layer or extent")
        else:
            signal += 1
            if rounded(ours["shapes"]) != rounded(theirs["shapes"]):
                faults.append(f"{pin}: {ours['shapes']} against {theirs['shapes']}")
    layers = sorted({layer for pin in def_pins.values() for layer, _ in pin["shapes"]})
    print(f"pins: {name} abstract {size[0]} x {size[1]} um, DEF die {die[0]} x {die[1]} um")
    print(f"pins: {len(lef_pins)} in the abstract, {len(def_pins)} in the DEF ({signal} signal, {supply} supply "
          f"compared), layers {' '.join(layers)}")
    for fault in faults[:20]:
        print(f"pins: {fault}")
    if len(faults) > 20:
        print(f"pins: {len(faults) - 20} more")
    print(f"pins: {'FAIL, ' + str(len(faults)) + ' differences' if faults else 'PASS'}")
    return 1 if faults else 0


def read_paths(path):
    with open(path) as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    if not rows or set(rows[0]) != {"port", "check", "slack_ns", "path"}:
        raise ValueError(f"{path}: not a table of port paths")
    return {(row["port"], row["check"]): row for row in rows}


def check_paths(arguments):
    model = read_paths(arguments.model)
    flat = read_paths(arguments.flat)
    if arguments.try_slack_shift:
        port, shift = arguments.try_slack_shift.split("=")
        row = model[(port, "setup")]
        row["slack_ns"] = f"{float(row['slack_ns']) + float(shift):.4f}"
        print(f"paths: trying the check with the model's setup slack of {port} moved by {shift} ns")
    faults = []
    worst = {}
    untimed = 0
    for key in sorted(set(model) | set(flat)):
        if key not in model or key not in flat:
            faults.append(f"{key[0]} {key[1]}: timed on one side only")
            continue
        ours, theirs = model[key]["slack_ns"], flat[key]["slack_ns"]
        if "none" in (ours, theirs):
            if ours != theirs:
                faults.append(f"{key[0]} {key[1]}: model {ours}, flat {theirs}")
            untimed += 1
            continue
        difference = float(ours) - float(theirs)
        kind = "output" if "->" in flat[key]["path"] and flat[key]["path"].split(" -> ")[1] == key[0] else "input"
        group = (kind, key[1])
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, key[0], float(ours), float(theirs))
        if abs(difference) > arguments.tolerance:
            faults.append(f"{key[0]} {key[1]}: model {ours}, flat {theirs} ns")
    print(f"paths: {len(model)} port checks, {untimed} without a path on either side, "
          f"tolerance {arguments.tolerance:.3f} ns")
    for (kind, check), (difference, port, ours, theirs) in sorted(worst.items()):
        print(f"paths: {kind} {check:5} worst difference {difference:+.4f} ns at {port} "
              f"(model {ours:.4f}, flat {theirs:.4f})")
    for fault in faults[:20]:
        print(f"paths: {fault}")
    print(f"paths: {'FAIL, ' + str(len(faults)) + ' differences' if faults else 'PASS'}")
    return 1 if faults else 0


def read_net_caps(path):
    names = {}
    caps = {}
    unit = None
    with open(path) as source:
        for line in source:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif line.startswith("*D_NET"):
                _, net, total = line.split()[:3]
                caps[names.get(net, net)] = float(total) * unit
            elif not caps and line.startswith("*") and line[1:2].isdigit():
                number, name = line.split()[:2]
                names[number] = name
    if unit is None or not caps:
        raise ValueError(f"{path}: no *C_UNIT or no *D_NET")
    return caps


def check_spef(arguments):
    ours = read_net_caps(arguments.ours)
    theirs = read_net_caps(arguments.theirs)
    faults = [f"{net} is in {arguments.ours} only" for net in sorted(set(ours) - set(theirs))]
    faults += [f"{net} is in {arguments.theirs} only" for net in sorted(set(theirs) - set(ours))]
    worst = (0.0, None)
    for net in set(ours) & set(theirs):
        share = abs(ours[net] - theirs[net]) / max(theirs[net], 1e-9)
        if share > worst[0]:
            worst = (share, net)
        if share > arguments.tolerance:
            faults.append(f"{net}: {ours[net]:.6g} against {theirs[net]:.6g} pF")
    total_ours = sum(ours.values())
    total_theirs = sum(theirs.values())
    print(f"spef: {len(ours)} and {len(theirs)} nets, total {total_ours:.3f} against {total_theirs:.3f} pF "
          f"({100 * (total_ours / total_theirs - 1):+.2f}%)")
    print(f"spef: largest difference on one net {100 * worst[0]:.3g}% ({worst[1]}), tolerance {100 * arguments.tolerance:.3g}%")
    for fault in faults[:10]:
        print(f"spef: {fault}")
    print(f"spef: {'FAIL, ' + str(len(faults)) + ' differences' if faults else 'PASS'}")
    return 1 if faults else 0


def read_signoff_session(folder, mode, corner):
    sessions = sorted((folder / "timing" / mode).glob(f"{corner}_*"))
    if len(sessions) != 1:
        raise ValueError(f"{folder}/timing/{mode}: {len(sessions)} sessions of the {corner} corner")
    session = sessions[0]
    ends, worst, ports, nearest = {}, {}, {}, {}
    complete = False
    with open(session / "sta.tsv") as source:
        for number, line in enumerate(source, 1):
            words = line.rstrip("\n").split("\t")
            try:
                if words[0] == "slack":
                    if len(words) != 7:
                        raise ValueError
                    side, check, _, slack, end, start = words[1:]
                    ends[(side, check, end)] = (float(slack), start)
                elif words[0] == "worst":
                    worst[words[1]] = float(words[2])
                elif words[0] == "port":
                    ports[words[1]] = words[2]
                elif words[0] == "nearest":
                    clock, pin = words[1].split(",", 1)
                    nearest[clock] = pin
                elif words[0] == "end":
                    complete = True
            except (ValueError, IndexError):
                raise ValueError(f"{session}/sta.tsv:{number}: unread line '{line.strip()[:80]}'")
    if not complete or not ends or set(worst) != {"max", "min"} or not ports:
        raise ValueError(f"{session}/sta.tsv: cut short, or without slacks, worst slacks or ports")
    return session.name, ends, worst, ports, nearest


def read_slack_table(path):
    with open(path) as source:
        lines = source.read().split("\n")
    if lines[0] != "side\tcheck\tslack_ns\tendpoint\tstartpoint" or lines[-2:] != ["end", ""]:
        raise ValueError(f"{path}: not a whole table of endpoint slacks")
    ends = {}
    for number, line in enumerate(lines[1:-2], 2):
        words = line.split("\t")
        try:
            if len(words) != 5 or words[0] not in ("max", "min"):
                raise ValueError
            ends[(words[0], words[1], words[3])] = (float(words[2]), words[4])
        except ValueError:
            raise ValueError(f"{path}:{number}: unread line '{line[:80]}'")
    if not ends:
        raise ValueError(f"{path}: no endpoints")
    return ends


def port_groups(ends, ports):
    worst = {}
    for (side, check, end), (slack, start) in ends.items():
        if ports.get(end) == "output":
            group = ("outputs", check)
        elif ports.get(start) == "input":
            group = ("inputs", check)
        else:
            continue
        count, least = worst.get(group, (0, slack))
        worst[group] = (count + 1, min(least, slack))
    for side, check in (("max", "setup"), ("min", "hold")):
        slacks = [slack for (end_side, _, _), (slack, _) in ends.items() if end_side == side]
        worst[("all endpoints", check)] = (len(slacks), min(slacks))
    return worst


def signoff_figure(report, key):
    if key not in report["figures"]:
        raise ValueError(f"report.json has no figure {key}")
    return float(report["figures"][key])


def signoff_item(report, name):
    for item in report["checks"]["slack"]["items"]:
        if item["name"] == name:
            found = re.match(r"(-?[\d.]+(?:e-?\d+)?) ns", item["text"])
            if not found:
                raise ValueError(f"report.json: item {name}: unread text '{item['text']}'")
            return float(found.group(1))
    return None


def check_sdc(arguments):
    folder = pathlib.Path(arguments.signoff)
    session, theirs, worst, ports, nearest = read_signoff_session(folder, arguments.mode, arguments.corner)
    ours = read_slack_table(arguments.slacks)
    with open(arguments.sdc) as source:
        text = source.read()
    references = dict(re.findall(r"-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]", text))
    with open(folder / "report.json") as source:
        report = json.load(source)
    faults = []

    # Sign-off's run against the layout here
    for path in arguments.judged or []:
        digest = hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()
        recorded = [value for key, value in report["inputs"].items() if pathlib.Path(key).name == pathlib.Path(path).name]
        if digest not in recorded:
            faults.append(f"{path} is not the file that sign-off judged")

    # Clock periods, which tell the grades apart
    periods = {clock: float(period) for clock, period in re.findall(r"^create_clock -name (\S+) -period (\S+) ", text, re.M)}
    compared = []
    for clock, period in sorted(periods.items()):
        key = f"period_{clock}_ns"
        if key in report["figures"]:
            compared.append(f"{clock} {period:.3f} ns")
            if abs(float(report["figures"][key]) - period) > 1e-6:
                faults.append(f"{clock} period: sign-off {float(report['figures'][key]):.6f}, delivered {period:.6f} ns")

    # Sign-off's session against its own summary
    their_groups = port_groups(theirs, ports)
    for side, figure in (("max", "setup"), ("min", "hold")):
        recorded = signoff_figure(report, f"{figure}_slack_{arguments.mode}_{session}_ns")
        if abs(recorded - worst[side]) > 1e-6 or abs(worst[side] - their_groups[("all endpoints", figure)][1]) > 1e-6:
            faults.append(f"sign-off's {figure} slack {recorded} in report.json, {worst[side]} in its session")
    for check in ("output setup", "output hold"):
        item = signoff_item(report, f"{check.replace(' ', '_')}/{arguments.mode}/{session}")
        group = their_groups.get(("outputs", check))
        if (item is None) != (group is None) or group and float(f"{group[1]:.5g}") != item:
            faults.append(f"sign-off's {check} slack {item} in report.json, {group and group[1]} in its session")

    # Port groups
    our_groups = port_groups(ours, ports)
    rows = []
    for group in sorted(set(their_groups) | set(our_groups), key=lambda key: (key[0] == "all endpoints", key)):
        if group not in our_groups or group not in their_groups:
            faults.append(f"{group[0]} {group[1]}: found {'by sign-off' if group in their_groups else 'here'} only")
            continue
        difference = round(our_groups[group][1] - their_groups[group][1], 6)
        rows.append((group, their_groups[group], our_groups[group], difference))
        if abs(difference) > arguments.tolerance:
            faults.append(f"{group[0]} {group[1]}: sign-off {their_groups[group][1]:.6f}, "
                          f"delivered {our_groups[group][1]:.6f} ns")

    # Endpoints
    for key in sorted(set(theirs) - set(ours)):
        faults.append(f"{key[2]} {key[1]}: timed by sign-off only")
    for key in sorted(set(ours) - set(theirs)):
        faults.append(f"{key[2]} {key[1]}: timed here only")
    largest = (0.0, None)
    spread = []
    for key in set(theirs) & set(ours):
        difference = round(ours[key][0] - theirs[key][0], 6)
        if abs(difference) > abs(largest[0]):
            largest = (difference, key)
        if abs(difference) > arguments.tolerance:
            spread.append((-abs(difference), key))
    for _, key in sorted(spread):
        faults.append(f"{key[2]} {key[1]} from {theirs[key][1]}: sign-off {theirs[key][0]:.6f}, "
                      f"delivered {ours[key][0]:.6f} ns")

    print(f"sdc: {arguments.slacks} against sign-off's session {arguments.mode}/{session}, "
          f"tolerance {arguments.tolerance:.3f} ns")
    print(f"sdc: {len(ours)} endpoints, sign-off {len(theirs)}, largest difference {largest[0]:+.6f} ns"
          + (f" ({largest[1][2]} {largest[1][1]})" if largest[1] else ""))
    for (kind, check), (count, signoff), (_, delivered), difference in rows:
        print(f"sdc: {kind} {check}, {count} endpoint{'s' if count != 1 else ''}: sign-off {signoff:.6f}, "
              f"delivered {delivered:.6f}, difference {difference:+.6f} ns")
    print(f"sdc: clock periods of the file that sign-off also records: {', '.join(compared) or 'none'}")
    for clock in sorted(set(references) | set(nearest)):
        mine, chosen = references.get(clock), nearest.get(clock)
        print(f"sdc: {clock} counts from {mine}" + (", as in sign-off" if mine == chosen else f", sign-off from {chosen}"))
    for fault in faults[:20]:
        print(f"sdc: {fault}")
    if len(faults) > 20:
        print(f"sdc: {len(faults) - 20} more")
    print(f"sdc: {'FAIL, ' + str(len(faults)) + ' differences' if faults else 'PASS'}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="hand-off views against their layout")
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--def", dest="def_file", required=True)
    pins.add_argument("--try-pin-move")
    paths = commands.add_parser("paths")
    paths.add_argument("--model", required=True)
    paths.add_argument("--flat", required=True)
    paths.add_argument("--tolerance", type=float, required=True)
    paths.add_argument("--try-slack-shift")
    spef = commands.add_parser("spef")
    spef.add_argument("--ours", required=True)
    spef.add_argument("--theirs", required=True)
    spef.add_argument("--tolerance", type=float, required=True, help="largest share of a net's capacitance")
    sdc = commands.add_parser("sdc")
    sdc.add_argument("--signoff", required=True, help="sign-off's folder of the level")
    sdc.add_argument("--mode", required=True)
    sdc.add_argument("--corner", required=True, choices=["slow", "typ", "fast"])
    sdc.add_argument("--sdc", required=True, help="the constraint file that the table was timed on")
    sdc.add_argument("--slacks", required=True, help="table from flow/handoff/sdc_slack.tcl")
    sdc.add_argument("--tolerance", type=float, required=True)
    sdc.add_argument("--judged", action="append", help="a file of the layout, which sign-off must have read as it is")
    arguments = parser.parse_args()
    checks = {"pins": check_pins, "paths": check_paths, "spef": check_spef, "sdc": check_sdc}
    try:
        return checks[arguments.command](arguments)
    except (OSError, ValueError, KeyError) as error:
        print(f"{arguments.command}: cannot check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
