#!/usr/bin/env python3
import argparse
import csv
import re
import sys

PIN = re.compile(r"-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", re.S)


def read_pins(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = []
    for name, body in PIN.findall(section):
        if "+ SPECIAL" in body or "USE POWER" in body or "USE GROUND" in body:
            continue
        direction = re.search(r"DIRECTION (\w+)", body).group(1)
        layer, x0, y0, x1, y1 = re.search(
            r"LAYER (\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body).groups()
        x, y = (int(value) for value in re.search(
            r"(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body).groups())
        center_x = x + (int(x0) + int(x1)) / 2
        center_y = y + (int(y0) + int(y1)) / 2
        gaps = {"north": die[3] - center_y, "south": center_y - die[1],
                "east": die[2] - center_x, "west": center_x - die[0]}
        pins.append({"pin": name, "direction": direction.lower(), "layer": layer,
                     "x_um": center_x / units, "y_um": center_y / units,
                     "edge": min(gaps, key=gaps.get)})
    return pins


def main():
    parser = argparse.ArgumentParser(description="the signal pin placement of a DEF as a table")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins = read_pins(args.def_file)
    if not pins:
        sys.exit(f"{args.def_file}: no signal pins")

    # west to east along each edge, as the cluster's pin order runs
    pins.sort(key=lambda pin: (pin["edge"], pin["x_um"], pin["y_um"]))
    with open(args.out, "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=list(pins[0]))
        writer.writeheader()
        for pin in pins:
            writer.writerow({**pin, "x_um": f"{pin['x_um']:.3f}", "y_um": f"{pin['y_um']:.3f}"})
    print(f"{len(pins)} signal pins written to {args.out}")


if __name__ == "__main__":
    main()
