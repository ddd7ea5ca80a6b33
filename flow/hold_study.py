#!/usr/bin/env python3
"""Where a layout's hold cost comes from, from the tables of flow/hold_study.tcl.

Reads DIR/STAGE_MODE_CORNER.tsv for the stage before hold repair and the
final one, the arrivals files beside them, the chain order and the final
netlist, and prints the tables of the hold study.
"""
import argparse
import collections
import csv
import re
import statistics
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--dir", required=True, help="folder of the study's tables")
parser.add_argument("--before", default="cts", help="stage name before hold repair")
parser.add_argument("--after", default="final", help="stage name of the final layout")
parser.add_argument("--chains", required=True, help="the scan stage's chain file")
parser.add_argument("--netlist", required=True, help="final netlist")
parser.add_argument("--margins", default="func=10,shift=15", help="repair margins in ps by mode")
args = parser.parse_args()

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CLASSES = ("scan", "data", "macro", "other")
margins = dict((k, float(v)) for k, v in (item.split("=") for item in args.margins.split(",")))


def read_table(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"cannot read {path}: {error}")
    for row in rows:
        for key in ("slack", "launch", "capture", "crpr", "uncertainty", "hold_time", "path_delay"):
            row[key] = float(row[key])
        for key in ("launch_nominal", "capture_nominal"):
            row[key] = None if row[key] == "NA" else float(row[key])
    return rows


def read_arrivals(path):
    with open(path) as handle:
        return {row["pin"]: row for row in csv.DictReader(handle, delimiter="\t")}


def quantiles(values):
    if not values:
        return "none"
    values = sorted(values)
    pick = lambda q: values[min(len(values) - 1, int(q * len(values)))]
    return (f"n {len(values):5d}  median {pick(0.5):6.1f}  p90 {pick(0.9):6.1f}  max {values[-1]:6.1f}  "
            f"mean {statistics.mean(values):6.1f}")


def histogram(values, edges=(5, 10, 20, 30, 40, 60, 80)):
    counts = [0] * (len(edges) + 1)
    for value in values:
        counts[sum(1 for edge in edges if value > edge)] += 1
    labels = [f"<={edges[0]}"] + [f"{a}-{b}" for a, b in zip(edges, edges[1:])] + [f">{edges[-1]}"]
    return "  ".join(f"{label}: {count}" for label, count in zip(labels, counts))


tables = {}
for stage in (args.before, args.after):
    for mode in MODES:
        for corner in CORNERS:
            tables[stage, mode, corner] = read_table(f"{args.dir}/{stage}_{mode}_{corner}.tsv")
arrivals = {(mode, corner): read_arrivals(f"{args.dir}/{args.before}_{mode}_{corner}.arrivals")
            for mode in MODES for corner in CORNERS}
final_arrivals = {(mode, corner): read_arrivals(f"{args.dir}/{args.after}_{mode}_{corner}.arrivals")
                  for mode in MODES for corner in CORNERS}

print(f"# hold study: {args.before} (before hold repair, placement estimates) and {args.after} (extracted)")
print()
print("## endpoints below the repair margin (func 10 ps, shift 15 ps), by mode, corner and class")
for stage in (args.before, args.after):
    for mode in MODES:
        for corner in CORNERS:
            counts = collections.Counter(row["class"] for row in tables[stage, mode, corner])
            worst = min((row["slack"] for row in tables[stage, mode, corner]), default=None)
            print(f"  {stage:6s} {mode:5s} {corner}: " + "  ".join(f"{c} {counts[c]:5d}" for c in CLASSES)
                  + (f"  worst slack {worst:6.1f} ps" if worst is not None else "  none"))
print()

# the delay that repair had to add: the shortfall below the margin, at the mode and corner that bind
need = {}
for mode in MODES:
    for corner in CORNERS:
        for row in tables[args.before, mode, corner]:
            short = margins[mode] - row["slack"]
            key = row["endpoint"]
            if key not in need or short > need[key][0]:
                need[key] = (short, mode, corner, row)
print("## delay that hold repair had to add before repair (margin minus slack), at the binding mode and corner")
for cls in CLASSES:
    for source in ("register", "port"):
        entries = [entry for entry in need.values() if entry[3]["class"] == cls
                   and (entry[3]["launch_nominal"] is None) == (source == "port")]
        if not entries:
            continue
        binding = collections.Counter(f"{mode} {corner}" for _, mode, corner, _ in entries)
        print(f"  {cls} from a {source}: {quantiles([e[0] for e in entries])} ps")
        print(f"    bound by: " + ", ".join(f"{k} {v}" for k, v in sorted(binding.items())))
        print(f"    histogram (ps): {histogram([e[0] for e in entries])}")
        if source == "port":
            ports = collections.Counter(re.sub(r"[0-9_\[].*$", "", e[3]["startpoint"]) for e in entries)
            print(f"    ports: " + ", ".join(f"{k} {v}" for k, v in ports.most_common()))
print()


def split(row, mode):
    skew = row["capture"] - row["launch"]
    nominal = None
    if row["launch_nominal"] is not None and row["capture_nominal"] is not None:
        nominal = row["capture_nominal"] - row["launch_nominal"]
    parts = {
        "shortfall": margins[mode] - row["slack"],
        "skew (nominal)": nominal,
        "on-chip variation": None if nominal is None else skew - nominal,
        "CRPR credit": row["crpr"],
        "uncertainty": row["uncertainty"],
        "hold time": row["hold_time"],
        "path delay": -row["path_delay"],
        "margin": margins[mode],
    }
    return parts


def show(title, entry):
    short, mode, corner, row = entry
    parts = split(row, mode)
    launch = "port" if row["launch_nominal"] is None else row["launch_net"]
    print(f"  {title}: {row['endpoint']} from {row['startpoint']} ({mode} {corner})")
    print(f"    launch leaf {launch}, capture leaf {row['capture_net']}")
    print("    " + "  ".join(f"{k} {v:+.1f}" if v is not None else f"{k} n/a" for k, v in parts.items()))


print("## worst and typical paths of each class; the shortfall below the margin is the sum of the terms after it (ps)")
for cls in CLASSES:
    entries = sorted((e for e in need.values() if e[3]["class"] == cls), key=lambda e: -e[0])
    if not entries:
        continue
    register = [e for e in entries if e[3]["launch_nominal"] is not None]
    show(f"{cls} worst", entries[0])
    if register and register[0] is not entries[0]:
        show(f"{cls} worst from a register", register[0])
    if register:
        show(f"{cls} typical (median of those from registers)", register[len(register) // 2])
    ports = len(entries) - len(register)
    print(f"    {ports} of {len(entries)} start at a port")
    # mean of each part over the endpoints launched by registers
    sums = collections.defaultdict(list)
    for entry in register:
        for key, value in split(entry[3], entry[1]).items():
            if value is not None:
                sums[key].append(value)
    print("    mean over register-launched: " + "  ".join(f"{k} {statistics.mean(v):+.1f}" for k, v in sums.items()))
    same_leaf = sum(1 for e in register if e[3]["launch_net"] == e[3]["capture_net"])
    print(f"    launch and capture on the same leaf net: {same_leaf} of {len(register)}")
print()

# the chains against the tree's leaves and arrivals
chains = []
with open(args.chains) as handle:
    for line in handle:
        if line.startswith("chain "):
            chains.append([])
        elif line.strip().startswith("register ") and chains:
            chains[-1].append(line.split()[1].replace("\\", ""))
print("## chain order against the tree (nominal arrivals, shift mode, SS, before repair and final)")
for label, table in (("before repair", arrivals), ("final", final_arrivals)):
    clock_of = {}
    for pin, row in table["shift", "SS"].items():
        clock_of[pin.rsplit("/", 1)[0]] = row
    hops = same = later = 0
    deltas = []
    for chain in chains:
        for a, b in zip(chain, chain[1:]):
            if a not in clock_of or b not in clock_of:
                continue
            hops += 1
            if clock_of[a]["net"] == clock_of[b]["net"]:
                same += 1
            delta = float(clock_of[b]["arrival"]) - float(clock_of[a]["arrival"])
            deltas.append(delta)
            if delta > 0:
                later += 1
    print(f"  {label}: {hops} shift hops, {same} between registers on one leaf net, "
          f"{later} capture later than launch; capture minus launch arrival: {quantiles([abs(d) for d in deltas])} ps (absolute)")
    print(f"    capture minus launch, histogram of positive values (ps): {histogram([d for d in deltas if d > 0])}")
print()

# hold cells of the final netlist by the pin they delay, and those into delayed crossing registers
text = open(args.netlist).read()
instances = re.findall(r"\n\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S)
if not instances:
    sys.exit(f"no instances read from {args.netlist}")
cell_of = {}
output_net = {}
loads = collections.defaultdict(list)
clock_net_of = {}
for cell, name, body in instances:
    cell_of[name] = cell
    for pin, connection in re.findall(r"\.(\w+)\(\s*(\{.*?\}|\\?[^\s)]+)\s*\)", body, re.S):
        nets = re.findall(r"\\\S+|[^\s{},]+", connection)
        if pin == "Y":
            output_net[name] = nets[0]
        else:
            for net in nets:
                loads[net].append((name, pin))
            if pin == "CLK":
                clock_net_of[name] = nets[0]
delayed_nets = {output_net[name] for name in output_net if name.startswith("clock_crossing")}
delayed = {name for name, net in clock_net_of.items() if net in delayed_nets}
hold_cells = [name for name in output_net if name.startswith("hold")]
area_of = {}


def ends(name, seen=None):
    found = set()
    for load, pin in loads[output_net[name]]:
        if load.startswith("hold") and load in output_net:
            found |= ends(load)
        else:
            found.add((load, pin))
    return found


# the first cell ahead of a chain of hold cells: a port buffer means a path from a port
input_of = {}
for cell, name, body in instances:
    if name.startswith("hold"):
        match = re.search(r"\.A\(\s*(\\?[^\s)]+)\s*\)", body)
        if match:
            input_of[name] = match.group(1)
driver_of = {net: name for name, net in output_net.items()}
body_of = {name: body for cell, name, body in instances}
for cell, name, body in instances:
    for pin, connection in re.findall(r"\.(\w+)\(\s*(\{.*?\}|\\?[^\s)]+)\s*\)", body, re.S):
        if pin in ("Q", "QN", "GCLK", "rdata_out"):
            for net in re.findall(r"\\\S+|[^\s{},]+", connection):
                driver_of[net] = name


def source_of(name):
    net = input_of.get(name)
    while net in driver_of and driver_of[net].startswith("hold"):
        net = input_of.get(driver_of[net])
    driver = driver_of.get(net, "")
    if driver.startswith("port_buffer"):
        match = re.search(r"\.A\(\s*(\\?[^\s)]+)\s*\)", body_of[driver])
        net = match.group(1) if match else net
        driver = ""
    if net not in driver_of:
        return "port " + re.sub(r"[0-9_\[].*$", "", net.lstrip("\\"))
    return "register or logic"


sources = collections.Counter()
for name in hold_cells:
    kinds = {"scan" if pin == "SI" else "macro" if cell_of.get(load, "").startswith("fakeregfile") else "data"
             for load, pin in ends(name)}
    for kind in kinds:
        sources[kind, source_of(name)] += 1

into_delayed = into_delayed_scan = 0
by_class = collections.Counter()
by_master = collections.Counter()
for name in hold_cells:
    by_master[cell_of[name]] += 1
    targets = ends(name)
    if any(load in delayed and pin == "D" for load, pin in targets):
        into_delayed += 1
    if any(load in delayed and pin == "SI" for load, pin in targets):
        into_delayed_scan += 1
print("## final netlist")
print(f"  registers clocked behind crossing delay buffers: {len(delayed)}")
print(f"  hold cells: {len(hold_cells)}; into the data input of such a register: {into_delayed}; "
      f"into the scan input of such a register: {into_delayed_scan}")
print("  hold cells by the pin they delay and where their path starts: "
      + ", ".join(f"{kind} from {source} {count}" for (kind, source), count in sorted(sources.items())))
print("  hold cells by master: " + ", ".join(f"{k} {v}" for k, v in by_master.most_common()))
