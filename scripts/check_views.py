#!/usr/bin/env python3
"""Check a revision's hand-off views against its routed DEF.

The LEF abstract must hold the DEF's pins, each with the same direction, layers and shapes. Each
Liberty view must hold one cell of the design with the DEF's ports, and one clock to output arc
and one setup arc must be slower at each corner than at the next, from slow to typical to fast.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import Unparsed, read_pins  # noqa: E402

CORNERS = ["slow", "typical", "fast"]

# where the arcs are read: clock and data transitions in ps, output load in fF
TRANSITION_PS = 20.0
LOAD_FF = 10.0


def read_lef(path, units):
    """Macro name, size and each pin's direction, use and shapes, in DEF units."""
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words or words[0] == "#":
                continue
            if words[0] == "MACRO":
                if macro is not None:
                    raise Unparsed(f"{path}:{number}: a second MACRO {words[1]}")
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN" and macro:
                pin = {"direction": "", "use": "SIGNAL", "shapes": set()}
                pins[words[1]] = pin
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in pins:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                x1, y1, x2, y2 = (round(float(v) * units) for v in words[1:5])
                pin["shapes"].add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif pin is not None and words[0] == "POLYGON":
                raise Unparsed(f"{path}:{number}: polygon pins are not compared")
    if macro is None or size is None:
        raise Unparsed(f"{path}: no MACRO with a SIZE")
    return macro, size, pins


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    for match in re.finditer(r'"[^"]*"|[(){};:,]|[^\s(){};:,"]+', text):
        yield match.group(0)


def parse_liberty(path):
    """Nested groups: each is (kind, arguments, attributes, subgroups)."""
    with open(path) as liberty:
        stream = list(tokens(liberty.read()))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise Unparsed(f"{path}: ends inside a group")
        position += 1
        return stream[position - 1]

    def group_body():
        attributes = {}
        groups = []
        while True:
            word = take()
            if word == "}":
                return attributes, groups
            following = take()
            if following == ":":
                value = take()
                if stream[position] == ";":
                    take()
                attributes[word] = value.strip('"')
            elif following == "(":
                arguments = []
                while True:
                    item = take()
                    if item == ")":
                        break
                    if item != ",":
                        arguments.append(item.strip('"'))
                after = stream[position] if position < len(stream) else ""
                if after == "{":
                    take()
                    inner_attributes, inner_groups = group_body()
                    groups.append((word, arguments, inner_attributes, inner_groups))
                else:
                    if after == ";":
                        take()
                    attributes.setdefault(word, arguments)
            else:
                raise Unparsed(f"{path}: unexpected '{following}' after '{word}'")

    if take() != "library" or take() != "(":
        raise Unparsed(f"{path}: no library group")
    name = take().strip('"')
    if take() != ")" or take() != "{":
        raise Unparsed(f"{path}: the library group does not open")
    attributes, groups = group_body()
    if position != len(stream):
        raise Unparsed(f"{path}: text after the library group")
    return ("library", [name], attributes, groups)


def subgroups(group, kind):
    return [child for child in group[3] if child[0] == kind]


def all_pins(group):
    found = []
    for child in group[3]:
        if child[0] == "pin":
            found.append(child)
        elif child[0] == "bus":
            found.extend(all_pins(child))
    return found


def numbers(text):
    return [float(v) for v in re.split(r"[,\s]+", text.strip()) if v]


def interpolate(axis, point):
    """Index below the point and the weight of the one above, extrapolating at the ends."""
    if len(axis) == 1:
        return 0, 0.0
    below = 0
    while below < len(axis) - 2 and axis[below + 1] < point:
        below += 1
    return below, (point - axis[below]) / (axis[below + 1] - axis[below])


def table_value(table, templates, point):
    """Value of a one- or two-dimensional table at the point given for each variable."""
    _, arguments, attributes, _ = table
    template = templates.get(arguments[0]) if arguments else None
    variables = []
    axes = []
    for index in (1, 2):
        axis = attributes.get(f"index_{index}") or (template[2].get(f"index_{index}") if template else None)
        variable = template[2].get(f"variable_{index}") if template else None
        if axis is None:
            break
        if variable is None:
            raise Unparsed(f"table {arguments} has no variable_{index}")
        axes.append(numbers(axis[0]))
        variables.append(variable)
    rows = [numbers(row) for row in attributes.get("values", [])]
    if not rows or not axes:
        raise Unparsed(f"table {arguments} has no values or index")
    if len(axes) == 1:
        rows = [[value] for value in rows[0]]
        axes.append([0.0])
        variables.append("")
    if len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows):
        raise Unparsed(f"table {arguments} does not fit its index")
    first, weight_first = interpolate(axes[0], point(variables[0]))
    second, weight_second = interpolate(axes[1], point(variables[1]) if variables[1] else 0.0)

    def at(i, j):
        return rows[min(i, len(rows) - 1)][min(j, len(rows[0]) - 1)]

    low = at(first, second) + weight_second * (at(first, second + 1) - at(first, second))
    high = at(first + 1, second) + weight_second * (at(first + 1, second + 1) - at(first + 1, second))
    return low + weight_first * (high - low)


def arc_point(variable):
    if "transition" in variable:
        return TRANSITION_PS
    if "capacitance" in variable:
        return LOAD_FF
    raise Unparsed(f"table variable {variable} is neither a transition nor a load")


def read_arc(pin, clock, timing_type, table_kind, templates):
    """Value of the late arc of this type from the clock, at the chosen transition and load."""
    late = [timing for timing in subgroups(pin, "timing")
            if timing[2].get("related_pin") == clock and timing[2].get("timing_type") == timing_type
            and "sdf_cond" not in timing[2]]
    if len(late) != 1:
        raise Unparsed(f"pin {pin[1][0]} has {len(late)} late {timing_type} arcs from {clock}")
    tables = subgroups(late[0], table_kind)
    if len(tables) != 1:
        raise Unparsed(f"pin {pin[1][0]} has no {table_kind} table in its {timing_type} arc")
    return table_value(tables[0], templates, arc_point)


def check_liberty(path, corner, design, ports, supplies, arcs, clock, failures):
    library = parse_liberty(path)
    time_unit = library[2].get("time_unit", "")
    load_unit = library[2].get("capacitive_load_unit", [])
    if time_unit != "1ps" or [v.lower() for v in load_unit] != ["1", "ff"]:
        raise Unparsed(f"{path}: units {time_unit} and {load_unit}, not 1ps and 1ff")
    cells = subgroups(library, "cell")
    if [cell[1][0] for cell in cells] != [design]:
        failures.append(f"{corner} Liberty holds the cells {[cell[1][0] for cell in cells]}, not {design} alone")
        return {}
    cell = cells[0]
    pins = {pin[1][0]: pin for pin in all_pins(cell)}
    power = {pin[1][0] for pin in subgroups(cell, "pg_pin")}
    for name in sorted(set(ports) - set(pins)):
        failures.append(f"{corner} Liberty lacks the port {name}")
    for name in sorted(set(pins) - set(ports)):
        failures.append(f"{corner} Liberty has the port {name}, which the DEF lacks")
    for name in sorted(set(ports) & set(pins)):
        if pins[name][2].get("direction") != ports[name]:
            failures.append(f"{corner} Liberty gives {name} the direction {pins[name][2].get('direction')}, "
                            f"the DEF {ports[name]}")
    if power != set(supplies):
        failures.append(f"{corner} Liberty has the supply pins {sorted(power)}, the DEF {sorted(supplies)}")
    templates = {group[1][0]: group for group in subgroups(library, "lu_table_template")}
    values = {}
    for label, port, timing_type, table_kind in arcs:
        if port not in pins:
            raise Unparsed(f"{path}: no pin {port}")
        values[label] = read_arc(pins[port], clock, timing_type, table_kind, templates)
    print(f"PASS {corner} Liberty read: cell {design}, {len(pins)} ports, supply pins {' '.join(sorted(power))}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs=3, required=True, metavar=("SLOW", "TYPICAL", "FAST"))
    parser.add_argument("--clock", required=True)
    parser.add_argument("--output-arc", required=True, help="output port whose clock to output arc is compared")
    parser.add_argument("--setup-arc", required=True, help="input port whose setup arc is compared")
    args = parser.parse_args()

    failures = []
    try:
        units, die, pins = read_pins(args.def_file)
        with open(args.def_file) as design_file:
            design = next((line.split()[1] for line in design_file if line.startswith("DESIGN ")), None)
        if design is None:
            raise Unparsed(f"{args.def_file}: no DESIGN")

        # LEF pins against the DEF's, shapes moved to the die's origin
        macro, size, lef_pins = read_lef(args.lef, units)
        if macro != design:
            failures.append(f"LEF macro {macro}, DEF design {design}")
        if size != (die[2] - die[0], die[3] - die[1]):
            failures.append(f"LEF size {size}, DEF die {die[2] - die[0]} by {die[3] - die[1]} units")
        for name in sorted(set(pins) - set(lef_pins)):
            failures.append(f"LEF lacks the pin {name}")
        for name in sorted(set(lef_pins) - set(pins)):
            failures.append(f"LEF has the pin {name}, which the DEF lacks")
        compared = 0
        for name in sorted(set(pins) & set(lef_pins)):
            def_pin = pins[name]
            lef_pin = lef_pins[name]
            if def_pin["shapes"] is None:
                failures.append(f"DEF pin {name} is not placed")
                continue
            shapes = {(layer, x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1])
                      for layer, x1, y1, x2, y2 in def_pin["shapes"]}
            if def_pin["direction"] != lef_pin["direction"] or def_pin["use"] != lef_pin["use"]:
                failures.append(f"pin {name} is {lef_pin['direction']} {lef_pin['use']} in the LEF, "
                                f"{def_pin['direction']} {def_pin['use']} in the DEF")
            elif shapes != lef_pin["shapes"]:
                moved = sorted(shapes ^ lef_pin["shapes"])[0]
                failures.append(f"pin {name} differs in shape between LEF and DEF, first at {moved[0]} "
                                f"({moved[1] / units:.3f}, {moved[2] / units:.3f})")
            else:
                compared += 1
        print(f"FIGURE lef_pins {len(lef_pins)} def_pins {len(pins)} equal {compared}")

        # Liberty views, corner by corner
        supplies = [name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")]
        ports = {name: pin["direction"].lower() for name, pin in pins.items() if name not in supplies}
        arcs = [
            (f"clock_to_output_ps {args.output_arc}", args.output_arc, "rising_edge", "cell_rise"),
            (f"setup_ps {args.setup_arc}", args.setup_arc, "setup_rising", "rise_constraint"),
        ]
        values = {}
        for corner, path in zip(CORNERS, args.liberty):
            values[corner] = check_liberty(path, corner, design, ports, supplies, arcs, args.clock, failures)
    except (Unparsed, OSError, ValueError, IndexError, StopIteration) as error:
        print(f"FAIL unparsed: {error}")
        print("VIEWS FAIL")
        return 1

    for label, *_ in arcs:
        if not all(label in values[corner] for corner in CORNERS):
            continue
        figures = [values[corner][label] for corner in CORNERS]
        print(f"FIGURE {label} " + " ".join(f"{corner} {value:.1f}" for corner, value in zip(CORNERS, figures)))
        for (corner, value), (next_corner, next_value) in zip(zip(CORNERS, figures), zip(CORNERS[1:], figures[1:])):
            if not value > next_value:
                failures.append(f"{label} at {corner} ({value:.1f}) is not above {next_corner} ({next_value:.1f})")
    print(f"(arcs read at {TRANSITION_PS:g} ps transition and {LOAD_FF:g} fF load)")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"VIEWS FAIL: {len(failures)} faults")
        return 1
    print(f"PASS LEF pins equal the DEF's, each Liberty holds the DEF's ports, arcs slow > typical > fast")
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
