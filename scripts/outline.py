#!/usr/bin/env python3
"""Measure the outline of a placed or routed DEF and hold it to the specification's shape and utilization."""
import argparse
import glob
import os
import re
import sys

ASPECT_RANGE = (1.4, 1.6)
UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE_PCT = 3.0


def read_lefs(paths):
    """Sizes of sites and macros, and the class of each macro."""
    sites, sizes, classes = {}, {}, {}
    for path in paths:
        kind, name = None, None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] in ("SITE", "MACRO") and len(words) == 2:
                    kind, name = words
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    kind, name = None, None
                elif kind and words[0] == "SIZE" and len(words) >= 4:
                    (sites if kind == "SITE" else sizes)[name] = (float(words[1]), float(words[3]))
                elif kind == "MACRO" and words[0] == "CLASS":
                    classes[name] = " ".join(words[1:])
    return sites, sizes, classes


def read_def(path):
    """Units, die box, rows and component masters; stops after the components."""
    units, die, rows, masters = None, None, [], []
    statement = ""
    in_components = False
    with open(path) as design:
        for line in design:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    return units, die, rows, masters
                statement += line
                if ";" in line:
                    words = statement.split()
                    if len(words) < 3 or words[0] != "-":
                        raise ValueError("component statement %r" % statement.strip()[:80])
                    masters.append(words[2])
                    statement = ""
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 4 and len({x for x, _ in points}) == 2 and len({y for _, y in points}) == 2:
                    points = [min(points), max(points)]
                if len(points) != 2:
                    raise ValueError("DIEAREA is not a rectangle: %s" % line.strip())
                die = points
            elif line.startswith("ROW "):
                match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
                if not match:
                    raise ValueError("row %r" % line.strip())
                site, x, y, across, up, step_x, step_y = match.groups()
                rows.append((site, float(x), float(y), int(across), int(up), float(step_x), float(step_y)))
            elif line.startswith("COMPONENTS"):
                in_components = True
    raise ValueError("no COMPONENTS section ending in END COMPONENTS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef"))
    arguments = parser.parse_args()

    # cell and macro views
    lefs = sorted(glob.glob(os.path.join(arguments.lef_dir, "asap7sc7p5t_28_*.lef")) + glob.glob(os.path.join(arguments.lef_dir, "fake*.lef")))
    sites, sizes, classes = read_lefs(lefs)
    if not sites or not sizes:
        print("FAIL: no site or cell sizes in the LEF files of %s" % arguments.lef_dir)
        print("OUTLINE FAIL: no LEF")
        return 1

    # outline, rows and components
    try:
        units, die, rows, masters = read_def(arguments.def_file)
        if units is None or die is None or not rows or not masters:
            raise ValueError("missing %s" % ", ".join(name for name, value in
                             (("UNITS", units), ("DIEAREA", die), ("ROW", rows), ("COMPONENTS", masters)) if not value))
        unknown = sorted({master for master in masters if master not in sizes})
        if unknown:
            raise ValueError("%d masters without a LEF size, such as %s" % (len(unknown), unknown[0]))
        missing_sites = sorted({row[0] for row in rows if row[0] not in sites})
        if missing_sites:
            raise ValueError("rows of unknown site %s" % missing_sites[0])
    except (OSError, ValueError, IndexError) as error:
        print("FAIL: cannot read %s: %s" % (arguments.def_file, error))
        print("OUTLINE FAIL: unparsed input")
        return 1

    # the core is the box around the rows
    boxes = []
    for site, x, y, across, up, step_x, step_y in rows:
        width, height = sites[site]
        boxes.append((x / units, y / units,
                      x / units + (across - 1) * step_x / units + width,
                      y / units + (up - 1) * step_y / units + height))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    die_width = (die[1][0] - die[0][0]) / units
    die_height = (die[1][1] - die[0][1]) / units

    # standard cells with taps, and macros; fill and decap cells are left out
    cell_area, macro_area = 0.0, 0.0
    for master in masters:
        area = sizes[master][0] * sizes[master][1]
        kind = classes.get(master, "")
        if kind.startswith("BLOCK"):
            macro_area += area
        elif not kind.endswith("SPACER"):
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    aspect = die_height / die_width

    print("die %.3f x %.3f um, core %.3f x %.3f um (height/width %.3f)" % (die_width, die_height, core_width, core_height, core_height / core_width))
    print("cells and taps %.1f um2, macros %.1f um2, core %.1f um2" % (cell_area, macro_area, core_width * core_height))
    print("FIGURE core_width_um %.3f" % core_width)
    print("FIGURE core_height_um %.3f" % core_height)
    print("FIGURE die_area_um2 %.1f" % (die_width * die_height))
    print("FIGURE aspect %.3f" % aspect)
    print("FIGURE utilization_pct %.2f" % utilization)

    failures = []
    if core[0] < die[0][0] / units or core[1] < die[0][1] / units or core[2] > die[1][0] / units or core[3] > die[1][1] / units:
        print("FAIL core: rows reach outside the die")
        failures.append("core")
    low, high = ASPECT_RANGE
    if low <= aspect <= high:
        print("PASS aspect: die height/width %.3f within %.1f to %.1f, taller than wide" % (aspect, low, high))
    else:
        print("FAIL aspect: die height/width %.3f outside %.1f to %.1f" % (aspect, low, high))
        failures.append("aspect")
    if abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT:
        print("PASS utilization: %.2f%% within %.0f%% +-%.0f" % (utilization, UTILIZATION_PCT, UTILIZATION_TOLERANCE_PCT))
    else:
        print("FAIL utilization: %.2f%% outside %.0f%% +-%.0f" % (utilization, UTILIZATION_PCT, UTILIZATION_TOLERANCE_PCT))
        failures.append("utilization")
    print("OUTLINE %s" % ("FAIL: " + ", ".join(failures) if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
