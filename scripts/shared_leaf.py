#!/usr/bin/env python3
"""Check that the late change's event register and the decision registers that it rewires
share one clock leaf in a gate-level netlist: every register named by SHARED_LEAF_REGISTERS in
the flow settings is found once, and all their clock pins are on one net that a buffer drives.
A missing register, a second net, or a leaf net driven by anything but a buffer fails."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)")


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def name_of(token):
    return token[1:].strip() if token.startswith("\\") else token.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    registers = read_config(args.config).get("SHARED_LEAF_REGISTERS", "").split()
    if not registers:
        print("SHARED LEAF FAIL: SHARED_LEAF_REGISTERS is not set in %s" % args.config)
        return 1
    with open(args.netlist) as netlist:
        text = netlist.read()

    cells = {}
    drivers = {}
    for cell, instance, body in INSTANCE.findall(text):
        name = name_of(instance)
        pins = {pin: name_of(net) for pin, net in CONNECTION.findall(body)}
        cells[name] = (cell, pins)
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers.setdefault(pins[pin], []).append(name)
    if not cells:
        print("SHARED LEAF FAIL: no instance read from %s" % args.netlist)
        return 1

    failures = []
    nets = {}
    for register in registers:
        pattern = re.compile("^" + re.escape(register) + r"(\$.*)?$")
        found = [name for name, (cell, pins) in cells.items() if pattern.match(name) and "CLK" in pins]
        if len(found) != 1:
            failures.append("%s matches %d clocked instances" % (register, len(found)))
            continue
        net = cells[found[0]][1]["CLK"]
        nets.setdefault(net, []).append(found[0])
        print("REGISTER %s (%s): clock net %s" % (found[0], cells[found[0]][0], net))
    if len(nets) > 1:
        failures.append("the registers are on %d clock nets: %s" % (len(nets), ", ".join(
            "%s (%s)" % (net, " ".join(members)) for net, members in sorted(nets.items()))))
    for net in nets:
        source = drivers.get(net, [])
        if len(source) != 1 or not cells[source[0]][0].startswith("BUF"):
            failures.append("clock net %s is driven by %s, not by one buffer" % (
                net, ", ".join("%s (%s)" % (name, cells[name][0]) for name in source) or "nothing"))
        else:
            print("LEAF %s driven by %s (%s)" % (net, source[0], cells[source[0]][0]))
    if failures:
        print("SHARED LEAF FAIL: " + "; ".join(failures))
        return 1
    print("SHARED LEAF PASS: %d registers on one leaf" % len(registers))
    return 0


if __name__ == "__main__":
    sys.exit(main())
