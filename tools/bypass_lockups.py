#!/usr/bin/env python3
import collections
import re
import sys


def main():
    source, target, pattern = sys.argv[1:]
    text = open(source).read()
    instance = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\(([^;]*)\);", re.M)
    pins_of = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    latch_name = re.compile(pattern)

    loads = collections.defaultdict(list)
    latches = []
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        pins = dict(pins_of.findall(body))
        output = pins.get("Y")
        for pin, net in pins.items():
            if pin not in ("Y", "Q", "QN", "GCLK", "H", "L"):
                loads[net].append((cell, pin, output))
        if re.match(r"(DLL|DHL)x", cell) and latch_name.fullmatch(name):
            latches.append((name, pins))

    # a lockup latch may drive scan inputs alone, through buffers, or the bypass would hide a functional change
    for name, pins in latches:
        nets = [pins["Q"]]
        while nets:
            for cell, pin, output in loads[nets.pop()]:
                if re.match(r"(BUF|HB)", cell) and output:
                    nets.append(output)
                elif pin != "SI":
                    sys.exit(f"lockup latch {name} drives {cell} pin {pin}")

    def bypass(match):
        cell, name, body = match.groups()
        if not (re.match(r"(DLL|DHL)x", cell) and latch_name.fullmatch(name)):
            return match.group(0)
        pins = dict(pins_of.findall(body))
        return f" assign {pins['Q']} = {pins['D']};"

    text = instance.sub(bypass, text)
    open(target, "w").write(text)
    print(f"{len(latches)} lockup latches bypassed")


if __name__ == "__main__":
    main()
