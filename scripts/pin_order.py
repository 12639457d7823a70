#!/usr/bin/env python3
"""Write the pin order of a routed DEF as a table of edge, layer, position and port.

Every signal port must lie on the edge that the specification gives its interface, and every
bus must run in bit order along its edge. The table is written only when all ports pass.
"""
import argparse
import fnmatch
import os
import re
import sys

EDGES = {
    "west": ["cap_in_*", "rsp_out_*"],
    "east": ["cmd_out_*", "cpl_in_*"],
    "north": ["reg_*", "clk", "rst_n", "scan_*"],
}

# order of the table, each edge read along its own axis
EDGE_ORDER = ["west", "north", "east", "south"]

# rotation of a pin's shapes by its orientation
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Unparsed(Exception):
    pass


def read_pins(path):
    """Die box in DEF units, units per micron, and each pin's direction, use and shapes."""
    units = None
    die = None
    pins_text = []
    in_pins = False
    with open(path) as design:
        for line in design:
            if in_pins:
                if line.startswith("END PINS"):
                    break
                pins_text.append(line)
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(corners) != 2:
                    raise Unparsed(f"DIEAREA is no rectangle: {line.strip()}")
                (x1, y1), (x2, y2) = [(int(x), int(y)) for x, y in corners]
                die = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            elif re.match(r"PINS \d+ ;", line):
                in_pins = True
                count = int(line.split()[1])
    if units is None or die is None or not in_pins:
        raise Unparsed(f"{path} has no UNITS, DIEAREA or PINS section")

    pins = {}
    for statement in "".join(pins_text).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("-"):
            raise Unparsed(f"a pin that opens with no dash: {statement[:80]}")
        name = statement.split()[1].replace("\\", "")
        pins[name] = {"text": statement}
    if len(pins) != count:
        raise Unparsed(f"{path} declares {count} pins and holds {len(pins)}")

    for name, pin in pins.items():
        text = pin.pop("text")
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", text)
        use = re.search(r"\+\s*USE\s+(\S+)", text)
        pin["direction"] = direction.group(1) if direction else ""
        pin["use"] = use.group(1) if use else "SIGNAL"
        pin["shapes"] = []
        # each port: its shapes, then its placement
        for port in re.split(r"\+\s*PORT\b", text)[1:] or [text]:
            shapes = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)?"
                                r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            placed = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            if not shapes or not placed:
                pin["shapes"] = None
                break
            origin_x, origin_y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            if orient not in ORIENT:
                raise Unparsed(f"{name} has the orientation {orient}")
            for layer, *numbers in shapes:
                x1, y1, x2, y2 = (int(v) for v in numbers)
                ax, ay = ORIENT[orient](x1, y1)
                bx, by = ORIENT[orient](x2, y2)
                pin["shapes"].append((layer, origin_x + min(ax, bx), origin_y + min(ay, by),
                                      origin_x + max(ax, bx), origin_y + max(ay, by)))
    return units, die, pins


def edge_of(shape, die):
    """The die edges that a shape touches."""
    _, x1, y1, x2, y2 = shape
    touched = []
    if x1 <= die[0]:
        touched.append("west")
    if x2 >= die[2]:
        touched.append("east")
    if y2 >= die[3]:
        touched.append("north")
    if y1 <= die[1]:
        touched.append("south")
    return touched


def specified_edges(name):
    return [edge for edge, patterns in EDGES.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--table", help="CSV table to write when every port passes")
    args = parser.parse_args()

    try:
        units, die, pins = read_pins(args.def_file)
    except (Unparsed, OSError, ValueError) as error:
        print(f"FAIL unparsed: {error}")
        print("PIN ORDER FAIL")
        return 1
    failures = []
    rows = []
    supplies = []
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(name)
            continue
        if not pin["shapes"]:
            failures.append(f"{name} is not placed or has no shape")
            continue
        edges = sorted({edge for shape in pin["shapes"] for edge in edge_of(shape, die)})
        if len(edges) != 1:
            where = "off every edge" if not edges else "on the edges " + " and ".join(edges)
            failures.append(f"{name} is {where}")
            continue
        edge = edges[0]
        wanted = specified_edges(name)
        if len(wanted) != 1:
            failures.append(f"{name} belongs to no interface of the specification" if not wanted
                            else f"{name} matches the interfaces of " + " and ".join(wanted))
        elif wanted[0] != edge:
            failures.append(f"{name} on the {edge} edge, specified on the {wanted[0]}")
        layers = sorted({shape[0] for shape in pin["shapes"]})
        # centre along the edge: y on west and east, x on north and south
        if edge in ("west", "east"):
            low = min(shape[2] for shape in pin["shapes"])
            high = max(shape[4] for shape in pin["shapes"])
        else:
            low = min(shape[1] for shape in pin["shapes"])
            high = max(shape[3] for shape in pin["shapes"])
        rows.append((edge, "/".join(layers), (low + high) / 2 / units, name, pin["direction"].lower()))

    signals = [name for name in pins if name not in supplies]
    for patterns in EDGES.values():
        for pattern in patterns:
            if not any(fnmatch.fnmatchcase(name, pattern) for name in signals):
                failures.append(f"no port matches {pattern}")

    # buses in bit order along their edge
    buses = {}
    for edge, _, position, name, _ in rows:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), position, edge))
    for bus, bits in sorted(buses.items()):
        bits.sort()
        if len({edge for _, _, edge in bits}) > 1:
            failures.append(f"{bus} is split over the edges " + " and ".join(sorted({e for _, _, e in bits})))
            continue
        for (bit, position, _), (next_bit, next_position, _) in zip(bits, bits[1:]):
            if next_position <= position:
                failures.append(f"{bus}[{next_bit}] at {next_position:.3f} um is not past {bus}[{bit}] at {position:.3f} um")

    rows.sort(key=lambda row: (EDGE_ORDER.index(row[0]), row[2], row[3]))
    for edge in EDGE_ORDER:
        on_edge = [row for row in rows if row[0] == edge]
        if on_edge:
            print(f"EDGE {edge}: {len(on_edge)} ports, {on_edge[0][2]:.3f} to {on_edge[-1][2]:.3f} um, "
                  f"layers {' '.join(sorted({row[1] for row in on_edge}))}")
    # each bus or scalar port in the order of the table
    groups = {}
    for edge, layer, position, name, _ in rows:
        group = groups.setdefault((edge, re.sub(r"\[\d+\]$", "", name)), [0, position, position, set()])
        group[0] += 1
        group[2] = position
        group[3].add(layer)
    for (edge, name), (count, first, last, layers) in groups.items():
        print(f"GROUP {edge} {name} {count} {first:.3f} {last:.3f} {'/'.join(sorted(layers))}")
    print(f"SUPPLY {' '.join(supplies) if supplies else 'none'}: area pins, no edge")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"PIN ORDER FAIL: {len(failures)} faults in {len(rows)} ports")
        return 1

    if args.table:
        partial = args.table + ".part"
        with open(partial, "w") as table:
            table.write("edge,layer,position_um,port,direction\n")
            for edge, layer, position, name, direction in rows:
                table.write(f"{edge},{layer},{position:.3f},{name},{direction}\n")
        os.replace(partial, args.table)
    print(f"PIN ORDER PASS: {len(rows)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
