#!/usr/bin/env python3
"""Compare the kit deck's markers in windows that sign-off never drew with
those in windows that sign-off drew and passed.

usage: drc_compare.py --checked LYRDB... --unchecked LYRDB...
Fails on a rule that marks an unchecked window but no checked one, and on a
report that cannot be read.
"""
import argparse
import collections
import os
import sys

import klayout.rdb as rdb


def markers(path):
    if not os.path.exists(path):
        raise SystemExit(f"{path}: no report")
    database = rdb.ReportDatabase("")
    database.load(path)
    counts = collections.Counter()
    for item in database.each_item():
        counts[database.category_by_id(item.category_id()).name().strip() or "(unnamed)"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checked", nargs="+", required=True)
    parser.add_argument("--unchecked", nargs="+", required=True)
    args = parser.parse_args()

    known = collections.Counter()
    for path in args.checked:
        known.update(markers(path))
    print(f"{len(args.checked)} windows that sign-off passed: "
          + ", ".join(f"{rule} {count}" for rule, count in sorted(known.items())))

    failed = 0
    for path in args.unchecked:
        counts = markers(path)
        new = sorted(rule for rule in counts if rule not in known)
        name = os.path.basename(path).rsplit(".", 1)[0]
        text = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "no marker"
        if new:
            failed += 1
            print(f"FAIL {name}: rules not seen in passed windows: {' '.join(new)} ({text})")
        else:
            print(f"ok   {name}: {text}")
    print(f"{len(args.unchecked)} windows, {failed} with markers of other rules")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
