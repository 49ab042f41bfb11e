#!/usr/bin/env python3
"""Clock insertion and skew of a level against its limits, from the table of clock sinks.

usage: report_clock.py --insertion NS --skew NS SINKS.tsv

SINKS.tsv has a line per clock, corner and sink: clock, corner, kind (register or macro), pin,
early_ns, late_ns. Insertion is the latest late arrival at any sink, SRAM clock pins included.
Skew is the spread of the sinks' arrivals, each taken midway between early and late, as sign-off
takes them, once over the registers and once with the SRAM clock pins too. Both are held to the
limit. The script exits with 1 on a miss, on a missing or empty table, or on a clock without
registers.
"""
import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description="clock insertion and skew against limits")
    parser.add_argument("--insertion", type=float, required=True, help="insertion limit in ns")
    parser.add_argument("--skew", type=float, required=True, help="skew limit in ns")
    parser.add_argument("sinks", help="table of clock sinks")
    args = parser.parse_args()

    try:
        with open(args.sinks, newline="") as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
    except OSError as error:
        print(f"report_clock: {error}")
        return 1
    needed = {"clock", "corner", "kind", "pin", "early_ns", "late_ns"}
    if not rows or not needed <= set(rows[0]):
        print(f"report_clock: {args.sinks} has no sinks or lacks columns {sorted(needed)}")
        return 1

    groups = {}
    for row in rows:
        groups.setdefault((row["clock"], row["corner"]), []).append(row)

    misses = 0
    print(f"{'clock':10} {'corner':6} {'sinks':>6} {'insertion':>10} {'skew':>6} {'with SRAMs':>10} {'SRAM pins':>12}  result")
    for (clock, corner), sinks in sorted(groups.items()):
        registers = [(float(s["early_ns"]) + float(s["late_ns"])) / 2 for s in sinks if s["kind"] == "register"]
        macros = [(float(s["early_ns"]) + float(s["late_ns"])) / 2 for s in sinks if s["kind"] == "macro"]
        if not registers:
            print(f"{clock:10} {corner:6} no registers")
            misses += 1
            continue
        insertion = max(float(s["late_ns"]) for s in sinks)
        skew = max(registers) - min(registers)
        every = registers + macros
        skew_all = max(every) - min(every)
        worst = max(sinks, key=lambda s: float(s["late_ns"]))
        sram = f"{min(macros):.3f}-{max(macros):.3f}" if macros else "none"
        missed = insertion > args.insertion or skew_all > args.skew
        misses += missed
        print(f"{clock:10} {corner:6} {len(sinks):6} {insertion:10.3f} {skew:6.3f} {skew_all:10.3f} {sram:>12}  "
              f"{'MISS' if missed else 'met'} (latest {worst['pin']})")
    print(f"limits: insertion {args.insertion:.3f} ns, skew {args.skew:.3f} ns")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
