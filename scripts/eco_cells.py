#!/usr/bin/env python3
"""Count the cells that an ECO added, removed, resized or moved between two routed DEFs, and
name the spare cells whose connections it changed."""
import argparse
import re
import sys

LIMIT = 300
FILL = re.compile(r"^FILLER")
SPARE = re.compile(r"^spare_")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")


def read_components(path):
    """Master and placement of each component, by name."""
    components = {}
    declared = None
    statement = ""
    with open(path) as definition:
        inside = False
        for line in definition:
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    inside = True
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(statement.strip())
            if match is None:
                raise ValueError("%s: unparsed component %r" % (path, statement.strip()[:80]))
            name, master, rest = match.groups()
            placement = PLACEMENT.search(rest)
            if placement is None:
                raise ValueError("%s: component %s has no placement" % (path, name))
            components[name] = (master, placement.groups())
            statement = ""
        else:
            raise ValueError("%s: no complete COMPONENTS section" % path)
    if declared != len(components):
        raise ValueError("%s: %s components declared, %d read" % (path, declared, len(components)))
    return components


def read_connections(path, names):
    """Pins and nets of the named components, from the NETS section."""
    connections = {name: set() for name in names}
    declared = None
    read = 0
    with open(path) as definition:
        inside = False
        net = None
        for line in definition:
            words = line.split()
            if not inside:
                if words[:1] == ["NETS"]:
                    inside = True
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if words[:1] == ["-"]:
                net = words[1]
                read += 1
                line = line.split(None, 2)[2] if len(words) > 2 else ""
            if net is not None:
                head = line.split("+", 1)[0]
                for inst, pin in PIN.findall(head):
                    if inst in connections:
                        connections[inst].add((pin, net))
                if "+" in line or line.rstrip().endswith(";"):
                    net = None
        else:
            raise ValueError("%s: no complete NETS section" % path)
    if declared != read:
        raise ValueError("%s: %s nets declared, %d read" % (path, declared, read))
    return connections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="routed DEF of the base")
    parser.add_argument("revision", help="routed DEF of the ECO revision")
    parser.add_argument("--limit", type=int, default=LIMIT, help="most cells added, removed, resized or moved")
    parser.add_argument("--list", type=int, default=20, help="changed cells printed by name")
    parser.add_argument("--metal-only", action="store_true",
                        help="no cell or fill may be added, removed, resized or moved; the spares used are named")
    args = parser.parse_args()

    try:
        base = read_components(args.base)
        revision = read_components(args.revision)
        spares = sorted(name for name in base.keys() & revision.keys() if SPARE.match(name))
        base_pins = read_connections(args.base, spares)
        revision_pins = read_connections(args.revision, spares)
    except (OSError, ValueError) as error:
        print("ECO CELLS FAIL: %s" % error)
        return 1

    changes = {"added": [], "removed": [], "resized": [], "moved": []}
    fill = {"added": 0, "removed": 0}
    for name in revision.keys() - base.keys():
        if FILL.match(revision[name][0]):
            fill["added"] += 1
        else:
            changes["added"].append(name)
    for name in base.keys() - revision.keys():
        if FILL.match(base[name][0]):
            fill["removed"] += 1
        else:
            changes["removed"].append(name)
    for name in base.keys() & revision.keys():
        base_master, base_place = base[name]
        master, place = revision[name]
        if master != base_master:
            changes["resized"].append(name)
        elif place != base_place:
            changes["moved"].append(name)

    for kind, names in changes.items():
        print("FIGURE eco_cells_%s %d" % (kind, len(names)))
        for name in sorted(names)[:args.list]:
            print("  %s %s" % (kind, name))
    for kind, count in fill.items():
        print("FIGURE eco_fill_%s %d" % (kind, count))
    total = sum(len(names) for names in changes.values())
    print("FIGURE eco_cells_changed %d" % total)
    used = [name for name in spares if base_pins[name] != revision_pins[name]]
    print("FIGURE eco_spares %d" % len(spares))
    print("FIGURE eco_spares_used %d" % len(used))
    for name in used:
        print("  spare %s %s: %s" % (name, revision[name][0],
                                     " ".join("%s=%s" % pin for pin in sorted(revision_pins[name]))))
    if args.metal_only:
        fill_changed = sum(fill.values())
        if total or fill_changed:
            print("ECO CELLS FAIL: %d cells and %d fill cells added, removed, resized or moved; a metal-only change allows none"
                  % (total, fill_changed))
            return 1
        if not used:
            print("ECO CELLS FAIL: no spare cell changed its connections")
            return 1
        print("ECO CELLS PASS: metal-only, no cell or fill added, removed, resized or moved; %d of %d spares used"
              % (len(used), len(spares)))
        return 0
    if total > args.limit:
        print("ECO CELLS FAIL: %d cells added, removed, resized or moved, over the limit of %d" % (total, args.limit))
        return 1
    print("ECO CELLS PASS: %d cells added, removed, resized or moved, within the limit of %d" % (total, args.limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
