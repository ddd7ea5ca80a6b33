#!/usr/bin/env python3
"""Run r20: how far the cluster's read of release 1.2's timing views stood from
the flat read, port by port, and the part of each step from that read to the
reads of this release.

Reads, each a table of flow/cluster_read.tcl:
  shipped      release 1.2's views at ideal clocks with release 1.2's cluster
               constraints, as release 1.2's integration notes had the cluster
               read them
  constraints  the same views at ideal clocks with this release's cluster
               constraints (on-chip variation on the delay arcs, the resets'
               bound, the mode pins)
  propagated   the same views at propagated clocks, the cluster's flops at the
               latency of the cluster's tree, with this release's constraints
  view         this release's views, read as the step before
  flat         the block's netlist and parasitics, read as the step before
  flat without the register files' derate, to show its part

Each difference is view slack less flat slack: above 0 optimistic.
"""
import argparse
import csv
import sys

CHECKS = ("setup", "hold")
STEPS = [
    ("shipped", "constraints", "the cluster's constraints: its on-chip variation on the view's arcs"),
    ("constraints", "propagated", "the clock tree path taken off every arc at an ideal clock"),
    ("propagated", "view", "the block's variation inside the checks, and the resets' clock latency"),
    ("view", "flat", "slew and load context left in this release's views"),
]


def read_table(path):
    try:
        with open(path, newline="") as file:
            rows = list(csv.DictReader(file))
    except FileNotFoundError:
        sys.exit(f"{path}: missing")
    if not rows:
        sys.exit(f"{path}: no port")
    table = {}
    for row in rows:
        for check in CHECKS:
            value = row[f"{check}_ps"]
            row[check] = None if value == "none" else float(value)
        table[row["port"]] = row
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--study", required=True, help="the study's folder")
    parser.add_argument("--cluster", required=True, help="the folder of this release's reads")
    parser.add_argument("--cases", nargs="+", required=True, help="mode_corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = ["Run r20, written by flow/view_study.py (make view-study): view slack less flat slack in ps,"
             " by port (above 0 optimistic).",
             "Columns: the read of release 1.2 as shipped, its most optimistic and its least optimistic (or most"
             " pessimistic) port, and the parts of the most optimistic one:",
             "  " + "; ".join(f"{index + 1} {text}" for index, (_, _, text) in enumerate(STEPS)) + ";",
             "  M the register files' derate (flat read with against without), MCP the multicycle paths (the same",
             "  exceptions in every read: 0).", ""]
    header = (f"{'case':<9} {'group':<10} {'dir':<6} {'check':<5} {'ports':>5} {'most optimistic':>27}"
              f" {'least optimistic':>27} {'1':>7} {'2':>7} {'3':>7} {'4':>7} {'M':>5}")
    lines.append(header)
    summary = []
    for case in args.cases:
        reads = {step: read_table(f"{args.study}/{step}_{case}.csv")
                 for step in ("shipped", "constraints", "propagated")}
        reads["view"] = read_table(f"{args.cluster}/view_{case}.csv")
        reads["flat"] = read_table(f"{args.cluster}/flat_{case}.csv")
        reads["flat_no_macro"] = read_table(f"{args.study}/flat_no_macro_derate_{case}.csv")
        flat = reads["flat"]
        groups = {}
        for port, row in flat.items():
            groups.setdefault((row["group"], row["direction"]), []).append(port)
        for (group, direction), ports in groups.items():
            for check in CHECKS:
                found = []
                for port in ports:
                    values = {step: table.get(port, {}).get(check) for step, table in reads.items()}
                    if group == "reset" or None in values.values():
                        continue
                    found.append((values["shipped"] - values["flat"], port, values))
                if not found:
                    reason = ("no reset group in release 1.2's read" if group == "reset"
                              else "no such check in one of the reads")
                    lines.append(f"{case:<9} {group:<10} {direction:<6} {check:<5} {0:>5}  {reason}")
                    continue
                high = max(found)
                low = min(found)
                values = high[2]
                parts = [values[before] - values[after] for before, after, _ in STEPS]
                macro = values["flat_no_macro"] - values["flat"]
                lines.append(f"{case:<9} {group:<10} {direction:<6} {check:<5} {len(found):>5}"
                             f" {f'{high[0]:+.1f} {high[1]}':>27} {f'{low[0]:+.1f} {low[1]}':>27}"
                             + "".join(f" {part:>+7.1f}" for part in parts) + f" {macro:>+5.1f}")
                summary.append((high[0], case, group, direction, check, high[1]))
                summary.append((low[0], case, group, direction, check, low[1]))
    largest = max(summary)
    least = min(summary)
    kind = "least optimism, no port pessimistic" if least[0] > 0 else "largest pessimism"
    lines += ["", f"largest optimism {largest[0]:+.1f} ps ({largest[1]} {largest[2]} {largest[3]}s {largest[4]},"
              f" {largest[5]}); {kind} {least[0]:+.1f} ps ({least[1]} {least[2]} {least[3]}s {least[4]},"
              f" {least[5]})"]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
