#!/usr/bin/env python3
import re
import sys


def main():
    source, target, top, *ports = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"module {top} not found in {source}")
    names = header.group(1)
    for port in ports:
        names, count = re.subn(r"\s*,\s*\\?" + re.escape(port) + r"\b\s*(?=,|$)|\\?" + re.escape(port) + r"\b\s*,", "", names, count=1)
        if not count:
            sys.exit(f"port {port} not found in the header of {top}")
    body = text[header.end():]
    for port in ports:
        body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)\\?" + re.escape(port) + r"\b", r"wire\1" + port, body, count=1)
        if not count:
            sys.exit(f"output {port} not declared in {top}")
    open(target, "w").write(text[:header.start(1)] + names + text[header.end(1):header.end()] + body)


if __name__ == "__main__":
    main()
