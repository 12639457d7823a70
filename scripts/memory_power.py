#!/usr/bin/env python3
"""Power of the memories and their clock gates by kind, from a sign-off run's instance list and
the activity that its power check used: Liberty power of each kind on the workload, the share of
cycles in which each memory clock pin takes an edge, and the assumed power that the locked
limits add for each memory (macro_mw) beside it. A report for the run records, not a check; it
fails when a file, a memory, a memory's assumed power or the clock's activity is missing."""
import argparse
import collections
import csv
import re
import sys
import tomllib

KINDS = [("fakeram_256x64", "tags"), ("fakeram_256x128", "records"), ("fakeregfile_128x64", "contexts"),
         ("fakeram7_64x256", "staging")]
MEMORY_CLOCK_PINS = ("clk", "rclk", "wclk")


def read_activity(path):
    """Toggle rate (transitions a second) of every pin and port that the activity file names."""
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as activity:
        for line in activity:
            match = pattern.match(line.strip())
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    return rates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="the power check's instances.tsv")
    parser.add_argument("--activity", required=True, help="the activity file that the power check read")
    parser.add_argument("--limits", required=True, help="the revision's limits, whose [power] macro_mw the sign-off adds")
    parser.add_argument("--clock", default="clk")
    arguments = parser.parse_args()

    with open(arguments.limits, "rb") as limits:
        assumed_mw = tomllib.load(limits).get("power", {}).get("macro_mw", {})
    missing_assumed = [cell for cell, _ in KINDS if cell not in assumed_mw]
    if missing_assumed:
        print("MEMORY POWER FAIL: no assumed power in %s for %s" % (arguments.limits, ", ".join(missing_assumed)))
        return 1

    rates = read_activity(arguments.activity)
    if arguments.clock not in rates or rates[arguments.clock] <= 0:
        print("MEMORY POWER FAIL: no activity for the clock %s" % arguments.clock)
        return 1
    clock_rate = rates[arguments.clock]

    rows = []
    with open(arguments.instances) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    memories = {row["instance"]: row["cell"] for row in rows if row["cell"] in assumed_mw}
    if len(memories) != 22:
        print("MEMORY POWER FAIL: %d memories in %s, not 22" % (len(memories), arguments.instances))
        return 1
    # each memory's gates stand beside its macro in the wrapper
    wrappers = {name[:-len(".u_macro")] for name in memories if name.endswith(".u_macro")}
    gate_names = {"%s.%s.u_icg" % (wrapper, gate) for wrapper in wrappers
                  for gate in ("u_clk_gate", "u_read_clk_gate", "u_write_clk_gate")}

    power = collections.defaultdict(float)
    count = collections.Counter(memories.values())
    gates_mw = 0.0
    gates = 0
    logic_mw = 0.0
    for row in rows:
        milliwatts = float(row["total_w"]) * 1e3
        if row["instance"] in memories:
            power[row["cell"]] += milliwatts
        elif row["instance"] in gate_names:
            gates_mw += milliwatts
            gates += 1
        else:
            logic_mw += milliwatts

    shares = collections.defaultdict(list)
    for name, cell in memories.items():
        for pin in MEMORY_CLOCK_PINS:
            key = "%s.%s" % (name, pin)
            if key in rates:
                shares[cell].append(rates[key] / clock_rate)
    missing = [cell for cell in assumed_mw if not shares[cell]]
    if missing:
        print("MEMORY POWER FAIL: no clock pin activity for %s" % ", ".join(missing))
        return 1

    print("%-10s %-20s %5s %5s %12s %14s %12s" % ("kind", "macro", "count", "pins", "clock_share", "liberty_mw", "assumed_mw"))
    liberty_total = 0.0
    assumed_total = 0.0
    for cell, kind in KINDS:
        share = sum(shares[cell]) / len(shares[cell])
        assumed = assumed_mw[cell] * count[cell]
        liberty_total += power[cell]
        assumed_total += assumed
        print("%-10s %-20s %5d %5d %12.3f %14.2f %12.1f" % (kind, cell, count[cell], len(shares[cell]), share, power[cell], assumed))
    print("%-10s %-20s %5d %5s %12s %14.2f" % ("gates", "memory clock gates", gates, "", "", gates_mw))
    print("%-10s %-20s %5s %5s %12s %14.2f" % ("logic", "all other cells", "", "", "", logic_mw))
    print("MEMORY POWER liberty %.2f mW (memories %.2f, their gates %.2f, other cells %.2f); assumed memory power %.1f mW"
          % (liberty_total + gates_mw + logic_mw, liberty_total, gates_mw, logic_mw, assumed_total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
