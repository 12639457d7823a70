#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""
import argparse
import fnmatch
import os
import re
import sys

EDGES = [
    ("west", ["cap_in_*", "rsp_out_*"]),
    ("east", ["cmd_out_*", "cpl_in_*"]),
    ("north", ["reg_*", "clk", "rst_n", "scan_*"]),
]
ORIENTATIONS = {"N": "R0", "FN": "MY"}
SUPPLY_WIRE_LAYERS = {"M1", "M2", "M8", "M9"}
METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
# the memories' clock pins, by their names in the memory LEFs
MEMORY_CLOCK_PINS = ("clk", "rclk", "wclk")


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    sizes = {}
    classes = {}
    outputs = {}
    pin_centres = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs[macro] = set()
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif macro and pin and words[0] == "RECT" and (macro, pin) not in pin_centres:
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    pin_centres[(macro, pin)] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes, outputs, pin_centres


def sections(path):
    found = {}
    with open(path) as design:
        text = design.read()
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    found["header"] = text[: text.find("COMPONENTS")]
    return found


def statements(text):
    return [part.strip() for part in text.split(";") if part.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()

    settings = read_config(arguments.config)
    lef_dir = os.path.join(arguments.platform, "lef")
    lefs = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
            if name.startswith("asap7sc7p5t_28_") or name.startswith("fake")]
    sizes, classes, outputs, pin_centres = read_lefs(lefs)
    parts = sections(arguments.def_file)
    failures = []

    def judge(name, passed, text):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, text))
        if not passed:
            failures.append(name)

    # outline and rows
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", parts["header"]).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", parts["header"]).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0 ;", parts["header"], re.M):
        site, x, y, count, step = match.groups()
        x, y = float(x) / units, float(y) / units
        rows.append((x, y, x + int(count) * float(step) / units, y + sizes.get(site, (0, 0.27))[1]))
    if not rows:
        judge("rows", False, "the DEF has no rows")
        return 1
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # components
    cells = []
    macros = []
    for statement in statements(parts["COMPONENTS"]):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if not match:
            judge("placed", False, "component not placed: %s" % statement.split()[1])
            continue
        name, master, _, x, y, orient = match.groups()
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height)
        entry = (unescape(name), master, orient, box)
        (macros if classes.get(master, "").startswith("BLOCK") else cells).append(entry)

    # utilization, taps and macros included
    cell_area = sum((c[3][2] - c[3][0]) * (c[3][3] - c[3][1]) for c in cells)
    macro_area = sum((m[3][2] - m[3][0]) * (m[3][3] - m[3][1]) for m in macros)
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    target = float(settings["FLOORPLAN_UTILIZATION"])
    print("FIGURE utilization_pct %.2f" % utilization)
    judge("utilization", abs(utilization - target) <= 3.0, "%.1f%% against %.0f%% +-3" % (utilization, target))

    # aspect, taller than wide
    low, high = (float(value) for value in settings["FLOORPLAN_ASPECT"].split())
    aspect = core_height / core_width
    print("FIGURE aspect %.3f" % aspect)
    judge("aspect", low <= aspect <= high, "core %.2f x %.2f um, height/width %.3f within %.1f..%.1f" % (core_width, core_height, aspect, low, high))

    # macros: orientation, inside the core, no overlap
    judge("macro_count", len(macros) == 22, "%d macros" % len(macros))
    turned = [m[0] for m in macros if m[2] not in ORIENTATIONS]
    judge("macro_orientation", not turned, "R0 or MY only" + (": %s turned" % ", ".join(turned) if turned else ""))
    outside = [m[0] for m in macros if m[3][0] < core[0] - 1e-6 or m[3][1] < core[1] - 1e-6 or m[3][2] > core[2] + 1e-6 or m[3][3] > core[3] + 1e-6]
    judge("macro_inside", not outside, "inside the core" + (": %s outside" % ", ".join(outside) if outside else ""))
    overlaps = [(a[0], b[0]) for i, a in enumerate(macros) for b in macros[i + 1:]
                if a[3][0] < b[3][2] - 1e-6 and b[3][0] < a[3][2] - 1e-6 and a[3][1] < b[3][3] - 1e-6 and b[3][1] < a[3][3] - 1e-6]
    judge("macro_overlap", not overlaps, "%d overlapping pairs" % len(overlaps))

    # keep-outs: no row and no cell within the halo of a macro
    halo = float(settings["MACRO_HALO"]) - 0.01
    intruders = []
    for macro in macros:
        x0, y0, x1, y1 = macro[3][0] - halo, macro[3][1] - halo, macro[3][2] + halo, macro[3][3] + halo
        for row in rows:
            if row[0] < x1 and x0 < row[2] and row[1] < y1 and y0 < row[3]:
                intruders.append("row at %.2f,%.2f near %s" % (row[0], row[1], macro[0]))
                break
        for cell in cells:
            box = cell[3]
            if box[0] < x1 and x0 < box[2] and box[1] < y1 and y0 < box[3]:
                intruders.append("%s near %s" % (cell[0], macro[0]))
                break
    judge("keep_out", not intruders, "%.1f um around each macro" % (halo + 0.01) + (": %s" % "; ".join(intruders[:5]) if intruders else ""))

    # pins on their stated edges, buses in bit order
    pins = {}
    for statement in statements(parts["PINS"]):
        name = unescape(statement.split()[1])
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement:
            continue
        if not placed:
            pins[name] = None
            continue
        x, y = float(placed.group(1)) / units, float(placed.group(2)) / units
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        pins[name] = (min(distances, key=distances.get), x, y)
    misplaced = []
    for name, place in sorted(pins.items()):
        wanted = [edge for edge, patterns in EDGES if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if place is None:
            misplaced.append("%s unplaced" % name)
        elif not wanted:
            misplaced.append("%s has no stated edge" % name)
        elif place[0] != wanted[0]:
            misplaced.append("%s on the %s edge, not %s" % (name, place[0], wanted[0]))
    judge("pin_edges", not misplaced and pins, "%d pins" % len(pins) + (": %s" % "; ".join(misplaced[:8]) if misplaced else ""))
    buses = {}
    for name, place in pins.items():
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match and place:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), place))
    unordered = []
    for bus, bits in sorted(buses.items()):
        bits.sort()
        along = [place[2] if place[0] in ("west", "east") else place[1] for _, place in bits]
        if along != sorted(along):
            unordered.append(bus)
    judge("pin_order", not unordered, "%d buses in bit order" % len(buses) + (": %s out of order" % ", ".join(unordered) if unordered else ""))

    # routing layers: settings, supply wires only on the rails and the mesh
    judge("signal_layers", settings.get("MAX_ROUTING_LAYER") == "M7", "MAX_ROUTING_LAYER %s" % settings.get("MAX_ROUTING_LAYER"))
    judge("supply_layers", settings.get("TOP_SUPPLY_LAYER") == "M9", "TOP_SUPPLY_LAYER %s" % settings.get("TOP_SUPPLY_LAYER"))
    strap_layers = set()
    segment = r"(?:ROUTED|NEW)\s+(\S+)\s+\d+\s+\+\s+SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)"
    for layer, x0, y0, x1, y1 in re.findall(segment, parts["SPECIALNETS"]):
        length = abs(float(x0 if x1 == "*" else x1) - float(x0)) + abs(float(y0 if y1 == "*" else y1) - float(y0))
        if layer in SUPPLY_WIRE_LAYERS or length > 1.0 * units:
            strap_layers.add(layer)
    judge("supply_wires", strap_layers and strap_layers <= SUPPLY_WIRE_LAYERS, "supply wires over 1 um long on %s" % ", ".join(sorted(strap_layers)))
    signal_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", parts["NETS"]))
    too_high = [layer for layer in signal_layers if layer in METALS and METALS.index(layer) > METALS.index("M7")]
    judge("signal_wires", not too_high, "signal wires on %s" % (", ".join(sorted(signal_layers)) or "no layer yet"))

    # scan chains, traced from each scan input through buffers and QN to SI
    connections = {}
    net_pins = {}
    for statement in statements(parts["NETS"]):
        net = statement.split()[1]
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        net_pins[net] = [(unescape(inst), pin) for inst, pin in members]
        for member in net_pins[net]:
            connections[member] = net
    masters = {c[0]: c[1] for c in cells}
    chains = int(settings["SCAN_CHAINS"])
    sync_patterns = settings.get("SCAN_SYNC_PATTERNS", "").split()

    def loads(net):
        return [(inst, pin) for inst, pin in net_pins.get(net, []) if inst != "PIN" and pin not in outputs.get(masters.get(inst, ""), ())]

    def fanout(net):
        """Scan inputs and ports that a net reaches through buffers and inverters."""
        found, nets, seen = [], [net], set()
        while nets:
            current = nets.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            found.extend(member for member in net_pins.get(current, []) if member[0] == "PIN")
            for inst, pin in loads(current):
                if pin == "SI":
                    found.append((inst, pin))
                elif re.match(r"^(BUF|HB|INV|CKINV)", masters.get(inst, "")):
                    nets.append(connections.get((inst, "Y")))
        return found

    def driver(net):
        for inst, pin in net_pins.get(net, []):
            if inst == "PIN" or pin in outputs.get(masters.get(inst, ""), ()):
                return inst, pin
        return None, None

    def clock_port(flop):
        net = connections.get((flop, "CLK"))
        for _ in range(64):
            inst, pin = driver(net)
            if inst is None:
                return None
            if inst == "PIN":
                return pin
            master = masters.get(inst, "")
            if master.startswith("ICG"):
                net = connections.get((inst, "CLK"))
            elif re.match(r"^(BUF|HB|INV|CKINV)", master):
                net = connections.get((inst, "A"))
            else:
                return None
        return None

    scan_flops = {c[0] for c in cells if c[1].startswith("SDF")}
    stitched = set()
    broken = []
    for index in range(chains):
        reached = fanout(connections.get(("PIN", "scan_in[%d]" % index)))
        members = []
        while True:
            inputs = [member for member in reached if member[1] == "SI"]
            if len(inputs) != 1:
                break
            flop = inputs[0][0]
            if flop in stitched or flop in members:
                broken.append("chain %d loops at %s" % (index, flop))
                break
            members.append(flop)
            reached = fanout(connections.get((flop, "QN")))
        if not members:
            broken.append("chain %d: scan_in[%d] reaches no scan flop" % (index, index))
            continue
        if ("PIN", "scan_out[%d]" % index) not in reached:
            broken.append("chain %d: %s does not drive scan_out[%d]" % (index, members[-1], index))
        clocks = {clock_port(flop) for flop in members}
        if len(clocks) != 1 or None in clocks:
            broken.append("chain %d mixes clocks %s" % (index, ", ".join(sorted(str(c) for c in clocks))))
        if any(fnmatch.fnmatchcase(members[-1], p) for p in sync_patterns):
            broken.append("chain %d ends on synchronizer stage %s" % (index, members[-1]))
        stitched.update(members)
        print("FIGURE scan_chain_%d_flops %d %s" % (index, len(members), "/".join(sorted(str(c) for c in clocks))))
    left_out = scan_flops - stitched
    if left_out:
        broken.append("%d scan flops on no chain, such as %s" % (len(left_out), sorted(left_out)[0]))
    plain = [c[0] for c in cells if re.match(r"^(DFF|DHL|DLL|ASYNC)", c[1])]
    if plain:
        broken.append("%d flops without scan, such as %s" % (len(plain), plain[0]))
    judge("scan_chains", not broken and scan_flops, "%d chains over %d of %d scan flops" % (chains, len(stitched), len(scan_flops)) + (": %s" % "; ".join(broken[:6]) if broken else ""))

    # memory clock gates: each memory clock pin driven by its own clock gate of at least the
    # stated drive, alone on the gated net and within the stated reach of the pin
    minimum_drive = int(settings["MEMORY_CLOCK_GATE_MIN_DRIVE"])
    reach = float(settings["MEMORY_CLOCK_GATE_REACH_UM"])
    boxes = {c[0]: c[3] for c in cells}
    gate_faults = []
    gate_count = 0
    farthest = 0.0
    for name, master, orient, box in macros:
        width = sizes[master][0]
        for pin in MEMORY_CLOCK_PINS:
            if (master, pin) not in pin_centres:
                continue
            px, py = pin_centres[(master, pin)]
            pin_x = box[0] + (width - px if orient == "FN" else px)
            pin_y = box[1] + py
            net = connections.get((name, pin))
            inst, _ = driver(net) if net else (None, None)
            gate_master = masters.get(inst, "")
            drive = re.match(r"^ICGx(\d+)", gate_master)
            if inst is None or inst == "PIN" or not drive:
                gate_faults.append("%s/%s not driven by a clock gate" % (name, pin))
                continue
            gate_count += 1
            if int(drive.group(1)) < minimum_drive:
                gate_faults.append("%s of %s/%s is %s, weaker than ICGx%d" % (inst, name, pin, gate_master, minimum_drive))
            others = [member for member in net_pins.get(net, []) if member not in ((inst, "GCLK"), (name, pin))]
            if others:
                gate_faults.append("%s also drives %s" % (inst, "/".join(others[0])))
            gate_box = boxes[inst]
            distance = max(0.0, gate_box[0] - pin_x, pin_x - gate_box[2]) + max(0.0, gate_box[1] - pin_y, pin_y - gate_box[3])
            farthest = max(farthest, distance)
            if distance > reach:
                gate_faults.append("%s stands %.1f um from %s/%s" % (inst, distance, name, pin))
    print("FIGURE memory_clock_gate_distance_max_um %.2f" % farthest)
    judge("memory_clock_gates", not gate_faults and gate_count > 0,
          "%d memory clock pins, each on its own gate of ICGx%d or stronger within %.1f um (farthest %.2f um)" % (gate_count, minimum_drive, reach, farthest)
          + (": %s" % "; ".join(gate_faults[:6]) if gate_faults else ""))

    print("FLOORPLAN %s" % ("FAIL: " + ", ".join(failures) if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
