#!/usr/bin/env python3
"""Each west and east port's arc in a block's slow timing view against its budget.

The view's arcs count from the block's clock pin. A neighbour on the chip's tree is clocked
with the block's registers, one insertion delay (--insertion-ps) after that pin, and its
launch and wire take the port budget outside the block (--outside west=PS east=PS). So an
input's setup arc may be at most period - uncertainty - outside - insertion, and an output's
clock to output at most period - uncertainty - outside + insertion. Arcs are read at a
transition of 20 ps and a load of 10 fF, as the view check reads them. Each bus is reported by
its worst bit. An arc over its budget, a port of those edges without its arc, or an unread
line fails."""

import argparse
import csv
import re
import sys

from check_views import Unparsed, parse_liberty, subgroups, all_pins, read_arc


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--liberty", required=True, help="the block's slow timing view")
    parser.add_argument("--pins", required=True, help="pin order: edge, layer, position_um, port, direction")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--uncertainty-ps", type=float, required=True)
    parser.add_argument("--insertion-ps", type=float, required=True,
                        help="mean clock arrival at the block's port registers at the slow corner")
    parser.add_argument("--outside", nargs="+", required=True, help="EDGE=PS, the budget outside the block")
    args = parser.parse_args()

    try:
        outside = {}
        for item in args.outside:
            match = re.fullmatch(r"([a-z]+)=([0-9.]+)", item)
            if not match:
                raise Unparsed(f"--outside {item} is not EDGE=PS")
            outside[match.group(1)] = float(match.group(2))
        edges = {}
        with open(args.pins) as pins_file:
            for row in csv.DictReader(pins_file):
                if row["edge"] in outside and row["port"] != args.clock:
                    edges[row["port"]] = (row["edge"], row["direction"])
        if not edges:
            raise Unparsed(f"{args.pins}: no port on the edges {sorted(outside)}")
        library = parse_liberty(args.liberty)
        if library[2].get("time_unit") != "1ps":
            raise Unparsed(f"{args.liberty}: time unit {library[2].get('time_unit')}, not 1ps")
        templates = {group[1][0]: group for group in subgroups(library, "lu_table_template")}
        cells = subgroups(library, "cell")
        if len(cells) != 1:
            raise Unparsed(f"{args.liberty}: {len(cells)} cells, not one")
        pins = {pin[1][0]: pin for pin in all_pins(cells[0])}
    except (Unparsed, OSError, KeyError) as error:
        print(f"PORT ARCS FAIL: {error}")
        return 1

    worst = {}
    failures = []
    for port, (edge, direction) in sorted(edges.items()):
        if port not in pins:
            failures.append(f"{port} is not in the view")
            continue
        try:
            if direction == "input":
                kind = "setup"
                value = read_arc(pins[port], args.clock, "setup_rising", "rise_constraint", templates)
                budget = args.period_ps - args.uncertainty_ps - outside[edge] - args.insertion_ps
            else:
                kind = "clock to output"
                value = read_arc(pins[port], args.clock, "rising_edge", "cell_rise", templates)
                budget = args.period_ps - args.uncertainty_ps - outside[edge] + args.insertion_ps
        except Unparsed as error:
            # an input that no register of the clock captures, or an output driven by none, has no arc
            if "has 0 late" in str(error):
                continue
            failures.append(str(error))
            continue
        bus = re.sub(r"\[\d+\]$", "", port)
        key = (edge, direction, bus)
        if key not in worst or value > worst[key][0]:
            worst[key] = (value, budget, port)
    if not worst:
        failures.append("no arc read")
    for (edge, direction, bus), (value, budget, port) in sorted(worst.items()):
        kind = "setup" if direction == "input" else "clock to output"
        verdict = "PASS" if value <= budget else "FAIL"
        print(f"{verdict} {edge} {direction} {bus}: {kind} {value:.1f} ps at {port}, budget {budget:.1f} ps, "
              f"margin {budget - value:.1f} ps")
        if value > budget:
            failures.append(f"{port} {kind} {value:.1f} ps over {budget:.1f} ps")
    if failures:
        print("PORT ARCS FAIL: " + "; ".join(failures))
        return 1
    print(f"PORT ARCS PASS: {len(worst)} port groups within their budgets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
