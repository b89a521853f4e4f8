#!/usr/bin/env python3
"""Turns output ports of a flat Verilog netlist into wires."""
import re
import sys


def main():
    source, target, module, *ports = sys.argv[1:]
    text = open(source).read()
    head = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
    if not head:
        sys.exit(f"no module {module} in {source}")
    names = [name.strip() for name in head.group(1).split(",")]
    kept = [name for name in names if name.split("[")[0] not in ports]
    if len(kept) == len(names):
        sys.exit(f"none of {ports} is a port of {module}")
    text = text[:head.start(1)] + ", ".join(kept) + text[head.end(1):]
    for port in ports:
        text, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", text)
        if count != 1:
            sys.exit(f"found {count} declarations of output {port}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
