#!/usr/bin/env python3
"""Write a design description whose files lie under another folder of the project."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--prefix", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as file:
    design = json.load(file)


def moved(path):
    return f"{args.prefix.rstrip('/')}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
design["model"] = moved(design["model"])
if design.get("flow") and design["flow"].get("sdc"):
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

with open(args.out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
