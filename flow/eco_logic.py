#!/usr/bin/env python3
"""Revision 2's logic on release 1.3's routed netlist: the exclude bits, the
pass rule in each lane, and ID and FILTER read back. Writes the edit list that
the ECO's first stage applies, the scan chains with the new registers, and the
record of the change, after simulating the edited netlist against the
resynthesized revision 2 register by register."""
import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_netlist import MASK, Netlist, Simulation, compare, greater_equal, liberty_cells, pattern_values

parser = argparse.ArgumentParser()
parser.add_argument("--platform", required=True)
parser.add_argument("--netlist", required=True, help="release 1.3's routed netlist")
parser.add_argument("--golden", required=True, help="revision 2 resynthesized")
parser.add_argument("--chains", required=True, help="release 1.3's scan chains")
parser.add_argument("--edits", required=True)
parser.add_argument("--chains-out", required=True)
parser.add_argument("--record", required=True)
parser.add_argument("--differences", default=None)
args = parser.parse_args()

cells = liberty_cells(args.platform, ["fakeregfile_128x64"])
netlist = Netlist(args.netlist, cells)
golden = Netlist(args.golden, cells)
NOT = lambda value: MASK ^ value

# sources
# the register offsets are drawn from the map, so that the decodes are met
offsets = list(range(12)) + [0x40, 0x41, 0x42, 0x45]


def fixed(seed):
    values = {"scan_en": 0, "scan_mode": 0}
    for prefix, seed_offset in (("u_debug.read_index", 1), ("u_debug.write_index", 2)):
        for bit, value in enumerate(pattern_values(offsets, 10, seed * 10 + seed_offset)):
            values[f"{prefix}[{bit}]/QN"] = NOT(value)
    for bit, value in enumerate(pattern_values([offset << 2 | low for offset in offsets for low in range(4)],
                                               12, seed * 10 + 3)):
        values[f"ahb_haddr[{bit}]"] = value
    return values


simulation = Simulation(netlist, 1, fixed(1))
signature = defaultdict(list)
for net in netlist.driver:
    signature[simulation.value(net)].append(net)


def matches(target, care=MASK):
    """Nets equal to the target where care is set: positive and inverted."""
    positive, inverted = [], []
    for net in netlist.driver:
        value = simulation.values[net]
        if (value ^ target) & care == 0:
            positive.append(net)
        elif (value ^ target ^ MASK) & care == 0:
            inverted.append(net)
    return positive, inverted


def exact(target, what):
    positive, inverted = signature.get(target, []), signature.get(NOT(target), [])
    if not positive and not inverted:
        raise SystemExit(f"no net carries {what}")
    return positive, inverted


def fanin(net, depth=12):
    """Nets in the fan-in cone of a net, with their distance."""
    seen = {net: 0}
    frontier = [net]
    for level in range(1, depth + 1):
        following = []
        for current in frontier:
            driver = netlist.driver.get(current)
            if driver is None:
                continue
            master, pins = netlist.instances[driver[0]]
            if netlist.combinational(master, driver[1]) is None:
                continue
            for pin, source in pins.items():
                if netlist.direction(master, pin) == "input" and source not in seen:
                    seen[source] = level
                    following.append(source)
        frontier = following
    return seen


def nearest(candidates, cone):
    inside = [net for net in candidates if net in cone]
    if inside:
        return min(inside, key=lambda net: cone[net])
    return candidates[0] if candidates else None


def qn(prefix):
    return netlist.instances[netlist.register(prefix)][1]["QN"]


# edits, applied to the parsed netlist as they are listed, so that the result can be simulated
edits = []
added = defaultdict(list)
new_nets = defaultdict(list)
rewired = defaultdict(list)


def new_net(name, group):
    edits.append(f"net {name}")
    new_nets[group].append(name)
    return name


def new_cell(name, master, pins, group):
    netlist.add("\\" + name if "." in name else name, master, pins)
    edits.append(f"cell {name} {master} " + " ".join(f"{pin}={net}" for pin, net in pins.items()))
    added[group].append(f"{name} {master}")


def reconnect(instance, pin, net, group):
    old = netlist.instances[instance][1][pin]
    netlist.connect(instance, pin, net)
    edits.append(f"connect {instance.lstrip(chr(92))} {pin} {net}")
    rewired[group].append(f"{instance.lstrip(chr(92))}/{pin}: {old} -> {net}")


# values from release 1.3's registers
enable = [simulation.register_value(f"u_debug.range{r}_enable") for r in range(2)]
base = [simulation.vector(f"u_debug.range{r}_base", 32) for r in range(2)]
limit = [simulation.vector(f"u_debug.range{r}_limit", 32) for r in range(2)]
trace_loads = simulation.register_value("u_debug.trace_loads")
trace_stores = simulation.register_value("u_debug.trace_stores")
reset = NOT(simulation.register_value("u_debug_reset_sync.stage2_n"))



def equals(bits, value):
    result = MASK
    for bit, signal in enumerate(bits):
        result &= signal if value >> bit & 1 else NOT(signal)
    return result


write_filter = (simulation.register_value("u_debug.write_pending")
                & equals(simulation.vector("u_debug.write_index", 10), 2)
                & simulation.register_value("u_debug.write_strobe[0]"))
hold = exact(NOT(write_filter) & NOT(reset), "the FILTER hold term")[0]
load = exact(NOT(NOT(write_filter) & NOT(reset)), "the FILTER load or reset term")[0]
not_reset = exact(NOT(reset), "the debug reset's complement")[0]
write_data = [exact(simulation.value(f"ahb_hwdata[{bit}]"), f"ahb_hwdata[{bit}]")[0] for bit in (2, 3)]
if not (hold and load and not_reset and all(write_data)):
    raise SystemExit("a term of the FILTER write is not carried by a net of its own polarity")


def lightest(nets):
    return min(nets, key=lambda net: len(netlist.loads[net]))


hold, load, not_reset = lightest(hold), lightest(load), lightest(not_reset)

# exclude registers
# each is built as its range enable is: held, loaded from the write data on a
# FILTER write of byte 0 and cleared by the debug reset, on the enable's leaf
# clock net and scan enable, and next to it in its scan chain
exclude = []
exclude_qn = []
anchor = netlist.instances[netlist.register("u_debug.range0_enable")][1]
previous = qn("u_debug.range0_enable")
for r in range(2):
    quiet = new_net(f"eco_range{r}_exclude_qn", "slave")
    value = new_net(f"eco_range{r}_exclude", "slave")
    data = new_net(f"eco_range{r}_exclude_d", "slave")
    new_cell(f"u_debug.range{r}_exclude$_DFFE_PP_", "SDFHx1_ASAP7_75t_R",
             {"CLK": anchor["CLK"], "D": data, "SE": anchor["SE"], "SI": previous, "QN": quiet}, "slave")
    new_cell(f"eco_range{r}_exclude_inv", "INVx1_ASAP7_75t_R", {"A": quiet, "Y": value}, "slave")
    new_cell(f"eco_range{r}_exclude_next", "AO32x1_ASAP7_75t_R",
             {"A1": load, "A2": not_reset, "A3": write_data[r][0], "B1": hold, "B2": value, "Y": data}, "slave")
    exclude.append(value)
    exclude_qn.append(quiet)
    previous = quiet

# scan: range0_enable, range0_exclude, range1_exclude, then the register that followed range0_enable
successors = [name for name, pin in netlist.loads[qn("u_debug.range0_enable")]
              if pin == "SI" and netlist.instances[name][0].startswith("SDF") and not name.startswith("u_debug.range")]
successors = [name for name in successors if "exclude" not in name]
if len(successors) != 1:
    raise SystemExit(f"range0_enable's scan successor: {successors}")
successor = successors[0]
reconnect(successor, "SI", exclude_qn[1], "scan")

# include and exclude terms, formed once
enable_qn = [qn(f"u_debug.range{r}_enable") for r in range(2)]
terms = {}


def term(name, master, inputs):
    net = new_net(f"eco_{name}", "slave")
    pins = dict(zip(("A", "B"), inputs))
    pins["Y"] = net
    new_cell(f"eco_{name}_gate", master, pins, "slave")
    terms[name] = net
    return net


for r in range(2):
    term(f"exclude{r}", "NOR2x1_ASAP7_75t_R", (enable_qn[r], exclude_qn[r]))
    term(f"include{r}", "NOR2x1_ASAP7_75t_R", (enable_qn[r], exclude[r]))
    term(f"not_exclude{r}", "OR2x2_ASAP7_75t_R", (enable_qn[r], exclude_qn[r]))
    term(f"not_include{r}", "OR2x2_ASAP7_75t_R", (enable_qn[r], exclude[r]))
term("no_include", "NOR2x1_ASAP7_75t_R", (terms["include0"], terms["include1"]))
term("any_include", "OR2x2_ASAP7_75t_R", (terms["include0"], terms["include1"]))

# lanes
# Each lane's selected term (type and range pass) is rebuilt from the lane's
# own comparator ends and type pass, and drives the net that the old term
# drove. The old merging gates are left without loads and removed.
lane_plan = []
old_roots = []
for lane in range(8):
    group = f"lane {lane}"
    address = simulation.vector(f"u_lane[{lane}].u_ingress.p_addr", 32)
    kind = simulation.register_value(f"u_lane[{lane}].u_ingress.p_type")
    type_pass = (kind & trace_stores) | (NOT(kind) & trace_loads)
    hit = [greater_equal(address, base[r]) & greater_equal(limit[r], address) for r in range(2)]
    range_pass = NOT(enable[0] | enable[1]) | (enable[0] & hit[0]) | (enable[1] & hit[1])
    positive, inverted = exact(type_pass & range_pass, f"lane {lane}'s selected term")

    # the root of the term: the member of its class that no member drives through a buffer or inverter
    members = set(positive) | set(inverted)
    roots = []
    for net in members:
        name, pin = netlist.driver[net]
        master, pins = netlist.instances[name]
        inputs = [n for p, n in pins.items() if netlist.direction(master, p) == "input"]
        if not (len(inputs) == 1 and inputs[0] in members):
            roots.append(net)
    if len(roots) != 1:
        raise SystemExit(f"lane {lane}: selected term has roots {roots}")
    root = roots[0]
    cone = fanin(root)

    # range hits, positive where the comparator ends allow it
    hits = []
    for r in range(2):
        whole_positive, whole_inverted = matches(hit[r], enable[r])
        choice = nearest(whole_positive, cone) or nearest(whole_inverted, cone)
        if choice:
            hits.append((choice, choice in whole_positive, "whole"))
            continue
        low_positive, low_inverted = matches(greater_equal(address, base[r]), enable[r])
        high_positive, high_inverted = matches(greater_equal(limit[r], address), enable[r])
        low, high = nearest(low_inverted, cone), nearest(high_inverted, cone)
        if low and high:
            net = new_net(f"eco_lane{lane}_hit{r}", group)
            new_cell(f"eco_lane{lane}_hit{r}_gate", "NOR2x2_ASAP7_75t_SL", {"A": low, "B": high, "Y": net}, group)
            hits.append((net, True, "ends"))
            continue
        low, high = nearest(low_positive, cone), nearest(high_positive, cone)
        if low and high:
            net = new_net(f"eco_lane{lane}_hit{r}", group)
            new_cell(f"eco_lane{lane}_hit{r}_gate", "AND2x2_ASAP7_75t_SL", {"A": low, "B": high, "Y": net}, group)
            hits.append((net, True, "ends"))
            continue
        raise SystemExit(f"lane {lane}: no comparator ends for range {r}")

    # one polarity for both hits
    polarity = hits[0][1] if hits[0][1] == hits[1][1] else True
    hit_nets = []
    for r, (net, is_positive, _) in enumerate(hits):
        if is_positive != polarity:
            flipped = new_net(f"eco_lane{lane}_hit{r}_flip", group)
            new_cell(f"eco_lane{lane}_hit{r}_inv", "INVx2_ASAP7_75t_SL", {"A": net, "Y": flipped}, group)
            net = flipped
        hit_nets.append(net)

    type_positive, type_inverted = exact(type_pass, f"lane {lane}'s type pass")
    want_positive_type = polarity
    chosen = nearest(type_positive if want_positive_type else type_inverted, cone)
    if chosen is None:
        other = nearest(type_inverted if want_positive_type else type_positive, cone)
        chosen = new_net(f"eco_lane{lane}_type", group)
        new_cell(f"eco_lane{lane}_type_inv", "INVx1_ASAP7_75t_L", {"A": other, "Y": chosen}, group)

    excluded = new_net(f"eco_lane{lane}_excluded", group)
    included = new_net(f"eco_lane{lane}_included", group)
    root_positive = root in positive
    if polarity:
        # not excluded and included, from positive hits
        new_cell(f"eco_lane{lane}_excluded_gate", "AOI22x1_ASAP7_75t_SL",
                 {"A1": terms["exclude0"], "A2": hit_nets[0], "B1": terms["exclude1"], "B2": hit_nets[1], "Y": excluded}, group)
        new_cell(f"eco_lane{lane}_included_gate", "AO221x2_ASAP7_75t_SL",
                 {"A1": terms["include0"], "A2": hit_nets[0], "B1": terms["include1"], "B2": hit_nets[1],
                  "C": terms["no_include"], "Y": included}, group)
        master = "AND3x2_ASAP7_75t_SL" if root_positive else "NAND3x2_ASAP7_75t_SL"
    else:
        # excluded and not included, from inverted hits
        new_cell(f"eco_lane{lane}_excluded_gate", "OAI22x1_ASAP7_75t_SL",
                 {"A1": terms["not_exclude0"], "A2": hit_nets[0], "B1": terms["not_exclude1"], "B2": hit_nets[1],
                  "Y": excluded}, group)
        new_cell(f"eco_lane{lane}_included_gate", "OA221x2_ASAP7_75t_SL",
                 {"A1": terms["not_include0"], "A2": hit_nets[0], "B1": terms["not_include1"], "B2": hit_nets[1],
                  "C": terms["any_include"], "Y": included}, group)
        master = "NOR3x2_ASAP7_75t_SL" if root_positive else "OR3x2_ASAP7_75t_SL"

    # the new term takes the root net over from the old driver
    old_driver, old_pin = netlist.driver[root]
    netlist.connect(old_driver, old_pin, "")
    edits.append(f"disconnect {old_driver.lstrip(chr(92))} {old_pin}")
    new_cell(f"eco_lane{lane}_selected_gate", master, {"A": chosen, "B": excluded, "C": included, "Y": root}, group)
    old_roots.append((group, old_driver))
    # the lane's new gates stand where the old term's gate stood
    for cell in added[group]:
        edits.append(f"near {cell.split()[0]} {old_driver.lstrip(chr(92))}")
    lane_plan.append((lane, root, "selected" if root_positive else "not selected",
                      ", ".join(f"range {r} {kind} {net}" for r, (net, _, kind) in enumerate(hits)),
                      "positive" if polarity else "inverted"))

# read data
# ID bit 0 falls and bit 1 rises; FILTER bits 2 and 3 read the exclude registers
read_wait = simulation.register_value("u_debug.read_wait")
read_index = simulation.vector("u_debug.read_index", 10)
address = [simulation.value(f"ahb_haddr[{bit}]") for bit in range(2, 12)]
index = [(read_wait & read_index[bit]) | (NOT(read_wait) & address[bit]) for bit in range(10)]
is_id = lightest(exact(equals(index, 0), "the ID decode")[0])
is_filter = lightest(exact(equals(index, 2), "the FILTER decode")[0])
# a read that waits for a counter takes the counter's value, whatever the index
read_counter = simulation.register_value("u_debug.read_counter")
register_read = lightest(exact(NOT(reset) & NOT(read_wait & read_counter), "a register read out of reset")[0])


def register_data(bit):
    terms = [(0, 0xC0B10001 >> bit & 1 and MASK),
             (1, simulation.register_value("u_debug.trace_enable") if bit == 0 else 0),
             (2, enable[bit] if bit < 2 else 0)]
    for offset, name in ((4, "range0_base"), (5, "range0_limit"), (6, "range1_base"), (7, "range1_limit"),
                         (8, "sync_interval"), (10, "timestamp")):
        terms.append((offset, simulation.register_value(f"u_debug.{name}[{bit}]")))
    terms.append((11, simulation.register_value(f"u_debug.timestamp[{32 + bit}]")))
    result = 0
    for offset, value in terms:
        result |= equals(index, offset) & value
    return result


# bit 0: the ID decode leaves the OR gate that forms the bit
positive, _ = exact(register_data(0), "read data bit 0")
gate, _ = netlist.driver[nearest(positive, {})]
master, pins = netlist.instances[gate]
if not master.startswith("OR") or is_id not in pins.values():
    raise SystemExit(f"read data bit 0 comes from {master}, not an OR gate of the ID decode")
pin = next(p for p, n in pins.items() if n == is_id)
other = next(n for p, n in pins.items() if netlist.direction(master, p) == "input" and n != is_id)
reconnect(gate, pin, other, "read data")

# bits 1 to 3: a term joins the data that each read data register takes
for bit, term_inputs in ((1, (is_id, register_read, register_read)), (2, (is_filter, exclude[0], register_read)),
                         (3, (is_filter, exclude[1], register_read))):
    flop = netlist.instances[netlist.register(f"u_debug.hrdata[{bit}]")][1]
    name, _ = netlist.driver[flop["D"]]
    master, pins = netlist.instances[name]
    held = simulation.register_value(f"u_debug.hrdata[{bit}]")
    value = {pin: simulation.value(net) for pin, net in pins.items() if netlist.direction(master, pin) == "input"}
    if not (master.startswith("AO32") and value["A2"] == value["A3"] and value["B2"] == NOT(value["A2"])
            and value["B1"] == held):
        raise SystemExit(f"read data bit {bit}: the register's next value is not a capture or a hold")
    data = new_net(f"eco_read_data{bit}", "read data")
    new_cell(f"eco_read_data{bit}_gate", "AO32x1_ASAP7_75t_R",
             {"A1": term_inputs[0], "A2": term_inputs[1], "A3": term_inputs[2], "B1": pins["A1"], "B2": pins["A1"],
              "Y": data}, "read data")
    reconnect(name, "A1", data, "read data")

# dead gates
# the old merging gates and whatever fed only them
removed = defaultdict(list)
netlist.index()
pending = list(old_roots)
while pending:
    group, name = pending.pop()
    if name not in netlist.instances:
        continue
    master, pins = netlist.instances[name]
    outputs = [n for p, n in pins.items() if netlist.direction(master, p) == "output"]
    if any(n and (netlist.loads.get(n) or n in netlist.outputs) for n in outputs):
        continue
    if any(netlist.combinational(master, p) is None for p, n in pins.items() if netlist.direction(master, p) == "output"):
        continue
    inputs = [n for p, n in pins.items() if netlist.direction(master, p) == "input"]
    netlist.remove(name)
    edits.append(f"remove {name.lstrip(chr(92))}")
    removed[group].append(f"{name.lstrip(chr(92))} {master}")
    netlist.index()
    for net in inputs:
        if not netlist.loads.get(net) and net not in netlist.outputs and net in netlist.driver:
            pending.append((group, netlist.driver[net][0]))
netlist.index()

# check by simulation against the resynthesized revision 2
compared, differences = compare(netlist, golden, fixed, seeds=(11, 12, 13))
print(f"simulated against {args.golden}: {compared} register, gate, macro and output inputs over 3 x 1024 patterns, "
      f"{len(differences)} differ")
for line in differences[:40]:
    print("  " + line)
if differences:
    if args.differences:
        Path(args.differences).write_text("\n".join(differences) + "\n")
    raise SystemExit("the edited netlist differs from the golden netlist")

Path(args.edits).write_text("\n".join(edits) + "\n")

# scan chains: the two registers follow range0_enable
lines = Path(args.chains).read_text().splitlines()
out = []
chain_of = None
for line in lines:
    if line.startswith("chain "):
        chain_of = line
    out.append(line)
    if line.strip().startswith("register u_debug.range0_enable$"):
        clock = line.split()[-1]
        out.append(f"  register u_debug.range0_exclude$_DFFE_PP_ {clock}")
        out.append(f"  register u_debug.range1_exclude$_DFFE_PP_ {clock}")
        header = out.index(chain_of)
        words = chain_of.split()
        words[words.index("registers") + 1] = str(int(words[words.index("registers") + 1]) + 2)
        out[header] = " ".join(words)
Path(args.chains_out).write_text("\n".join(out) + "\n")

# record
with open(args.record, "w") as record:
    record.write("group,added,removed,rewired pins,new nets\n")
    for group in ["slave", "scan", "read data"] + [f"lane {lane}" for lane in range(8)]:
        record.write(f"{group},{len(added[group])},{len(removed[group])},{len(rewired[group])},{len(new_nets[group])}\n")
    record.write("\nlane,selected net,polarity,hits,template\n")
    for row in lane_plan:
        record.write(",".join(str(field) for field in row) + "\n")
    record.write("\n" + "\n".join(f"added {group}: {cell}" for group in added for cell in added[group]))
    record.write("\n" + "\n".join(f"removed {group}: {cell}" for group in removed for cell in removed[group]))
    record.write("\n" + "\n".join(f"rewired {group}: {pin}" for group in rewired for pin in rewired[group]) + "\n")
total_added = sum(len(cells) for cells in added.values())
total_removed = sum(len(cells) for cells in removed.values())
print(f"cells added {total_added}, removed {total_removed}, pins rewired {sum(len(p) for p in rewired.values())}")
