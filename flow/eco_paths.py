#!/usr/bin/env python3
"""Worst setup and hold before and after the ECO: through the changed cones,
and at the 100 worst ends outside them, matched end by end."""
import argparse
import csv
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--before", nargs="+", required=True)
parser.add_argument("--after", nargs="+", required=True)
args = parser.parse_args()


def load(paths):
    rows = defaultdict(list)
    for path in paths:
        with open(path) as file:
            for row in csv.DictReader(file):
                rows[(row["mode"], row["corner"], row["check"], row["cone"])].append(row)
    return rows


before, after = load(args.before), load(args.after)
print(f"{'mode':6} {'corner':6} {'check':6} {'changed cones':>28} {'100 worst ends outside':>44}")
print(f"{'':20} {'before':>9} {'after':>9} {'':8} {'worst before':>13} {'worst after':>12} {'ends moved':>10} {'most':>7}")
for key in sorted({key[:3] for key in before} | {key[:3] for key in after}):
    mode, corner, check = key
    inner_before = before.get(key + ("changed",), [])
    inner_after = after.get(key + ("changed",), [])
    outer_before = {row["endpoint"]: float(row["slack_ps"]) for row in before.get(key + ("outside",), [])}
    outer_after = {row["endpoint"]: float(row["slack_ps"]) for row in after.get(key + ("outside",), [])}
    common = [end for end in outer_before if end in outer_after]
    moved = [outer_after[end] - outer_before[end] for end in common if abs(outer_after[end] - outer_before[end]) >= 0.05]
    most = max(moved, key=abs) if moved else 0.0
    worst = lambda rows: f"{min(float(row['slack_ps']) for row in rows):9.1f}" if rows else f"{'none':>9}"
    print(f"{mode:6} {corner:6} {check:6} {worst(inner_before)} {worst(inner_after)} {'':8} "
          f"{min(outer_before.values()):13.1f} {min(outer_after.values()):12.1f} "
          f"{len(moved):4d}/{len(common):<5d} {most:+7.1f}")
