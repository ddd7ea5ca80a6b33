#!/usr/bin/env python3
"""Split sign-off's per-instance power table into the macros, the clock tree,
the hold cells, the registers and the rest of the standard cells."""
import argparse
import collections
import csv
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("table", nargs="+", help="LABEL=PATH of sign-off's power/instances.tsv")
args = parser.parse_args()


def part_of(name, cell):
    if cell.startswith("fakeregfile"):
        return "macros"
    if re.match(r"(clkbuf|clkinv|clock_|clknet)", name) or cell.startswith("ICG") or "u_root_mux" in name:
        return "clock tree"
    if name.startswith("hold"):
        return "hold cells"
    if cell.startswith(("SDF", "DFF", "DLL")):
        return "registers"
    if re.match(r"(TAPCELL|FILLER|DECAP)", cell) or name.startswith(("TAP_", "PHY_", "FILLER")):
        return "fill and taps"
    return "other logic"


PARTS = ("clock tree", "hold cells", "registers", "other logic", "macros", "fill and taps")
results = {}
for item in args.table:
    label, _, path = item.partition("=")
    totals = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    counts = collections.Counter()
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"cannot read {path}: {error}")
    if not rows:
        sys.exit(f"no instances in {path}")
    for row in rows:
        part = part_of(row["instance"], row["cell"])
        counts[part] += 1
        for index, key in enumerate(("internal_w", "switching_w", "leakage_w", "total_w")):
            totals[part][index] += float(row[key])
    results[label] = (totals, counts)

print("power by part of the block in mW (internal, switching, leakage, total) and instances")
for label, (totals, counts) in results.items():
    whole = sum(values[3] for values in totals.values())
    print(f"{label}: {1e3 * whole:.2f} mW")
    for part in PARTS:
        values = totals.get(part, [0.0] * 4)
        print(f"  {part:14s} " + " ".join(f"{1e3 * value:8.3f}" for value in values) + f"  {counts[part]:7d}")
