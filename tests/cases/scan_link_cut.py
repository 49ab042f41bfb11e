#!/usr/bin/env python3
"""Writes a copy of a stitched netlist with one scan link cut, which the scan shift check must refuse.

The scan data pin (SCD) of one flop, picked among those fed straight by another flop, is left
unconnected, so the chain behind it shifts X.

    python3 tests/cases/scan_link_cut.py build/rhe_channel/place.v build/checks/cut/place.v
    make scan-shift-channel CHECKS_CHANNEL_NETLIST=build/checks/cut/place.v
"""

import argparse
import re

INSTANCE = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--pick", type=int, default=100, help="which of the flop-fed links to cut, in file order")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    flops = list(INSTANCE.finditer(text))
    outputs = set()
    for flop in flops:
        pins = dict(PIN.findall(flop.group(3)))
        if "Q" in pins:
            outputs.add(pins["Q"])

    linked = [flop for flop in flops if dict(PIN.findall(flop.group(3))).get("SCD") in outputs]
    if len(linked) <= args.pick:
        raise SystemExit(f"only {len(linked)} flops are fed straight by another flop")
    victim = linked[args.pick]

    pins = victim.group(3)
    cut = re.sub(r"\.SCD\s*\(\s*[^()]*?\s*\)", ".SCD()", pins, count=1)
    start, end = victim.span(3)
    with open(args.output, "w") as result:
        result.write(text[:start] + cut + text[end:])
    print(f"cut the scan input of {victim.group(2)}")


if __name__ == "__main__":
    main()
