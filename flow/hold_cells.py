#!/usr/bin/env python3
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description="count hold repair cells by the pin that each chain ends at")
parser.add_argument("netlist")
parser.add_argument("--prefix", default="hold")
args = parser.parse_args()

text = open(args.netlist).read()
instances = re.findall(r"\n\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S)
if not instances:
    sys.exit(f"no instances read from {args.netlist}")

# connectivity
cell_of = {}
output_net = {}
loads = collections.defaultdict(list)
for cell, name, body in instances:
    cell_of[name] = cell
    for pin, connection in re.findall(r"\.(\w+)\(\s*(\{.*?\}|\\?[^\s)]+)\s*\)", body, re.S):
        # a bus pin may be joined to a concatenation of nets
        nets = re.findall(r"\\\S+|[^\s{},]+", connection)
        if pin == "Y" and name.startswith(args.prefix):
            output_net[name] = nets[0]
        elif pin != "Y":
            for net in nets:
                loads[net].append((name, pin))

# a hold cell may feed further hold cells; follow them to the pins they delay
ends_of = {}


def chain_ends(name):
    if name not in ends_of:
        ends = set()
        for load, pin in loads[output_net[name]]:
            if load in output_net:
                ends |= chain_ends(load)
            elif cell_of[load].startswith("fakeregfile"):
                ends.add("macro input")
            elif cell_of[load].startswith("SDF") and pin == "SI":
                ends.add("scan input")
            elif cell_of[load].startswith("SDF") and pin == "D":
                ends.add("register data input")
            else:
                ends.add("other gate input")
        ends_of[name] = ends
    return ends_of[name]


counts = collections.Counter()
for name in output_net:
    for end in chain_ends(name):
        counts[end] += 1

print(f"hold cells: {len(output_net)}")
unloaded = sum(1 for name in output_net if not chain_ends(name))
for end in ("register data input", "scan input", "macro input", "other gate input"):
    print(f"  in front of {end}s: {counts[end]}")
print(f"  driving no cell: {unloaded}")
