#!/usr/bin/env python3
"""Count the share of SLVT cells in a mapped Verilog netlist or a DEF."""
import re
import sys

LIMIT_PCT = 28.0

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(SL|L|R|SRAM))\s+\S")
DEF_CELL = re.compile(r"^\s*-\s+\S+\s+([A-Za-z0-9_]+_ASAP7_75t_(SL|L|R|SRAM))\b")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")


def count(path):
    counts = {name: 0 for name in FLAVOURS.values()}
    pattern = DEF_CELL if path.endswith(".def") else CELL
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if not match:
                continue
            if PHYSICAL.match(match.group(1)):
                continue
            counts[FLAVOURS[match.group(2)]] += 1
    return counts


def main():
    if len(sys.argv) != 2:
        print("usage: vt_share.py NETLIST.v|DESIGN.def", file=sys.stderr)
        return 2
    counts = count(sys.argv[1])
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL: no ASAP7 cells found in {sys.argv[1]}")
        return 1
    share = 100.0 * counts["SLVT"] / total
    for name, value in counts.items():
        print(f"{name:5s} {value:8d}")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > LIMIT_PCT:
        print(f"FAIL: SLVT share {share:.2f}% exceeds {LIMIT_PCT}%")
        return 1
    print(f"PASS: SLVT share {share:.2f}% within {LIMIT_PCT}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
