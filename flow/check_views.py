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


# cell, area and pin name -> {"direction", "arcs": {(timing_type, related_pin): [table values]}}
def read_liberty(path):
    text = open(path).read()
    cell = re.search(r'cell \("?([^")]+)"?\)', text).group(1)
    area = re.search(r'cell \("?[^")]+"?\) \{\s*area : ([0-9.]+);', text)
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
    return cell, pins, float(area.group(1)) if area else None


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


def read_clocks(text):
    """name -> {"period"} or {"master", "edges"} of every clock an SDC creates"""
    clocks = {}
    for name, period in re.findall(r"^create_clock -name (\S+) -period ([0-9.]+)", text, re.M):
        clocks[name] = {"period": float(period)}
    for line in re.findall(r"^create_generated_clock .*$", text, re.M):
        name = re.search(r"-name (\S+)", line).group(1)
        master = re.search(r"-master_clock (?:\[get_clocks \{?)?([\w]+)", line).group(1)
        edges = tuple(int(edge) for edge in re.search(r"-edges \{([\d ]+)\}", line).group(1).split())
        clocks[name] = {"master": master, "edges": edges}
    return clocks


def sdc_pattern(pattern):
    return re.compile(re.escape(pattern.rsplit("/", 1)[-1]).replace(r"\*", ".*") + "$")


# The block's ports on a divided clock each need that clock in the cluster's
# file, with a setup and hold multicycle pair: launched by the block at a core
# edge for an output, captured by it for an input.
def check_cluster(mode, block_sdc, cluster_sdc, untimed):
    faults = []
    block_text = open(block_sdc).read()
    cluster_text = open(cluster_sdc).read()
    label = f"cluster {mode}"
    if "written by" not in cluster_text.split("\n", 1)[0]:
        faults.append(f"{label}: {cluster_sdc} does not say which script wrote it")
    block_clocks = read_clocks(block_text)
    cluster_clocks = read_clocks(cluster_text)
    for name, clock in block_clocks.items():
        if name not in cluster_clocks:
            kind = "generated clock" if "edges" in clock else "clock"
            faults.append(f"{label}: no {kind} {name}")
        elif cluster_clocks[name] != clock:
            faults.append(f"{label}: {name} is {cluster_clocks[name]}, the block's is {clock}")

    exceptions = []
    for line in re.findall(r"^set_multicycle_path .*$", cluster_text, re.M):
        kind = re.search(r"-(setup|hold)\b", line).group(1)
        side = re.search(r"-(start|end)\b", line).group(1)
        multiplier = int(re.search(r"-(?:start|end) (\d+)", line).group(1))
        source = re.search(r"-from \[get_clocks \{?(\w+)", line).group(1)
        target = re.search(r"-to \[get_clocks \{?(\w+)", line).group(1)
        through = re.search(r"-through \[get_pins (?:\{([^}]*)\}|([^\s\]]+))\]", line)
        through = (through.group(1) or through.group(2)).split()
        exceptions.append((kind, side, multiplier, source, target, [sdc_pattern(pattern) for pattern in through]))

    divided = {}
    delays = re.findall(r"^set_(input|output)_delay .*-clock \[get_clocks \{?(\w+)\}?\].*\[get_ports \{?([^}\]]+\]?)\}?\]\s*$",
                        block_text, re.M)
    for direction, clock, port in delays:
        if "edges" in block_clocks.get(clock, {}):
            divided[port] = (direction, clock)
    timed = {port for _, _, port in delays}
    checked = 0
    for port in sorted(timed):
        covering = [exception for exception in exceptions if any(pattern.match(port) for pattern in exception[5])]
        if port not in divided:
            for kind, side, multiplier, source, target, _ in covering:
                faults.append(f"{label}: {port} is not on a divided clock but has a {kind} multicycle path")
            continue
        if any(port == pattern or fnmatch.fnmatchcase(port, pattern) for pattern in untimed):
            continue
        direction, clock = divided[port]
        edges = block_clocks[clock]["edges"]
        master = block_clocks[clock]["master"]
        ratio = (edges[2] - edges[0]) // 2
        if direction == "output":
            wanted = {("setup", "start", ratio, master, clock), ("hold", "start", ratio - 1, master, clock)}
        else:
            wanted = {("setup", "end", ratio, clock, master), ("hold", "end", ratio - 1, clock, master)}
        found = {exception[:5] for exception in covering}
        for kind, side, multiplier, source, target in sorted(wanted - found):
            faults.append(f"{label}: {direction} {port} on {clock} has no {kind} -{side} {multiplier}"
                          f" multicycle path from {source} to {target}")
        for kind, side, multiplier, source, target in sorted(found - wanted):
            faults.append(f"{label}: {direction} {port} on {clock} has a stray {kind} -{side} {multiplier}"
                          f" multicycle path from {source} to {target}")
        checked += 1
    print(f"{label}: {len(cluster_clocks)} clocks, {checked} ports on divided clocks")
    return faults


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
    parser.add_argument("--cluster", nargs=3, action="append", default=[], metavar=("MODE", "BLOCK_SDC", "CLUSTER_SDC"),
                        help="the cluster's constraints of a mode against the block's")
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
        cell, pins, area = read_liberty(path)
        views[(mode, corner)] = pins
        label = f"{mode} {corner}"
        if cell != args.design:
            faults.append(f"{label}: cell {cell}, not {args.design}")
        if area is None or abs(area - die_size[0] * die_size[1]) > 0.01:
            faults.append(f"{label}: area {area}, not the die's {die_size[0] * die_size[1]:.3f} um2")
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

    for mode, block_sdc, cluster_sdc in args.cluster:
        faults.extend(check_cluster(mode, block_sdc, cluster_sdc, args.untimed))

    print(f"{len(placed)} signal pins, {len(views)} timing views, abstract {size[0]} x {size[1]} um")
    for fault in faults:
        print("FAIL " + fault)
    if faults:
        sys.exit(f"{len(faults)} faults in the hand-off views")
    print("hand-off views agree with the layout")


if __name__ == "__main__":
    main()
