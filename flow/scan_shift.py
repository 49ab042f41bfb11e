#!/usr/bin/env python3
"""Scan shift set-up: chain lengths from the layout's chain reports, and the simulator's file list."""

import argparse
import collections
import os
import re
import sys

SUMMARY = re.compile(r"^chain (\d+) scan_in\[\d+\] scan_out\[\d+\] (\d+) flops$")
MEMBER = re.compile(r"^chain (\d+) (\S+) ")
PARTITION_CHAINS = 5
TOP_CHAINS = 4
CHANNELS = 4


def chain_lengths(path):
    """Flops a chain, from either report format: one summary line a chain (partition), or one line a
    member (top), where lockup latches have their own lines and add no shift stage."""
    if not os.path.isfile(path):
        sys.exit(f"scan shift: no chain report {path}")
    summary = {}
    members = collections.Counter()
    with open(path) as report:
        for line in report:
            line = line.strip()
            match = SUMMARY.match(line)
            if match:
                summary[int(match.group(1))] = int(match.group(2))
                continue
            match = MEMBER.match(line)
            if match and match.group(2) != "lockup":
                members[int(match.group(1))] += 1
    lengths = summary or dict(members)
    if not lengths:
        sys.exit(f"scan shift: no chains in {path}")
    return [lengths[chain] for chain in sorted(lengths)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["channel", "top"], required=True)
    parser.add_argument("--chains", required=True, help="chain report of this level")
    parser.add_argument("--partition-chains", help="chain report of the partition, for the top")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True, help="cell and SRAM models")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in args.netlist + args.cells + [args.testbench]:
        if not os.path.isfile(path):
            sys.exit(f"scan shift: missing {path}")

    lengths = chain_lengths(args.chains)
    names = [f"scan_in[{chain}]" for chain in range(len(lengths))]
    if args.level == "channel":
        if len(lengths) != PARTITION_CHAINS:
            sys.exit(f"scan shift: {args.chains} has {len(lengths)} chains, expected {PARTITION_CHAINS}")
    else:
        if len(lengths) != TOP_CHAINS:
            sys.exit(f"scan shift: {args.chains} has {len(lengths)} chains, expected {TOP_CHAINS}")
        if not args.partition_chains:
            sys.exit("scan shift: the top needs the partition's chain report")
        partition = chain_lengths(args.partition_chains)
        if len(partition) != PARTITION_CHAINS:
            sys.exit(f"scan shift: {args.partition_chains} has {len(partition)} chains")
        # Chain k of channel N runs from scan_in[4+5N+k] to scan_out[4+5N+k].
        for channel in range(CHANNELS):
            for chain, length in enumerate(partition):
                lengths.append(length)
                names.append(f"scan_in[{TOP_CHAINS + PARTITION_CHAINS * channel + chain}] "
                             f"(u_channel{channel} chain {chain})")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chain_lengths.svh"), "w") as include:
        include.write(f"localparam int CHAINS = {len(lengths)};\n")
        include.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")

    with open(os.path.join(args.out, "files.f"), "w") as files:
        files.write(f"+incdir+{os.path.abspath(args.out)}\n+define+FUNCTIONAL\n")
        if args.level == "top":
            files.write("+define+SCAN_SHIFT_TOP\n")
        for path in args.cells + args.netlist + [args.testbench]:
            files.write(os.path.abspath(path) + "\n")

    for name, length in zip(names, lengths):
        print(f"scan shift: {name} {length} flops")


if __name__ == "__main__":
    main()
