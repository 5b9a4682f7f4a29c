#!/usr/bin/env python3
"""Share of SLVT cells at each level, from a netlist or a DEF."""

import argparse
import os
import re
import sys
from collections import Counter

# The reader sits beside this script, and no bytecode is left in the checkout.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import verilog_netlist  # noqa: E402

LIMIT = 28.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class CheckError(Exception):
    pass


def def_masters(path):
    """Masters of the COMPONENTS section, one entry a component."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS section")
    masters = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: cannot read the component '{' '.join(words[:6])}'")
        masters.append(words[2])
    if len(masters) != int(section.group(1)):
        raise CheckError(f"{path} declares {section.group(1)} components and lists {len(masters)}")
    return Counter(masters)


def netlist_masters(path, top):
    """Leaf masters below the top module, with its submodules counted in."""
    modules = verilog_netlist.read([path])
    if top not in modules:
        raise CheckError(f"{path} has no module {top}")

    def count(name, depth):
        if depth > 50:
            raise CheckError(f"module {name} instantiates itself")
        counts = Counter()
        for instance in modules[name].instances:
            if instance.master in modules:
                counts.update(count(instance.master, depth + 1))
            else:
                counts[instance.master] += 1
        return counts

    return count(top, 0)


def share(masters):
    """Cells by flavour, with physical cells and blocks left out."""
    flavours = Counter()
    blocks = Counter()
    for master, number in masters.items():
        if PHYSICAL.match(master):
            continue
        match = FLAVOUR.search(master)
        if match:
            flavours[match.group(1)] += number
        else:
            blocks[master] += number
    return flavours, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "FILE"),
                        help="level and its netlist (.v) or layout (.def), lowest level first")
    arguments = parser.parse_args()

    def fail(message):
        print(f"FAIL slvt share: {message}")
        sys.exit(1)

    results = {}
    for name, path in arguments.level:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing input {path}")
        try:
            masters = def_masters(path) if path.endswith(".def") else netlist_masters(path, name)
        except (CheckError, verilog_netlist.NetlistError, ValueError) as error:
            fail(str(error))
        flavours, blocks = share(masters)
        if sum(flavours.values()) == 0:
            fail(f"{path} holds no ASAP7 logic cell")
        results[name] = (path, flavours, blocks)

    print(f"{'level':<28} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>7}  limit  result  source")
    misses = 0

    def line(label, flavours, source):
        nonlocal misses
        total = sum(flavours.values())
        percent = 100.0 * flavours["SL"] / total
        result = "pass" if percent <= LIMIT else "FAIL"
        misses += result == "FAIL"
        print(f"{label:<28} {total:>8} {flavours['R']:>8} {flavours['L']:>8} {flavours['SL']:>8} "
              f"{percent:>7.1f} {LIMIT:>6.0f}  {result:<6}  {source}")

    for name, (path, flavours, blocks) in results.items():
        line(name, flavours, path)
        # A level that places lower levels is also counted with their cells.
        nested = [lower for lower in results if lower != name and blocks.get(lower)]
        if nested:
            combined = Counter(flavours)
            for lower in nested:
                for flavour, number in results[lower][1].items():
                    combined[flavour] += number * blocks[lower]
            label = f"{name} with " + ", ".join(f"{blocks[lower]} {lower}" for lower in nested)
            line(label, combined, "sum of the levels")
        others = sorted(master for master in blocks if master not in results)
        if others:
            print(f"{'':<28} left out: " + ", ".join(f"{blocks[master]} {master}" for master in others))

    if misses:
        fail(f"{misses} above {LIMIT:.0f}% SLVT")
    print("slvt share: PASS")


if __name__ == "__main__":
    main()
