#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets."""
import argparse
import glob
import os
import re
import sys

# Targets by level, from the specification's floorplan and test sections.
TARGETS = {
    "hmu_link": {
        "utilization": 64.0,
        # repair, port buffers and taps may add this much after the outline is set
        "growth": 8.0,
        "top_layer": "M5",
        "supply_layer": "M5",
        "macro": "fakeregfile_64x64",
        "macro_orient": {"N"},
        "chains": 4,
        "chain_clocks": {0: "core_clk", 1: "core_clk", 2: "lnk_clk", 3: "lnk_clk"},
        "link_pins": r"lnk_(clk|rst_n|up|valid|sop|data\[\d+\])$",
        "link_corner": "NE",
        "core_corner": "SW",
        "header_bits": 128,
    },
}

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
FLIPS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def clean(name):
    return name.replace("\\", "")


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(flow_home):
    sizes = {}
    for lef in glob.glob(os.path.join(flow_home, "platforms/asap7/lef/*.lef")):
        macro = None
        with open(lef) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes.setdefault(macro, (float(words[1]), float(words[3])))
    return sizes


def statements(lines):
    """Joins the lines of a DEF section into statements that start with '-'."""
    current = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("- ") and current:
            yield " ".join(current)
            current = []
        if stripped:
            current.append(stripped)
    if current:
        yield " ".join(current)


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    section = None
    body = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section:
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    design[section] = list(statements(body))
                    section, body = None, []
                else:
                    body.append(line)
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
    for entry in design.pop("COMPONENTS", []):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        design["components"][clean(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    for entry in design.pop("PINS", []):
        words = entry.split()
        layer = re.search(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", entry)
        net = re.search(r"\+ NET (\S+)", entry)
        design["pins"][clean(words[1])] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "net": clean(net.group(1)) if net else None,
            "special": "+ SPECIAL" in entry,
        }
    for entry in design.pop("NETS", []):
        words = entry.split()
        connections = re.findall(r"\( (\S+) (\S+) \)", entry)
        design["nets"][clean(words[1])] = [(clean(a), b) for a, b in connections]
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, what, detail=""):
        print(f"{'PASS' if ok else 'FAIL'}  {what}{': ' + detail if detail else ''}")
        if not ok:
            self.failures += 1


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    gaps = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(gaps, key=gaps.get)


def corner_distance(pin, die, corner):
    """Distance along the die edge from the named corner to the pin."""
    x0, y0, x1, y1 = die
    cx = x0 if "W" in corner else x1
    cy = y0 if "S" in corner else y1
    return abs(pin["x"] - cx) + abs(pin["y"] - cy)


def bus_bits(pins, bus):
    found = {}
    for name in pins:
        match = re.fullmatch(re.escape(bus) + r"\[(\d+)\]", name)
        if match:
            found[int(match.group(1))] = name
    return found


def check_pins(report, design, target):
    die = design["die"]
    pins = design["pins"]
    signal = {name: pin for name, pin in pins.items() if not pin["special"]}
    unplaced = [name for name, pin in signal.items() if pin["x"] is None]
    report.check(not unplaced, "every port has a pin", ", ".join(unplaced[:5]))
    placed = {name: pin for name, pin in signal.items() if pin["x"] is not None}

    link = {name: pin for name, pin in placed.items() if re.match(target["link_pins"], name)}
    core = {name: pin for name, pin in placed.items() if name not in link}
    wrong = [name for name, pin in link.items() if edge_of(pin, die) not in ("north", "east")]
    report.check(not wrong, "link pins on the north and east edges", ", ".join(sorted(wrong)[:5]))
    wrong = [name for name, pin in core.items() if edge_of(pin, die) not in ("south", "west")]
    report.check(not wrong, "core pins on the south and west edges", ", ".join(sorted(wrong)[:5]))

    # lanes 0 and 1 east, 2 and 3 north
    data = bus_bits(placed, "lnk_data")
    wrong = [name for bit, name in data.items()
             if edge_of(placed[name], die) != ("east" if bit // 64 < 2 else "north")]
    report.check(data and not wrong, "lanes 0-1 east, lanes 2-3 north", ", ".join(wrong[:5]))

    # each group in the half of its edges nearest its corner
    width, height = die[2] - die[0], die[3] - die[1]
    far = [name for name, pin in link.items() if corner_distance(pin, die, target["link_corner"]) > 0.6 * max(width, height)]
    report.check(not far, f"link pins near the {target['link_corner']} corner", ", ".join(far[:5]))

    cells = bus_bits(placed, "cl_data")
    header = [name for bit, name in cells.items() if bit < target["header_bits"]]
    payload = [name for bit, name in cells.items() if bit >= target["header_bits"]]
    wrong = []
    for edge in ("south", "west"):
        near = [corner_distance(placed[n], die, target["core_corner"]) for n in header if edge_of(placed[n], die) == edge]
        rest = [corner_distance(placed[n], die, target["core_corner"]) for n in payload if edge_of(placed[n], die) == edge]
        if near and rest and max(near) > min(rest):
            wrong.append(edge)
    report.check(header and not wrong, f"cl_data header bits nearest the {target['core_corner']} corner", ", ".join(wrong))

    layers = {pin["layer"] for pin in placed.values()}
    above = [layer for layer in layers if LAYERS.index(layer) > LAYERS.index(target["top_layer"])]
    report.check(not above, f"signal pins at or below {target['top_layer']}", ", ".join(above))
    supplies = {pin["layer"] for pin in pins.values() if pin["special"]}
    report.check(supplies == {target["supply_layer"]}, f"supply pins are {target['supply_layer']} straps",
                 ", ".join(sorted(str(s) for s in supplies)))


def check_area(report, design, settings, sizes, target):
    dbu = design["dbu"]
    core = [float(v) for v in settings["CORE_AREA"].split()]
    die = [float(v) for v in settings["DIE_AREA"].split()]
    report.check([round(v * dbu) for v in die] == list(design["die"]), "die as the flow settings give it",
                 f"DEF {[v / dbu for v in design['die']]}, settings {die}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    missing = set()
    for component in design["components"].values():
        master = component["master"]
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        used += w * h
    report.check(not missing, "every cell has a size", ", ".join(sorted(missing)[:5]))
    utilization = 100.0 * used / core_area
    low, high = target["utilization"] - 3.0, target["utilization"] + target["growth"]
    report.check(low <= utilization <= high, "utilization of the core",
                 f"{utilization:.1f}% (allowed {low:.0f} to {high:.0f}, planned {target['utilization']:.0f})")


def check_macros(report, design, settings, sizes, target):
    dbu = design["dbu"]
    macros = {n: c for n, c in design["components"].items() if c["master"] == target["macro"]}
    report.check(len(macros) == 4, f"four {target['macro']}", str(len(macros)))
    wrong = [f"{n} {FLIPS.get(c['orient'], c['orient'])}" for n, c in macros.items() if c["orient"] not in target["macro_orient"]]
    report.check(not wrong, "macros unrotated and unmirrored (R0)", ", ".join(wrong))
    loose = [n for n, c in macros.items() if c["status"] not in ("FIXED", "FIRM")]
    report.check(not loose, "macros fixed", ", ".join(loose))

    halo_x = float(settings["MACRO_ROWS_HALO_X"]) * dbu
    halo_y = float(settings["MACRO_ROWS_HALO_Y"]) * dbu
    boxes = []
    for name, c in macros.items():
        w, h = sizes[target["macro"]]
        boxes.append((c["x"] - halo_x, c["y"] - halo_y, c["x"] + w * dbu + halo_x, c["y"] + h * dbu + halo_y))
    inside = []
    for name, c in design["components"].items():
        if c["master"] == target["macro"] or c["x"] is None or c["master"] not in sizes:
            continue
        w, h = sizes[c["master"]]
        x0, y0, x1, y1 = c["x"], c["y"], c["x"] + w * dbu, c["y"] + h * dbu
        for bx0, by0, bx1, by1 in boxes:
            if x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0:
                inside.append(name)
                break
    report.check(not inside, "no cell in a macro keep-out", ", ".join(inside[:5]))

    report.check(settings.get("MAX_ROUTING_LAYER") == target["top_layer"],
                 f"routing up to {target['top_layer']}", str(settings.get("MAX_ROUTING_LAYER")))


def check_chains(report, design, target):
    components = design["components"]
    scan = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    plain = [n for n, c in components.items()
             if c["master"].startswith("DFF") and "first_stage" not in n]
    report.check(not plain, "every flop but synchronizer first stages is a scan flop", ", ".join(plain[:5]))

    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def is_buffer(inst):
        return inst in components and components[inst]["master"].startswith(("BUF", "CKBUF", "HB"))

    def root(net):
        """The port behind a clock net, back through buffers, inverters and gates."""
        for _ in range(64):
            if any(inst == "PIN" for inst, _ in design["nets"].get(net, [])):
                return net
            drivers = [inst for inst, pin in design["nets"].get(net, []) if pin in ("Y", "GCLK")]
            if not drivers:
                return net
            net = net_of.get((drivers[0], "A"), net_of.get((drivers[0], "CLK"), net))
        return net

    def successors(net, depth=0):
        """Scan inputs and scan_out ports that a net reaches, through buffers."""
        found = []
        for inst, pin in design["nets"].get(net, []):
            if pin == "SI" and inst in scan:
                found.append(inst)
            elif inst == "PIN" and pin.startswith("scan_out"):
                found.append(f"PIN {pin}")
            elif pin == "A" and is_buffer(inst) and depth < 8:
                found.extend(successors(net_of.get((inst, "Y")), depth + 1))
        return found

    seen = set()
    for chain in range(target["chains"]):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        clocks = set()
        path_ok = True
        node = None
        while net is not None:
            following = successors(net)
            if len(following) != 1 or following[0] in seen:
                path_ok = False
                break
            node = following[0]
            if node.startswith("PIN "):
                break
            seen.add(node)
            length += 1
            clocks.add(root(net_of.get((node, "CLK"))))
            net = net_of.get((node, "QN"))
        ends = node == f"PIN scan_out[{chain}]"
        report.check(path_ok and ends and length > 0, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}]",
                     f"{length} flops")
        want = target["chain_clocks"][chain]
        report.check(clocks == {want}, f"chain {chain} stays on {want}", ", ".join(sorted(str(c) for c in clocks)))
    missed = scan - seen
    report.check(not missed, "every scan flop is on a chain",
                 f"{len(missed)} left, such as {sorted(missed)[:3]}" if missed else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    target = TARGETS[args.level]
    settings = read_config(args.config)
    sizes = read_sizes(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    design = read_def(args.def_file)

    report = Report()
    check_area(report, design, settings, sizes, target)
    check_pins(report, design, target)
    check_macros(report, design, settings, sizes, target)
    check_chains(report, design, target)
    print(f"{report.failures} failed" if report.failures else "all passed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
