#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys
import tomllib

# targets of the specification
UTILIZATION = 0.53
ASPECT_RATIO = 1.4
NORTH_PIN_COUNT = 1120
MACRO_COUNT = 18
SIGNAL_TOP_LAYER = "M7"
SUPPLY_LAYERS = {"M8", "M9"}

# tolerances of this check
ASPECT_TOLERANCE = 0.02
UTILIZATION_BELOW = 0.01
UTILIZATION_GROWTH = 0.06

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ORIENTATION = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


def read_settings(folder):
    settings = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.tcl"))):
        text = open(path).read()
        position = 0
        for match in re.finditer(r"^set\s+(\S+)\s+", text, re.M):
            if match.start() < position:
                continue
            name = match.group(1)
            start = match.end()
            if text[start] == "{":
                depth = 0
                for end in range(start, len(text)):
                    depth += {"{": 1, "}": -1}.get(text[end], 0)
                    if depth == 0:
                        break
                value = text[start + 1:end]
                position = end + 1
            else:
                value = text[start:].split("\n", 1)[0].strip()
                position = start + len(value)
            settings[name] = value
    return settings


def read_lef_masters(platform):
    masters = {}
    paths = glob.glob(os.path.join(platform, "lef", "*.lef"))
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
    return masters


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    numbers = [int(n) for n in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text).group(1))]
    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    design["rows"] = [tuple(int(n) for n in row) for row in
                      re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)]

    def section(name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return [s.strip() for s in found.group(1).split(";")] if found else []

    design["components"] = []
    for statement in section("COMPONENTS"):
        found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            design["components"].append({"name": name.replace("\\", ""), "master": master,
                                         "status": status, "x": int(x), "y": int(y), "orient": orient})
        elif statement.startswith("-"):
            words = statement.split()
            design["components"].append({"name": words[1].replace("\\", ""), "master": words[2],
                                         "status": "UNPLACED"})

    design["pins"] = []
    for statement in section("PINS"):
        if not statement.startswith("-"):
            continue
        name = statement.split()[1].replace("\\", "")
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        pin = {"name": name, "use": use.group(1) if use else "SIGNAL", "shapes": []}
        for layer, x0, y0, x1, y1 in layers:
            x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
            if place:
                px, py = int(place.group(1)), int(place.group(2))
                if place.group(3) in ("S", "FS"):
                    y0, y1 = -y1, -y0
                if place.group(3) in ("S", "FN"):
                    x0, x1 = -x1, -x0
                pin["shapes"].append((layer, px + x0, py + y0, px + x1, py + y1))
        design["pins"].append(pin)

    design["blockages"] = []
    for statement in section("BLOCKAGES"):
        if statement.startswith("- PLACEMENT"):
            (x0, y0), (x1, y1) = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)[:2]
            hard = "PARTIAL" not in statement and "SOFT" not in statement
            design["blockages"].append((hard, (int(x0), int(y0), int(x1), int(y1))))

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+\d+", special.group(1))) if special else set()
    return design


class Check:
    def __init__(self):
        self.faults = 0

    def expect(self, condition, name, detail=""):
        print("%s %s%s" % ("PASS" if condition else "FAIL", name, (": " + detail) if detail else ""))
        if not condition:
            self.faults += 1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    masters = read_lef_masters(arguments.platform)
    limits = tomllib.load(open(arguments.limits, "rb"))
    design = read_def(arguments.def_file)
    check = Check()
    unit = design["units"]
    die = design["die"]

    # settings against the plan
    check.expect(math.isclose(float(settings["utilization"]), UTILIZATION),
                 "settings: utilization", settings["utilization"])
    check.expect(math.isclose(float(settings["aspect_ratio"]), ASPECT_RATIO),
                 "settings: aspect ratio", settings["aspect_ratio"])
    signal_top = settings["signal_layers"].split("-")[1]
    clock_top = settings["clock_layers"].split("-")[1]
    limit_top = limits.get("routing", {}).get("top_layer")
    check.expect(signal_top == SIGNAL_TOP_LAYER == limit_top and
                 LAYER_ORDER.index(clock_top) <= LAYER_ORDER.index(SIGNAL_TOP_LAYER),
                 "settings: signal and clock routing end at %s" % SIGNAL_TOP_LAYER,
                 "signals %s, clocks %s, limits %s" % (settings["signal_layers"], settings["clock_layers"], limit_top))
    north_layers = settings["north_layers"].split()
    check.expect(set(north_layers) == {"M5", "M7"}, "settings: north pins on M5 and M7", " ".join(north_layers))
    supply_pins = set(settings["supply_pin_layers"].split())
    check.expect(supply_pins == SUPPLY_LAYERS, "settings: supply pins on M8 and M9", " ".join(sorted(supply_pins)))

    # outline
    rows = design["rows"]
    row_height = round(0.27 * unit)
    if rows:
        core = (min(r[0] for r in rows), min(r[1] for r in rows),
                max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + row_height)
    else:
        core = die
    width = (core[2] - core[0]) / unit
    height = (core[3] - core[1]) / unit
    check.expect(width > height and abs(width / height - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
                 "outline: %.2f:1, long edge north" % ASPECT_RATIO, "core %.3f x %.3f um" % (width, height))

    # utilization: cells without taps, fill and decap, and macros
    cell_area = 0.0
    macros = []
    cells = []
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None:
            check.expect(False, "cells: known master", component["master"])
            continue
        kind = master["class"]
        if kind.startswith("BLOCK"):
            macros.append(component)
            cell_area += master["size"][0] * master["size"][1]
            continue
        if "WELLTAP" in kind or "SPACER" in kind or kind.startswith("ENDCAP") or \
                re.match(r"(TAPCELL|FILLER|DECAP)", component["master"]):
            cells.append(component)
            continue
        cell_area += master["size"][0] * master["size"][1]
        cells.append(component)
    utilization = cell_area / (width * height)
    check.expect(UTILIZATION - UTILIZATION_BELOW <= utilization <= UTILIZATION + UTILIZATION_GROWTH,
                 "utilization: %.0f%% at the start, at most %.0f%% after placement repair"
                 % (100 * UTILIZATION, 100 * (UTILIZATION + UTILIZATION_GROWTH)), "%.1f%%" % (100 * utilization))
    unplaced = [c["name"] for c in design["components"] if c["status"] == "UNPLACED"]
    check.expect(not unplaced, "placement: every instance placed", ", ".join(unplaced[:5]))

    # macros by name, orientation and place under their pins
    def box(component):
        w, h = masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            w, h = h, w
        return (component["x"], component["y"], component["x"] + round(w * unit), component["y"] + round(h * unit))

    def pins_matching(pattern):
        return [p for p in design["pins"] if re.match(pattern, p["name"]) and p["shapes"]]

    def pin_span(pattern):
        found = pins_matching(pattern)
        return (min(p["shapes"][0][1] for p in found), max(p["shapes"][0][3] for p in found)) if found else None

    way_pattern = re.compile(settings["way_pattern"])
    fifo_pattern = re.compile(settings["fifo_pattern"])
    placed = {}
    for component in macros:
        found = way_pattern.search(component["name"])
        if found:
            placed[(int(found.group(1)), int(found.group(2)))] = component
            continue
        found = fifo_pattern.search(component["name"])
        if found:
            placed[("fifo", int(found.group(1)))] = component
            continue
        check.expect(False, "macros: every macro has a place in the plan", component["name"])
    check.expect(len(macros) == MACRO_COUNT, "macros: %d placed" % MACRO_COUNT, str(len(macros)))

    row_origin = (core[0], core[1])
    site = round(0.054 * unit)
    for key, component in sorted(placed.items(), key=lambda item: str(item[0])):
        lane_or_fifo, index = key
        even = (lane_or_fifo == "fifo" and index == 0) or (lane_or_fifo != "fifo" and lane_or_fifo % 2 == 0)
        wanted = "R0" if even else "MY"
        orient = ORIENTATION.get(component["orient"], component["orient"])
        check.expect(orient == wanted, "macros: %s in %s, pins toward its own lane" % (component["name"], wanted), orient)
        check.expect(component["status"] in ("FIXED", "COVER") and
                     (component["x"] - row_origin[0]) % site == 0 and (component["y"] - row_origin[1]) % row_height == 0,
                     "macros: %s fixed on the placement grid" % component["name"], "(%d %d) %s"
                     % (component["x"], component["y"], component["status"]))
    pair_gap = round(float(settings["pair_spacing"]) * unit)
    for pair in range(4):
        low, high = pin_span(r"ret%d_" % (2 * pair)), pin_span(r"ret%d_" % (2 * pair + 1))
        for way in range(2):
            even, odd = placed.get((2 * pair, way)), placed.get((2 * pair + 1, way))
            if not (even and odd and low and high):
                check.expect(False, "macros: lanes %d and %d way %d back to back" % (2 * pair, 2 * pair + 1, way),
                             "macro or pins missing")
                continue
            gap = box(odd)[0] - box(even)[2]
            boundary = (box(even)[2] + box(odd)[0]) / 2
            check.expect(pair_gap <= gap < pair_gap + site and low[1] <= boundary <= high[0],
                         "macros: lanes %d and %d way %d back to back on the boundary of their pin groups"
                         % (2 * pair, 2 * pair + 1, way), "gap %d, boundary %.3f um" % (gap, boundary / unit))
        if all(placed.get((lane, way)) for lane in (2 * pair, 2 * pair + 1) for way in range(2)):
            check.expect(all(box(placed[(lane, 1)])[3] <= box(placed[(lane, 0)])[1] for lane in (2 * pair, 2 * pair + 1)),
                         "macros: lanes %d and %d stack way 1 below way 0" % (2 * pair, 2 * pair + 1))
    trace = pin_span(r"trace_data")
    if placed.get(("fifo", 0)) and placed.get(("fifo", 1)) and trace:
        middle = (box(placed[("fifo", 0)])[2] + box(placed[("fifo", 1)])[0]) / 2
        check.expect(trace[0] <= middle <= trace[1], "macros: FIFO halves under the trace data pins",
                     "%.3f um" % (middle / unit))
    else:
        check.expect(False, "macros: FIFO halves under the trace data pins", "macro or pins missing")

    # keep-outs: no cell in a halo, and a hard blockage over each stack
    halo_x = round(float(settings["pin_side_halo"]) * unit)
    halo_y = round(float(settings["halo"]) * unit)
    keep_outs = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b in map(box, macros)]
    intruders = []
    for component in cells:
        if component["status"] == "UNPLACED":
            continue
        w, h = masters[component["master"]]["size"]
        cell = (component["x"], component["y"], component["x"] + round(w * unit), component["y"] + round(h * unit))
        if any(overlaps(cell, keep_out) for keep_out in keep_outs):
            intruders.append(component["name"])
    check.expect(not intruders, "keep-outs: no cell within the macro halos",
                 "%d cells, such as %s" % (len(intruders), ", ".join(intruders[:3])) if intruders else "")
    hard = [b for is_hard, b in design["blockages"] if is_hard]
    uncovered = [m["name"] for m in macros
                 if not any(b[0] <= box(m)[0] and b[1] <= box(m)[1] and box(m)[2] <= b[2] and box(m)[3] <= b[3]
                            for b in hard)]
    check.expect(not uncovered, "keep-outs: each macro stack under a placement blockage", ", ".join(uncovered[:3]))

    # pin sides and order
    def edge(pin):
        _, x0, y0, x1, y1 = pin["shapes"][0]
        return ("north" if y1 == die[3] else "south" if y0 == die[1] else
                "west" if x0 == die[0] else "east" if x1 == die[2] else "inside")

    signal_pins = [p for p in design["pins"] if p["use"] not in ("POWER", "GROUND")]
    unplaced_pins = [p["name"] for p in signal_pins if not p["shapes"]]
    check.expect(not unplaced_pins, "pins: every port placed", ", ".join(unplaced_pins[:5]))
    signal_pins = [p for p in signal_pins if p["shapes"]]

    def bit(name):
        found = re.match(r"(.*?)(?:\[(\d+)\])?$", name)
        return found.group(1), int(found.group(2) or 0)

    expected = []
    for port in settings["north_ports"].split():
        expected += sorted((p["name"] for p in signal_pins if bit(p["name"])[0] == port), key=lambda n: bit(n)[1])
    north = sorted((p for p in signal_pins if edge(p) == "north"), key=lambda p: p["shapes"][0][1])
    check.expect(len(expected) == NORTH_PIN_COUNT, "pins: %d ports for the north edge" % NORTH_PIN_COUNT,
                 str(len(expected)))
    order = [p["name"] for p in north]
    first_wrong = next((i for i, (a, b) in enumerate(zip(order, expected)) if a != b), None)
    check.expect(order == expected, "pins: north edge in the cluster's order, core 0 to 7, trace, AHB-Lite",
                 "" if order == expected else
                 "position %s holds %s, expected %s" % (first_wrong, order[first_wrong] if first_wrong is not None
                                                        and first_wrong < len(order) else "-",
                                                        expected[first_wrong] if first_wrong is not None
                                                        and first_wrong < len(expected) else "-"))
    wrong_layer = [p["name"] for p in north if p["shapes"][0][0] not in north_layers]
    check.expect(not wrong_layer, "pins: north pins on %s only" % " and ".join(north_layers), ", ".join(wrong_layer[:5]))
    south = [p for p in signal_pins if p["name"] not in expected]
    elsewhere = [p["name"] for p in south if edge(p) != "south"]
    check.expect(not elsewhere, "pins: all other ports on the south edge", ", ".join(elsewhere[:5]))
    clock = next((p for p in south if p["name"] == "core_clk"), None)
    middle = (die[0] + die[2]) / 2
    pitch = round(float(settings["south_pitch"]) * unit)
    check.expect(clock is not None and abs((clock["shapes"][0][1] + clock["shapes"][0][3]) / 2 - middle) <= pitch,
                 "pins: core_clk in the middle of the south edge")

    # routing and supply layers
    supply_pin_layers = {s[0] for p in design["pins"] if p["use"] in ("POWER", "GROUND") for s in p["shapes"]}
    check.expect(bool(supply_pin_layers) and supply_pin_layers <= SUPPLY_LAYERS, "supply: block pins on M8 and M9",
                 " ".join(sorted(supply_pin_layers)))
    check.expect({"M1", "M2", "M5", "M6", "M7", "M8", "M9"} <= design["supply_layers"] and
                 limits.get("routing", {}).get("top_supply_layer") in design["supply_layers"],
                 "supply: rails, straps and the top supply layer of the limits present",
                 " ".join(sorted(design["supply_layers"])))
    signal_layers = {s[0] for p in signal_pins for s in p["shapes"]}
    check.expect(all(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(SIGNAL_TOP_LAYER) for layer in signal_layers),
                 "routing: signal pins at or below %s" % SIGNAL_TOP_LAYER, " ".join(sorted(signal_layers)))

    print("%d faults" % check.faults)
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
