#!/usr/bin/env python3
"""Turn output ports of a flat netlist's top module into plain wires."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()

    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"{args.netlist}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.ports:
        if port not in names:
            sys.exit(f"{args.netlist}: no port {port}")
        names.remove(port)

        # the declaration becomes a wire, so the logic that drove the port stays
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)};", rf"\1wire\2{port};", text,
                              flags=re.M)
        if count != 1:
            sys.exit(f"{args.netlist}: port {port} is no output declared once")

    new_header = header.group(0)[: header.start(1) - header.start()] + ",\n    ".join(names) + ");"
    text = text[: header.start()] + new_header + text[header.end():]
    with open(args.output, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
