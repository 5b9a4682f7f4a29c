#!/usr/bin/env python3
"""Holds the top's placed DEF and flow settings to the floorplan targets."""
import argparse
import re
import sys

ASPECT = 1.6
NOTCH_WIDTH = 0.4
NOTCH_HEIGHT = 0.45
CHANNEL = 12.0
EGRESS_SPAN = 200.0
TOP_LAYER = "M7"
UPRIGHT = {"N", "FN", "S", "FS"}
SOUTH_PINS = r"(cfg_.*|core_clk|core_rst_n|scan_clk|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$"


def clean(name):
    return name.replace("\\", "")


def statements(lines):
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
    design = {"rows": [], "components": {}, "pins": {}, "supply": []}
    section = None
    body = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4])))
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS") and section is None:
                section = words[0]
                body = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
            elif section:
                body.append(line)
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        name = clean(statement.split()[1])
        if section == "COMPONENTS":
            match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if match:
                design["components"][name] = (statement.split()[2], float(match.group(1)),
                                              float(match.group(2)), match.group(3))
        elif section == "PINS":
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            layer = re.search(r"\+ LAYER (\w+)", statement)
            if match:
                design["pins"][name] = (float(match.group(1)), float(match.group(2)), layer.group(1) if layer else "")
        elif section == "SPECIALNETS":
            for segment in re.finditer(r"\( (-?\d+|\*) (-?\d+|\*)(?: \d+)? \)(?: \( (-?\d+|\*) (-?\d+|\*)(?: \d+)? \))?",
                                       statement):
                x0, y0, x1, y1 = segment.groups()
                if x0 == "*" or y0 == "*":
                    continue
                x1 = x0 if x1 in (None, "*") else x1
                y1 = y0 if y1 in (None, "*") else y1
                design["supply"].append((float(x0), float(y0), float(x1), float(y1)))


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def check(design, settings, sizes):
    faults = []
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    width = (x1 - x0) / dbu
    height = (y1 - y0) / dbu
    if abs(width / height - ASPECT) > 0.01:
        faults.append(f"outline {width:.1f} x {height:.1f} um is not {ASPECT}:1")
    notch_x = x1 - NOTCH_WIDTH * (x1 - x0)
    notch_y = y1 - NOTCH_HEIGHT * (y1 - y0)
    # A margin of a site and a row covers the snapping of the notch to the grid.
    inside = lambda x, y: x > notch_x + 0.06 * dbu and y > notch_y + 0.28 * dbu

    rows = [row for row in design["rows"] if inside(*row)]
    if rows:
        faults.append(f"{len(rows)} rows start in the PCS notch")
    for name, (master, x, y, orient) in design["components"].items():
        w, h = sizes.get(master, (0.0, 0.0))
        if inside(x + w * dbu, y + h * dbu):
            faults.append(f"{name} ({master}) reaches into the PCS notch")
    supply = [s for s in design["supply"] if inside(max(s[0], s[2]), max(s[1], s[3]))]
    if supply:
        faults.append(f"{len(supply)} supply wires enter the PCS notch")

    # partitions
    # Half a micron covers the snapping of the notch and of the macros to the grid.
    slack = 0.5 * dbu
    for name, (master, x, y, orient) in design["components"].items():
        if master != "hmu_link":
            continue
        w, h = [v * dbu for v in sizes["hmu_link"]]
        if orient not in UPRIGHT:
            faults.append(f"{name} is rotated ({orient})")
        if name.startswith("u_lka") and (x + w > notch_x - CHANNEL * dbu + slack or y + h > y1 - CHANNEL * dbu + slack):
            faults.append(f"{name} is not at least {CHANNEL} um west of the notch and south of the die edge")
        if name.startswith("u_lkb") and (y + h > notch_y - CHANNEL * dbu + slack or x + w > x1 - CHANNEL * dbu + slack):
            faults.append(f"{name} is not at least {CHANNEL} um south of the notch and west of the die edge")
    for master in ("fakeram7_256x256", "fakeregfile_128x64"):
        for name, (kind, x, y, orient) in design["components"].items():
            if kind == master and orient not in UPRIGHT:
                faults.append(f"{name} is rotated ({orient})")

    # pins
    pins = design["pins"]
    order = [f"eg_data[{i}]" for i in range(512)] + ["eg_valid", "eg_ready"] + \
        [f"eg_data[{i}]" for i in range(512, 1024)]
    missing = [name for name in order if name not in pins]
    if missing:
        faults.append(f"{len(missing)} egress pins have no place, such as {missing[0]}")
    else:
        ys = [pins[name][1] for name in order]
        if any(pins[name][0] > x0 + 1.0 * dbu for name in order):
            faults.append("egress pins off the west edge")
        if any(a <= b for a, b in zip(ys, ys[1:])):
            faults.append("egress pins not in the mapper's order from north to south")
        if (ys[0] - ys[-1]) / dbu > EGRESS_SPAN * 1.05:
            faults.append(f"egress pins span {(ys[0] - ys[-1]) / dbu:.1f} um, more than {EGRESS_SPAN}")
    for name, (x, y, layer) in pins.items():
        if re.match(r"lka\d_", name) and not (abs(x - notch_x) < 1.0 * dbu and y > notch_y):
            faults.append(f"{name} is not on the notch's vertical edge")
        if re.match(r"lkb\d_", name) and not (abs(y - notch_y) < 1.0 * dbu and x > notch_x):
            faults.append(f"{name} is not on the notch's horizontal edge")
        if re.match(SOUTH_PINS, name) and y > y0 + 1.0 * dbu:
            faults.append(f"{name} is not on the south edge")
    if "core_clk" in pins and abs(pins["core_clk"][0] - notch_x) > 5.0 * dbu:
        faults.append("core_clk is not below the inner corner of the L")

    # settings
    if settings.get("MAX_ROUTING_LAYER") != TOP_LAYER:
        faults.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_LAYER}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF files that give the macro sizes")
    args = parser.parse_args()
    sizes = {}
    for lef in args.lef:
        macro = None
        with open(lef) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes.setdefault(macro, (float(words[1]), float(words[3])))
    for master in ("hmu_link", "fakeram7_256x256", "fakeregfile_128x64"):
        if master not in sizes:
            sys.exit(f"check_top_floorplan: no LEF gives the size of {master}")
    design = read_def(args.def_file)
    for key in ("dbu", "die"):
        if key not in design:
            sys.exit(f"check_top_floorplan: {args.def_file} has no {key}")
    if not design["components"] or not design["pins"]:
        sys.exit(f"check_top_floorplan: {args.def_file} has no placed components or pins")
    faults = check(design, read_config(args.config), sizes)
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"check_top_floorplan: {len(design['components'])} components, {len(design['pins'])} pins, "
          f"{len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
