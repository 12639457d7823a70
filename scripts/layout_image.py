#!/usr/bin/env python3
import argparse
import gzip
import re
import struct
import sys
import zlib

import numpy

KINDS = {
    "logic": (40, 90, 200),
    "hold": (235, 120, 20),
    "clock": (20, 160, 60),
}
MACRO_FILL = (200, 200, 200)
MACRO_EDGE = (60, 60, 60)
CORE_EDGE = (150, 150, 150)
PIN = (210, 0, 0)
SPARE = (190, 0, 190)
SPARE_GROUP = re.compile(r"spare_(\d+)_")
BACKGROUND = (255, 255, 255)
BIN = 4


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        name = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, blocks


def kind_of(name, master):
    if master.startswith(("TAPCELL", "FILLER", "DECAP")) or SPARE_GROUP.match(name):
        return None
    if re.match(r"hold\d+$", name):
        return "hold"
    if name.startswith(("clkbuf", "clkload")) or master.startswith("ICG"):
        return "clock"
    return "logic"


def read_def(path, sizes):
    units = None
    die = None
    components = []
    pins = []
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", text)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("PINS"):
                section = "pins"
            elif text.startswith("END COMPONENTS") or text.startswith("END PINS"):
                section = None
            elif section:
                statement += " " + text
                if text.endswith(";"):
                    if section == "components":
                        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                        if match:
                            components.append((match.group(1), match.group(2), float(match.group(3)),
                                               float(match.group(4)), match.group(5)))
                    else:
                        match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                        name = re.search(r"-\s+(\S+)", statement)
                        if match and name:
                            pins.append((name.group(1), float(match.group(1)), float(match.group(2))))
                    statement = ""
    if units is None or die is None:
        sys.exit("no UNITS or DIEAREA in %s" % path)
    if not components:
        sys.exit("no placed component in %s" % path)
    return units, die, components, pins


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=360)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, blocks = read_lef_sizes(args.lef)
    units, die, components, pins = read_def(args.def_path, sizes)
    scale = args.width / ((die[2] - die[0]) / units)
    height = int(round((die[3] - die[1]) / units * scale))
    width = args.width

    def pixel(x, y):
        return (x - die[0]) / units * scale, (die[3] - y) / units * scale

    area = {kind: numpy.zeros((height, width)) for kind in KINDS}
    macros = []
    spares = {}
    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        if master in blocks:
            macros.append((x, y, x + size_x * units, y + size_y * units))
            continue
        group = SPARE_GROUP.match(name)
        if group:
            spares.setdefault(group.group(1), []).append((x + size_x * units / 2, y + size_y * units / 2))
        kind = kind_of(name, master)
        if kind is None:
            continue
        column, row = pixel(x + size_x * units / 2, y + size_y * units / 2)
        column = min(max(int(column), 0), width - 1)
        row = min(max(int(row), 0), height - 1)
        area[kind][row, column] += size_x * size_y
    if missing:
        sys.exit("no LEF size for %s" % ", ".join(sorted(missing)))
    if not macros:
        sys.exit("no memory macro in %s" % args.def_path)

    # each bin of BIN pixels square is shaded by the cell area that it holds, in the colour of
    # its kinds of cell, so that channels and dense regions read at a small size
    for kind in KINDS:
        binned = area[kind][:height - height % BIN, :width - width % BIN]
        binned = binned.reshape(height // BIN, BIN, width // BIN, BIN).sum(axis=(1, 3))
        spread = numpy.zeros((height, width))
        spread[:height - height % BIN, :width - width % BIN] = numpy.kron(binned, numpy.ones((BIN, BIN))) / (BIN * BIN)
        area[kind] = spread
    pixel_area = (1.0 / scale) ** 2
    total = sum(area.values())
    image = numpy.empty((height, width, 3))
    image[:] = BACKGROUND
    occupied = total > 0
    shade = numpy.clip(total / pixel_area, 0.0, 1.0)
    for channel in range(3):
        mixed = sum(area[kind] * KINDS[kind][channel] for kind in KINDS)
        colour = numpy.divide(mixed, total, out=numpy.zeros_like(mixed), where=occupied)
        image[:, :, channel] = BACKGROUND[channel] * (1 - shade) + colour * shade

    for x0, y0, x1, y1 in macros:
        left, top = pixel(x0, y1)
        right, bottom = pixel(x1, y0)
        left, top, right, bottom = int(left), int(top), int(round(right)) - 1, int(round(bottom)) - 1
        image[top:bottom + 1, left:right + 1] = MACRO_FILL
        image[top, left:right + 1] = MACRO_EDGE
        image[bottom, left:right + 1] = MACRO_EDGE
        image[top:bottom + 1, left] = MACRO_EDGE
        image[top:bottom + 1, right] = MACRO_EDGE

    image[0, :] = CORE_EDGE
    image[-1, :] = CORE_EDGE
    image[:, 0] = CORE_EDGE
    image[:, -1] = CORE_EDGE
    # spare groups are too small to shade: each is marked by a square at its centre
    for members in spares.values():
        column, row = pixel(sum(x for x, y in members) / len(members), sum(y for x, y in members) / len(members))
        column = min(max(int(column), 2), width - 3)
        row = min(max(int(row), 2), height - 3)
        image[row - 2:row + 3, column - 2:column + 3] = SPARE

    for name, x, y in pins:
        column, row = pixel(x, y)
        column = min(max(int(column), 1), width - 2)
        row = min(max(int(row), 1), height - 2)
        image[row - 1:row + 2, column - 1:column + 2] = PIN

    write_png(args.out, image)
    cells = sum(1 for name, master, x, y, orient in components if master not in blocks and kind_of(name, master))
    print("%s: %d x %d pixels, %d memories, %d cells, %d spare groups, %d pins"
          % (args.out, width, height, len(macros), cells, len(spares), len(pins)))


if __name__ == "__main__":
    main()
