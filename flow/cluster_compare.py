#!/usr/bin/env python3
"""Port by port, the slack of the cluster's read of the timing view against the
slack of its flat read of the final layout, for one mode and corner.

A view is optimistic at a port where its slack is above the flat slack, and
pessimistic where it is below. The comparison fails where a view is more
optimistic or more pessimistic than the limits allow, where a read lacks a
port or a check that the wrapper expects or times one that it does not, and
where a table has another column, a short or long row, a repeated port, a row
of another read, mode or corner, or a value that is no finite number.
"""
import argparse
import csv
import math
import sys

COLUMNS = ["read", "mode", "corner", "group", "direction", "port", "setup_ps", "hold_ps", "outside_ps", "budget_ps"]
CHECKS = ("setup", "hold")


def read_table(path, read, mode, corner, faults):
    with open(path, newline="") as file:
        table = csv.DictReader(file)
        if table.fieldnames != COLUMNS:
            sys.exit(f"{path}: columns {table.fieldnames}, not {COLUMNS}")
        rows = {}
        for number, row in enumerate(table, start=2):
            where = f"{path}:{number}"
            if None in row or None in row.values():
                faults.append(f"{where}: {len(COLUMNS)} fields expected")
                continue
            if (row["read"], row["mode"], row["corner"]) != (read, mode, corner):
                faults.append(f"{where}: a row of {row['read']} {row['mode']} {row['corner']}, not {read} {mode} {corner}")
                continue
            if row["port"] in rows:
                faults.append(f"{where}: {row['port']} again")
                continue
            for check in CHECKS:
                value = row[f"{check}_ps"]
                if value == "none":
                    row[check] = None
                    continue
                try:
                    row[check] = float(value)
                except ValueError:
                    row[check] = math.nan
                if not math.isfinite(row[check]):
                    faults.append(f"{where}: {check} slack '{value}' of {row['port']} is no finite number")
                    row[check] = None
            rows[row["port"]] = row
    return rows


def read_expected(path):
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file))
    if not rows or list(rows[0]) != ["port", "group", "direction", "setup", "hold"]:
        sys.exit(f"{path}: no expected checks")
    return {row["port"]: row for row in rows}


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--flat", required=True, help="the flat read's table")
    parser.add_argument("--view", required=True, help="the view read's table")
    parser.add_argument("--expected", required=True, help="the wrapper's ports and the checks each must have")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--optimism", type=float, default=2.0, help="largest optimism allowed, ps")
    parser.add_argument("--pessimism", type=float, default=15.0, help="largest pessimism allowed, ps")
    parser.add_argument("--out", required=True, help="the comparison, one line a port and check")
    parser.add_argument("--report", required=True, help="the summary by group")
    args = parser.parse_args()

    faults = []
    expected = read_expected(args.expected)
    flat = read_table(args.flat, "flat", args.mode, args.corner, faults)
    view = read_table(args.view, "view", args.mode, args.corner, faults)
    for name, table in (("flat", flat), ("view", view)):
        for port in sorted(set(expected) - set(table)):
            faults.append(f"{port}: missing from the {name} read's table")
        for port in sorted(set(table) - set(expected)):
            faults.append(f"{port}: in the {name} read's table, but no port of the wrapper")

    groups = {}
    lines = ["group,direction,port,check,flat_ps,view_ps,view_minus_flat_ps"]
    for port, want in expected.items():
        key = (want["group"], want["direction"])
        entry = groups.setdefault(key, {check: [] for check in CHECKS})
        if port not in flat or port not in view:
            continue
        for name, row in (("flat", flat[port]), ("view", view[port])):
            if (row["group"], row["direction"]) != key:
                faults.append(f"{port}: {row['group']} {row['direction']} in the {name} read, not {key[0]} {key[1]}")
        for check in CHECKS:
            mine, theirs = flat[port][check], view[port][check]
            if want[check] == "1":
                missing = [name for name, value in (("flat", mine), ("view", theirs)) if value is None]
                if missing:
                    faults.append(f"{key[0]} {key[1]}s: {port} has no {check} slack in the {' and '.join(missing)} read")
                    continue
            else:
                timed = [name for name, value in (("flat", mine), ("view", theirs)) if value is not None]
                if timed:
                    faults.append(f"{key[0]} {key[1]}s: {port} has a {check} slack in the {' and '.join(timed)} read,"
                                  f" where the wrapper expects none")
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

    report = [f"view against flat, {args.mode} {args.corner}: view slack less flat slack in ps"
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
        sys.exit(f"{len(faults)} faults in the comparison of the view with the flat read, {args.mode} {args.corner}")
    print(f"view against flat, {args.mode} {args.corner}: every port within the limits")


if __name__ == "__main__":
    main()
