#!/usr/bin/env python3
"""Cell count, flops and threshold mix of an ASAP7 gate netlist."""
import collections
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main(path):
    counts = collections.Counter()
    kinds = collections.Counter()
    macros = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match:
                counts[match.group(2)] += 1
                kinds[match.group(1).split("_ASAP7")[0]] += 1
            elif re.match(r"^\s*(fakeregfile|fakeram)\w*\s+\S+\s*\(", line):
                macros[line.split()[0]] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"{path}: no ASAP7 cells found")
    flops = sum(n for kind, n in kinds.items() if kind.startswith(("DFF", "SDF")))
    print(f"cells {total}")
    print(f"flops {flops}")
    for tag in ("R", "L", "SL"):
        print(f"{FLAVOURS[tag]} {counts[tag]} {100.0 * counts[tag] / total:.1f}%")
    for name, n in sorted(macros.items()):
        print(f"macro {name} {n}")


if __name__ == "__main__":
    main(sys.argv[1])
