#!/usr/bin/env python3
"""A copy of a timing view with every delay of one output pin's arcs made
faster by a given time: the failing case of the comparison of the view with
the flat read (make cluster-read-bad)."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--pin", required=True, help="an output pin of the view")
    parser.add_argument("--faster", type=float, required=True, help="ps taken off every delay of the pin's arcs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.liberty).read()
    start = text.find(f'pin("{args.pin}") {{')
    if start < 0:
        sys.exit(f"{args.liberty}: no pin {args.pin}")
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    group = text[start:end + 1]
    if "direction : output;" not in group:
        sys.exit(f"{args.liberty}: {args.pin} is no output")

    changed = 0

    def faster(match):
        nonlocal changed
        changed += 1
        rows = re.sub(r"-?[0-9.]+(?:e-?[0-9]+)?",
                      lambda number: f"{float(number.group(0)) - args.faster:.2f}", match.group(2))
        return match.group(1) + rows

    group = re.sub(r"(cell_(?:rise|fall)\([^)]*\) \{\s*values\()([^;]*?\))", faster, group)
    if changed == 0:
        sys.exit(f"{args.liberty}: no delay table of {args.pin}")
    with open(args.out, "w") as out:
        out.write(text[:start] + group + text[end + 1:])
    print(f"{args.out}: {changed} delay tables of {args.pin} {args.faster:g} ps faster")


if __name__ == "__main__":
    main()
