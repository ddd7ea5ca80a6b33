#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from pin_table import read_pins  # noqa: E402

SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = {"M8", "M9"}


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)", text, re.M).group(1)
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
        rects = [tuple(float(value) for value in rect)
                 for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body)]
        pins[name] = {
            "use": re.search(r"USE (\w+)", body).group(1),
            "direction": re.search(r"DIRECTION (\w+)", body).group(1).lower(),
            "layers": set(re.findall(r"LAYER (\S+) ;", body)),
            "rects": rects,
        }
    return macro, (width, height), pins


# pin name -> {"direction", "arcs": {(timing_type, related_pin): [table values]}}
def read_liberty(path):
    text = open(path).read()
    cell = re.search(r'cell \("?([^")]+)"?\)', text).group(1)
    pins = {}
    for chunk in re.split(r'\n\s*pin\("', text)[1:]:
        name = chunk.split('"', 1)[0]
        direction = re.search(r"direction : (\w+);", chunk).group(1)
        arcs = {}
        for timing in re.split(r"\n\s*timing\(\) \{", chunk)[1:]:
            kind = re.search(r"timing_type : (\w+);", timing).group(1)
            related = re.search(r'related_pin : "([^"]+)";', timing)
            related = related.group(1) if related else name
            # the early arcs stand in the groups with an sdf_cond
            if "sdf_cond" in timing:
                kind = "early_" + kind
            # delays alone for arcs, constraints for checks; slew tables are left out
            tables = re.findall(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\) \{\s*values\(([^)]*)\)",
                                timing)
            values = [float(value) for _, table in tables for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table)]
            arcs.setdefault((kind, related), []).extend(values)
        pins[name] = {"direction": direction, "arcs": arcs}
    return cell, pins


def read_ports(netlist, module):
    text = open(netlist).read(4_000_000)
    header = re.search(r"module\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        return None
    body = text[header.end():]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (part.strip() for part in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def main():
    parser = argparse.ArgumentParser(description="the hand-off views against the final layout")
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs=3, action="append", metavar=("MODE", "CORNER", "FILE"), required=True)
    parser.add_argument("--clock", nargs=2, action="append", metavar=("MODE", "PORT"), required=True)
    parser.add_argument("--corners", nargs=2, metavar=("FAST", "SLOW"), required=True)
    parser.add_argument("--untimed", nargs="*", default=[], help="ports that may have no arc in any view")
    args = parser.parse_args()
    faults = []

    # abstract against the layout
    die = re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", open(args.def_file).read())
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.def_file).read()).group(1))
    die_size = ((int(die.group(3)) - int(die.group(1))) / units, (int(die.group(4)) - int(die.group(2))) / units)
    macro, size, lef_pins = read_lef(args.lef)
    if macro != args.design:
        faults.append(f"abstract: macro {macro}, not {args.design}")
    if any(abs(a - b) > 0.001 for a, b in zip(size, die_size)):
        faults.append(f"abstract: size {size[0]} x {size[1]}, die {die_size[0]} x {die_size[1]}")
    placed = {pin["pin"]: pin for pin in read_pins(args.def_file)}
    signal = {name: pin for name, pin in lef_pins.items() if pin["use"] == "SIGNAL"}
    for name in sorted(set(placed) ^ set(signal)):
        faults.append(f"abstract: pin {name} is {'missing' if name in placed else 'not in the layout'}")
    for name in sorted(set(placed) & set(signal)):
        pin, view = placed[name], signal[name]
        inside = any(x0 - 0.001 <= pin["x_um"] <= x1 + 0.001 and y0 - 0.001 <= pin["y_um"] <= y1 + 0.001
                     for x0, y0, x1, y1 in view["rects"])
        if view["layers"] != {pin["layer"]} or not inside or view["direction"] != pin["direction"]:
            faults.append(f"abstract: pin {name} differs from the layout's {pin['layer']} pin"
                          f" at {pin['x_um']:.3f} {pin['y_um']:.3f}")
    for name, use in SUPPLY_PINS.items():
        if name not in lef_pins or lef_pins[name]["use"] != use or not lef_pins[name]["layers"] <= SUPPLY_LAYERS:
            faults.append(f"abstract: no {use.lower()} pin {name} on {' and '.join(sorted(SUPPLY_LAYERS))} alone")

    # netlist ports
    ports = read_ports(args.netlist, args.design)
    if ports is None:
        faults.append(f"netlist: no module {args.design}")
        ports = {}
    for name in sorted(set(ports) ^ set(placed)):
        faults.append(f"netlist: port {name} is {'not placed' if name in ports else 'missing'}")

    # timing views
    clocks = dict(args.clock)
    views = {}
    for mode, corner, path in args.liberty:
        cell, pins = read_liberty(path)
        views[(mode, corner)] = pins
        label = f"{mode} {corner}"
        if cell != args.design:
            faults.append(f"{label}: cell {cell}, not {args.design}")
        for name in sorted(set(pins) ^ set(placed)):
            faults.append(f"{label}: pin {name} is {'missing' if name in placed else 'not in the layout'}")
        clock = clocks[mode]
        tree = pins.get(clock, {}).get("arcs", {})
        if ("max_clock_tree_path", clock) not in tree or ("min_clock_tree_path", clock) not in tree:
            faults.append(f"{label}: no clock tree delays on {clock}")
        for name, pin in sorted(pins.items()):
            if name == clock or any(name == pattern or fnmatch.fnmatchcase(name, pattern) for pattern in args.untimed):
                continue
            kinds = {kind for kind, related in pin["arcs"] if related == clock}
            if pin["direction"] == "output" and "rising_edge" not in kinds:
                faults.append(f"{label}: output {name} has no arc from {clock}")
            if pin["direction"] == "input" and "setup_rising" not in kinds:
                faults.append(f"{label}: input {name} has no setup check against {clock}")

    # The fast view must be faster than the slow one on every delay arc: a view
    # written with both corners loaded carries the slow delays in both.
    fast, slow = args.corners
    for mode in clocks:
        if (mode, fast) not in views or (mode, slow) not in views:
            faults.append(f"{mode}: no {fast} and {slow} view to compare")
            continue
        compared = 0
        slower = []
        for name, pin in views[(mode, fast)].items():
            for key, values in pin["arcs"].items():
                if not key[0].endswith(("rising_edge", "clock_tree_path")):
                    continue
                other = views[(mode, slow)].get(name, {}).get("arcs", {}).get(key)
                if not other or not values:
                    continue
                compared += 1
                if min(values) >= min(other) or max(values) >= max(other):
                    slower.append(f"{name} {key[0]} {min(values):.1f} to {max(values):.1f} ps,"
                                  f" against {min(other):.1f} to {max(other):.1f}")
        if compared == 0:
            faults.append(f"{mode}: no delay arc common to the {fast} and {slow} views")
        for line in slower[:10]:
            faults.append(f"{mode}: {fast} not faster than {slow}: {line}")
        if len(slower) > 10:
            faults.append(f"{mode}: {len(slower) - 10} more arcs where {fast} is not faster than {slow}")
        print(f"{mode}: {compared} delay arcs compared between {fast} and {slow}")

    print(f"{len(placed)} signal pins, {len(views)} timing views, abstract {size[0]} x {size[1]} um")
    for fault in faults:
        print("FAIL " + fault)
    if faults:
        sys.exit(f"{len(faults)} faults in the hand-off views")
    print("hand-off views agree with the layout")


if __name__ == "__main__":
    main()
