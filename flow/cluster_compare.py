#!/usr/bin/env python3
"""Port by port, the slack of the cluster's read of the timing view against the
slack of its flat read of the final layout, for one mode and corner.

A view is optimistic at a port where its slack is above the flat slack, and
pessimistic where it is below. The comparison fails where a view is more
optimistic or more pessimistic than the limits allow, where one read times a
port or a check that the other does not, and where a table lacks a port, a
column or a number.
"""
import argparse
import csv
import sys

COLUMNS = ["read", "mode", "corner", "group", "direction", "port", "setup_ps", "hold_ps", "outside_ps", "budget_ps"]
CHECKS = ("setup", "hold")


def read_table(path, read):
    with open(path, newline="") as file:
        table = csv.DictReader(file)
        if table.fieldnames != COLUMNS:
            sys.exit(f"{path}: columns {table.fieldnames}, not {COLUMNS}")
        rows = {}
        for number, row in enumerate(table, start=2):
            if row["read"] != read:
                sys.exit(f"{path}:{number}: read {row['read']}, not {read}")
            for check in CHECKS:
                value = row[f"{check}_ps"]
                if value != "none":
                    try:
                        row[f"{check}_ps"] = float(value)
                    except ValueError:
                        sys.exit(f"{path}:{number}: {check} slack '{value}' is no number")
            rows[row["port"]] = row
    if not rows:
        sys.exit(f"{path}: no port")
    return rows


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--flat", required=True, help="the flat read's table")
    parser.add_argument("--view", required=True, help="the view read's table")
    parser.add_argument("--optimism", type=float, default=2.0, help="largest optimism allowed, ps")
    parser.add_argument("--pessimism", type=float, default=15.0, help="largest pessimism allowed, ps")
    parser.add_argument("--out", required=True, help="the comparison, one line a port and check")
    parser.add_argument("--report", required=True, help="the summary by group")
    args = parser.parse_args()

    flat = read_table(args.flat, "flat")
    view = read_table(args.view, "view")
    faults = []
    for port in sorted(set(flat) ^ set(view)):
        faults.append(f"{port}: in the {'flat' if port in flat else 'view'} read's table only")

    groups = {}
    lines = ["group,direction,port,check,flat_ps,view_ps,view_minus_flat_ps"]
    for port, row in flat.items():
        if port not in view:
            continue
        other = view[port]
        key = (row["group"], row["direction"])
        if (other["group"], other["direction"]) != key:
            faults.append(f"{port}: {key} in the flat read, {(other['group'], other['direction'])} in the view read")
            continue
        entry = groups.setdefault(key, {check: [] for check in CHECKS})
        for check in CHECKS:
            mine, theirs = row[f"{check}_ps"], other[f"{check}_ps"]
            if (mine == "none") != (theirs == "none"):
                timed = "flat" if theirs == "none" else "view"
                faults.append(f"{key[0]} {key[1]}s: {port} has a {check} path in the {timed} read only")
                continue
            if mine == "none":
                continue
            difference = theirs - mine
            entry[check].append((difference, port))
            lines.append(f"{key[0]},{key[1]},{port},{check},{mine:.2f},{theirs:.2f},{difference:.2f}")
            if difference > args.optimism:
                faults.append(f"{key[0]} {key[1]}s: {port} {check} slack {theirs:.1f} ps in the view against"
                              f" {mine:.1f} ps flat, {difference:.1f} ps optimistic")
            elif difference < -args.pessimism:
                faults.append(f"{key[0]} {key[1]}s: {port} {check} slack {theirs:.1f} ps in the view against"
                              f" {mine:.1f} ps flat, {-difference:.1f} ps pessimistic")

    mode = next(iter(flat.values()))["mode"]
    corner = next(iter(flat.values()))["corner"]
    report = [f"view against flat, {mode} {corner}: view slack less flat slack in ps"
              f" (above 0 optimistic, limit {args.optimism:g}; below 0 pessimistic, limit {args.pessimism:g})",
              f"{'group':<10} {'dir':<6} {'check':<5} {'ports':>5} {'most optimistic':>30} {'most pessimistic':>30}"
              f" {'median':>7} {'p90':>7}"]
    for (name, direction), entry in groups.items():
        for check in CHECKS:
            found = entry[check]
            if not found:
                report.append(f"{name:<10} {direction:<6} {check:<5} {0:>5} {'none':>30}")
                continue
            high = max(found)
            low = min(found)
            magnitudes = [-value for value, _ in found]
            report.append(f"{name:<10} {direction:<6} {check:<5} {len(found):>5}"
                          f" {f'{high[0]:+.1f} {high[1]}':>30} {f'{low[0]:+.1f} {low[1]}':>30}"
                          f" {quantile(magnitudes, 0.5):>7.1f} {quantile(magnitudes, 0.9):>7.1f}")
    every = [value for entry in groups.values() for check in CHECKS for value, _ in entry[check]]
    if not every:
        faults.append("no port with a slack in both reads")
    else:
        report.append(f"all: {len(every)} checks, view less flat from {min(every):+.1f} to {max(every):+.1f} ps,"
                      f" pessimism median {quantile([-value for value in every], 0.5):.1f},"
                      f" 90% {quantile([-value for value in every], 0.9):.1f} ps")
    report += [f"FAIL {fault}" for fault in faults]
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    with open(args.report, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report[:2 + 2 * len(groups) + 1]))
    if faults:
        for fault in faults[:20]:
            print(f"FAIL {fault}")
        sys.exit(f"{len(faults)} ports where the view and the flat read disagree beyond the limits, {mode} {corner}")
    print(f"view against flat, {mode} {corner}: every port within the limits")


if __name__ == "__main__":
    main()
