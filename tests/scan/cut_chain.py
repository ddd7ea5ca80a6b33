#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chain_file")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    arguments = parser.parse_args()

    registers = []
    current = None
    for line in open(arguments.chain_file):
        fields = line.split()
        if fields[0] == "chain":
            current = int(fields[1])
        elif current == arguments.chain and fields[0] == "register":
            registers.append(fields[1])
    if not registers:
        sys.exit(f"chain {arguments.chain} not found in {arguments.chain_file}")

    # the middle register of the chain takes a constant scan input
    name = registers[len(registers) // 2].replace("\\", "")
    text = open(arguments.netlist).read()
    instance = re.compile(r"(\s\\?" + re.escape(name) + r"\s+\([^;]*?\.SI\()([^()]*)(\))")
    text, count = instance.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        sys.exit(f"register {name} not found in {arguments.netlist}")
    open(arguments.output, "w").write(text)
    print(f"chain {arguments.chain} cut at {name}, register {len(registers) // 2} of {len(registers)}")


if __name__ == "__main__":
    main()
