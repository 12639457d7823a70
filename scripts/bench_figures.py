#!/usr/bin/env python3
"""Judge the latency and rate figures that the bench prints, against the specification.

Each log is one bench run. The workload run prints the two intervals; every run prints the
latencies of the capsules that it timed, and the worst over all runs is judged. A run whose
last BENCH line is not BENCH PASS, a FIGURE line that does not parse, a figure printed by no
run, or an interval printed by more than one run fails the check.
"""
import re
import sys

# limits of the specification (Targets): cycles
INTERVALS = {"cmd_interval_cycles": 3.0, "cpl_interval_cycles": 2.0}
LATENCIES = {"new_latency_cycles": 9, "dup_latency_cycles": 13}
FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+(?:\.\d+)?)$")


def main(paths):
    if not paths:
        print("BENCH FIGURES FAIL: no log given")
        return 1
    failed = False
    intervals = {}
    worst = {}
    for path in paths:
        with open(path, errors="replace") as file:
            lines = file.read().splitlines()
        verdicts = [line for line in lines if line.startswith("BENCH ")]
        if not verdicts or not verdicts[-1].startswith("BENCH PASS"):
            print(f"FAIL run: {path} does not end with BENCH PASS")
            failed = True
        for line in lines:
            if not line.startswith("FIGURE"):
                continue
            match = FIGURE.match(line.strip())
            if match is None:
                print(f"FAIL unparsed: {path}: {line!r}")
                failed = True
                continue
            name, value = match.group(1), float(match.group(2))
            if name in INTERVALS:
                if name in intervals:
                    print(f"FAIL {name}: printed by {intervals[name][1]} and {path}")
                    failed = True
                intervals[name] = (value, path)
            elif name in LATENCIES:
                if name not in worst or value > worst[name][0]:
                    worst[name] = (value, path)

    for name, limit in list(INTERVALS.items()) + list(LATENCIES.items()):
        found = intervals.get(name) or worst.get(name)
        if found is None:
            print(f"FAIL {name}: printed by no run")
            failed = True
            continue
        value, path = found
        print(f"FIGURE {name} {value:g}")
        if value > limit:
            print(f"FAIL {name}: {value:g} cycles over the limit of {limit:g} ({path})")
            failed = True
        else:
            print(f"PASS {name}: {value:g} cycles within {limit:g}")
    print("BENCH FIGURES FAIL" if failed else "BENCH FIGURES PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
