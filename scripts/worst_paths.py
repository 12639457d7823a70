#!/usr/bin/env python3
"""The worst paths of OpenSTA path reports (report_checks with full paths), across their path
groups: slack, start and end point, and the first and last lines of each data path. Used for
the run records; it fails when a report is missing or holds no path."""
import argparse
import re
import sys


def paths_of(path):
    """(slack, group, start, end, data lines) of each path in a report."""
    with open(path) as report:
        text = report.read()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.match(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            continue
        lines = block.splitlines()
        header = next((i for i, line in enumerate(lines) if line.lstrip().startswith("Fanout") or line.lstrip().startswith("Delay")), 0)
        arrival = next((i for i, line in enumerate(lines) if line.strip().endswith("data arrival time")), len(lines))
        first = next((i for i in range(header + 1, arrival) if start + "/" in lines[i] or start + " (in)" in lines[i]
                      or "external delay" in lines[i]), max(arrival - 1, 0))
        data = [line.rstrip() for line in lines[first:arrival]]
        # the mode, corner and report, which name the source in a run's folder
        found.append((float(slack.group(1)), group.group(1) if group else "", start, end, data, "/".join(path.split("/")[-3:])))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--title", default="worst paths")
    parser.add_argument("--unit", default="ns", help="the reports' time unit")
    arguments = parser.parse_args()
    found = []
    for report in arguments.reports:
        try:
            paths = paths_of(report)
        except OSError as error:
            print("WORST PATHS FAIL: %s" % error)
            return 1
        if not paths:
            print("WORST PATHS FAIL: no path in %s" % report)
            return 1
        found.extend(paths)
    # a path reported in several modes counts once, at its worst, with the reports that give it
    found.sort(key=lambda entry: entry[0])
    worst = []
    sources = {}
    for entry in found:
        key = (entry[2], entry[3])
        if key not in sources:
            sources[key] = []
            worst.append(entry)
        sources[key].append(entry[5])
    scale = 1000.0 if arguments.unit == "ns" else 1.0
    print("%s (%d of %d endpoints in the reports)" % (arguments.title, min(arguments.count, len(worst)), len(worst)))
    for slack, group, start, end, data, _ in worst[:arguments.count]:
        print("  %+.1f ps  %s -> %s  (group %s; %s)" % (slack * scale, start, end, group,
                                                     ", ".join(sorted(set(sources[(start, end)])))))
        shown = data if len(data) <= 5 else data[:2] + ["        ..."] + data[-3:]
        for line in shown:
            print("      " + line.strip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
