#!/usr/bin/env python3
# ============================================================================
# floorplan_check.py  Placed stx_top against its floorplan targets
# ============================================================================
"""Hold a placed DEF and the flow settings to the floorplan of stx_top.

Every figure is printed with its limit. The exit status is 1 if any check
misses or if anything it needs cannot be read, so a check never passes on
data it did not see.
"""

import argparse
import os
import re
import subprocess
import sys

RATIO = 2.5
RATIO_TOLERANCE = 0.01
UTILIZATION = 0.66
REGION_DENSITY = 0.70
CLOCK_WINDOW = 0.02          # share of the west edge around its middle
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = ["Metal1", "Metal5", "TopMetal1"]
SUPPLY_PIN_LAYERS = ["TopMetal1"]
ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "E": "R90", "W": "R270",
          "FE": "MYR90", "FW": "MXR90"}
EPSILON = 0.006
SETTINGS = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "DIE_AREA", "CORE_AREA", "MIN_ROUTING_LAYER",
            "MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V", "STX_HALO", "STX_CHANNEL", "STX_NORTH_BAND",
            "STX_PIN_STRIP", "STX_QUEUE_GAP", "STX_MULT_DENSITY"]


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def read_settings(path, names):
    """Values of the named variables as make sees them in the flow settings."""
    rules = "".join(f"\t@echo '{name}=$({name})'\n" for name in names)
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", path, "-f", "-", "settings"],
                            input=f"settings:\n{rules}", capture_output=True, text=True)
    if result.returncode:
        raise Failure(f"make cannot read {path}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        values[name] = value.strip()
    return values


def setting(settings, name):
    if name not in settings or settings[name] == "":
        raise Failure(f"setting {name} is missing from the flow settings")
    return settings[name]


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        use = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": None, "supply": []}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = words[1]
            elif words[0] == "PIN":
                pin, use, layer = words[1], None, None
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and use in ("POWER", "GROUND"):
                x0, y0, x1, y1 = map(float, words[1:5])
                masters[name]["supply"].append((pin, use, layer, (x0, y0, x1, y1)))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                pin = None
    return masters


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special": [], "regions": {},
              "groups": {}, "blockages": [], "rows": []}
    section = None
    body = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section:
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    parse_section(design, section, body)
                    section, body = None, []
                else:
                    body.append(line)
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append(line)
    if "dbu" not in design or "die" not in design:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    scale = design["dbu"]
    design["die"] = [value / scale for value in design["die"]]
    return design


def parse_section(design, section, body):
    scale = design["dbu"]
    for statement in statements(body):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] != "-":
            continue
        name = unescape(words[1])
        if section == "COMPONENTS":
            master = words[2]
            place = None
            for keyword in ("PLACED", "FIXED", "COVER", "FIRM"):
                if keyword in words:
                    at = words.index(keyword)
                    place = (float(words[at + 2]) / scale, float(words[at + 3]) / scale, words[at + 5])
            design["components"][name] = {"master": master, "place": place}
        elif section == "PINS":
            pin = {"net": None, "use": "SIGNAL", "layers": [], "place": None, "rect": None}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = unescape(words[index + 1])
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    pin["layers"].append(words[index + 1])
                    numbers = [float(value) / scale for value in words[index + 2:index + 12]
                               if re.match(r"^-?\d+$", value)]
                    pin["rect"] = numbers[:4]
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["place"] = (float(words[index + 2]) / scale, float(words[index + 3]) / scale)
            design["pins"][name] = pin
        elif section == "NETS":
            members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            design["nets"][name] = [(unescape(inst), pin) for inst, pin in members]
        elif section == "SPECIALNETS":
            for part in re.split(r"\bNEW\b|\+\s*ROUTED|\+\s*FIXED", statement)[1:]:
                found = re.match(r"\s*(\w+)\s+(\d+)(?:\s+\+\s*SHAPE\s+(\w+))?\s*(.*)", part)
                if not found:
                    continue
                layer, width, shape, rest = found.groups()
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest)
                if len(points) < 2:
                    continue
                (x0, y0), (x1, y1) = points[0], points[1]
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                design["special"].append({"net": name, "layer": layer, "width": float(width) / scale,
                                          "shape": shape, "from": (float(x0) / scale, float(y0) / scale),
                                          "to": (float(x1) / scale, float(y1) / scale)})
        elif section == "REGIONS":
            numbers = [float(value) / scale for value in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                       for value in value]
            boxes = [tuple(numbers[index:index + 4]) for index in range(0, len(numbers), 4)]
            kind = re.search(r"TYPE\s+(\w+)", statement)
            design["regions"][name] = {"boxes": boxes, "type": kind.group(1) if kind else None}
        elif section == "GROUPS":
            region = re.search(r"REGION\s+(\S+)", statement)
            insts = [unescape(word) for word in statement.split("+")[0].split()[2:] if word != ";"]
            design["groups"][name] = {"region": unescape(region.group(1)) if region else None,
                                      "insts": insts}
        elif section == "BLOCKAGES":
            partial = re.search(r"PARTIAL\s+([\d.]+)", statement)
            for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                design["blockages"].append({"rect": tuple(float(value) / scale for value in rect),
                                            "placement": "PLACEMENT" in statement,
                                            "density": float(partial.group(1)) if partial else None})


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def bbox(place, size):
    x, y, orient = place
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def inside(point, box):
    return box[0] - EPSILON <= point[0] <= box[2] + EPSILON and box[1] - EPSILON <= point[1] <= box[3] + EPSILON


def transform(rect, macro_box, size, orient):
    x0, y0, x1, y1 = rect
    width, height = size
    if orient == "FS":
        y0, y1 = height - y1, height - y0
    elif orient == "S":
        x0, x1, y0, y1 = width - x1, width - x0, height - y1, height - y0
    elif orient == "FN":
        x0, x1 = width - x1, width - x0
    return (macro_box[0] + x0, macro_box[1] + y0, macro_box[0] + x1, macro_box[1] + y1)


def near(value, target, tolerance=0.01):
    return abs(value - target) <= tolerance


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.misses = 0

    def line(self, name, value, limit, passed):
        print(f"  {name:44s} {value:>22s}   {limit:24s} {'pass' if passed else 'MISS'}")
        if not passed:
            self.misses += 1

    def title(self, text):
        print(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="flow settings (flow/config.mk)")
    parser.add_argument("--regions", help="region boxes of the placement (default: regions.txt beside the DEF)")
    args = parser.parse_args()

    try:
        misses = run(args)
    except (Failure, OSError, KeyError, ValueError, IndexError) as error:
        print(f"floorplan_check: cannot check: {error}")
        return 1
    print(f"floorplan_check: {misses} misses")
    return 1 if misses else 0


def run(args):
    settings = read_settings(args.config, SETTINGS)
    lefs = [setting(settings, "TECH_LEF"), setting(settings, "SC_LEF")] + setting(settings, "ADDITIONAL_LEFS").split()
    masters = read_lef(lefs)
    design = read_def(args.def_path)
    regions_path = args.regions or os.path.join(os.path.dirname(args.def_path), "regions.txt")
    for line in open(regions_path):
        fields = line.split()
        if len(fields) == 6 and fields[0] == "blockage":
            design["blockages"].append({"rect": tuple(float(value) for value in fields[1:5]),
                                        "placement": True, "density": float(fields[5])})
        elif len(fields) == 5:
            region = design["regions"].setdefault(fields[0], {"boxes": [], "type": "record"})
            if region["type"] == "record":
                region["boxes"].append(tuple(float(value) for value in fields[1:]))
    report = Report()

    for needed in ("components", "pins", "nets", "special", "regions"):
        if not design[needed]:
            raise Failure(f"{args.def_path}: section for {needed} is empty")

    halo = float(setting(settings, "STX_HALO"))
    channel = float(setting(settings, "STX_CHANNEL"))
    pin_strip = float(setting(settings, "STX_PIN_STRIP"))
    queue_gap = float(setting(settings, "STX_QUEUE_GAP"))
    band = float(setting(settings, "STX_NORTH_BAND"))
    die = design["die"]
    die_setting = [float(value) for value in setting(settings, "DIE_AREA").split()]
    core = [float(value) for value in setting(settings, "CORE_AREA").split()]

    # cells and macros
    macros = {}
    cells = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise Failure(f"no LEF size for {component['master']} of {name}")
        if component["place"] is None:
            raise Failure(f"{name} is not placed")
        box = bbox(component["place"], master["size"])
        entry = {"master": component["master"], "box": box, "orient": component["place"][2],
                 "center": ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)}
        if master["class"] == "BLOCK":
            macros[name] = entry
        elif not re.match(r"sg13g2_(fill|decap)", component["master"]):
            cells[name] = entry

    # ------------------------------------------------------------------------
    report.title("Outline")
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    report.line("die", f"{width:.2f} x {height:.2f} um", "setting DIE_AREA",
                all(near(a, b) for a, b in zip(die, die_setting)))
    report.line("ratio width to height", f"{ratio:.4f}", f"{RATIO} within 1%",
                abs(ratio / RATIO - 1) <= RATIO_TOLERANCE)
    report.line("long side", "north" if width > height else "west", "north", width > height)
    row_boxes = []
    for row in design["rows"]:
        numbers = re.findall(r"-?\d+", row)
    core_area = area(core)
    report.line("core", f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um", "inside the die",
                core[0] >= die[0] and core[1] >= die[1] and core[2] <= die[2] and core[3] <= die[3])

    # ------------------------------------------------------------------------
    report.title("Utilization")
    cell_area = sum(area(cell["box"]) for cell in cells.values())
    macro_area = sum(area(macro["box"]) for macro in macros.values())
    utilization = (cell_area + macro_area) / core_area
    print(f"  {'placed cells (fill and taps left out)':44s} {len(cells):>22d}")
    print(f"  {'cell area':44s} {cell_area:>19.0f} um2")
    print(f"  {'macro area':44s} {macro_area:>19.0f} um2")
    report.line("utilization, cells and macros over core", f"{100 * utilization:.1f} %",
                f"at most {100 * UTILIZATION:.0f} %", utilization <= UTILIZATION)
    headroom = (UTILIZATION * core_area - macro_area) / cell_area - 1
    print(f"  {'room for tree and repair at 66%':44s} {100 * headroom:>20.1f} %")

    # ------------------------------------------------------------------------
    report.title("Macros")
    kinds = {"cal": {}, "queue": {}, "template": {}}
    for name, macro in macros.items():
        if macro["master"].startswith("RM_IHPSG13_1P_256x64"):
            found = re.match(r"^u_ingress\..*\[(\d+)\]", name)
            kinds["cal"][int(found.group(1))] = macro
        elif macro["master"].startswith("RM_IHPSG13_2P_256x32"):
            kinds["queue"][0 if "even" in name else 1] = macro
        elif macro["master"].startswith("RM_IHPSG13_1P_256x32"):
            found = re.match(r"^gen_lane\[(\d+)\]\.u_lane\.", name)
            kinds["template"][int(found.group(1))] = macro
    report.line("macros found", f"{len(kinds['cal'])} cal, {len(kinds['queue'])} queue, "
                f"{len(kinds['template'])} tpl", "4 cal, 2 queue, lanes", len(kinds["cal"]) == 4
                and len(kinds["queue"]) == 2 and len(kinds["template"]) >= 1)

    cal = kinds["cal"]
    for index, (east, upper) in enumerate([(False, True), (False, False), (True, True), (True, False)]):
        box = cal[index]["box"]
        side = box[2] if east else box[0]
        edge = core[2] if east else core[0]
        if upper:
            top_ok = near(box[3], core[3])
            where = "top at core top"
        else:
            top_ok = near(box[3], cal[index - 1]["box"][1] - channel)
            where = f"{channel:.0f} um under cal {index - 1}"
        orient = ORIENT.get(cal[index]["orient"])
        report.line(f"cal {index} {'east' if east else 'west'}, {orient}, flush, {where}",
                    f"{box[0]:.2f} {box[1]:.2f}", f"{'R0' if upper else 'MX'} at core corner",
                    near(side, edge) and top_ok and orient == ("R0" if upper else "MX"))

    queue = kinds["queue"]
    foot = core[3] - band
    center = (core[0] + core[2]) / 2
    lower, upper = queue[1]["box"], queue[0]["box"]
    lower_y = foot + pin_strip + halo
    report.line("queue 1, R0, pins south, over its pin strip", f"{lower[0]:.2f} {lower[1]:.2f}",
                f"bottom at {lower_y:.2f}", near(lower[1], lower_y, 0.42)
                and ORIENT.get(queue[1]["orient"]) == "R0")
    report.line("queue 0, MX, pins north, back to back", f"{upper[0]:.2f} {upper[1]:.2f}",
                f"bottom at {lower[3] + queue_gap:.2f}",
                near(upper[1], lower[3] + queue_gap, 0.42) and ORIENT.get(queue[0]["orient"]) == "MX"
                and near(upper[0], lower[0]))
    report.line("queue stack centred", f"{(lower[0] + lower[2]) / 2 - center:+.2f} um", "within 0.48 um",
                abs((lower[0] + lower[2]) / 2 - center) <= 0.48)

    previous = None
    for index in sorted(kinds["template"]):
        macro = kinds["template"][index]
        lane = design["regions"].get(f"lane{index}")
        if lane is None:
            raise Failure(f"no region lane{index}")
        column = (min(box[0] for box in lane["boxes"]), max(box[2] for box in lane["boxes"]))
        box = macro["box"]
        report.line(f"template {index}, MX, on the south edge in lane {index}",
                    f"{box[0]:.2f} {box[1]:.2f}", f"x in {column[0]:.0f} to {column[1]:.0f}",
                    near(box[1], core[1]) and column[0] <= box[0] and box[2] <= column[1]
                    and ORIENT.get(macro["orient"]) == "MX" and (previous is None or box[0] > previous))
        previous = box[0]

    overlaps = sum(1 for first in macros for second in macros
                   if first < second and overlap(macros[first]["box"], macros[second]["box"]) > 0)
    report.line("macro overlaps", str(overlaps), "none", overlaps == 0)
    outside = sum(1 for macro in macros.values() if not (macro["box"][0] >= core[0] - EPSILON and
              macro["box"][1] >= core[1] - EPSILON and macro["box"][2] <= core[2] + EPSILON and
              macro["box"][3] <= core[3] + EPSILON))
    report.line("macros outside the core", str(outside), "none", outside == 0)

    # ------------------------------------------------------------------------
    report.title("Keep-outs")
    keepouts = [grow(macro["box"], halo) for macro in macros.values()]
    in_halo = [name for name, cell in cells.items() if any(overlap(cell["box"], keepout) > 1e-6
                                                           for keepout in keepouts)]
    report.line(f"cells within {halo:.0f} um of a macro", str(len(in_halo)),
                "none", not in_halo)
    for name in in_halo[:5]:
        print(f"    {name}")

    cal_dout = set()
    for net, members in design["nets"].items():
        if any(inst in macros and macros[inst]["master"].startswith("RM_IHPSG13_1P_256x64")
               and pin.startswith("A_DOUT") for inst, pin in members):
            cal_dout.update(inst for inst, pin in members if pin == "D")
    for side, indices in (("west", (0, 1)), ("east", (2, 3))):
        upper_box, lower_box = cal[indices[0]]["box"], cal[indices[1]]["box"]
        gap = (upper_box[0], lower_box[3], upper_box[2], upper_box[1])
        strangers = [name for name, cell in cells.items() if inside(cell["center"], gap)
                     and name not in cal_dout and not cell["master"].startswith("sg13g2_tie")]
        captures = sum(1 for name, cell in cells.items() if inside(cell["center"], gap) and name in cal_dout)
        report.line(f"{side} calibration channel, other cells", f"{len(strangers)} ({captures} capture)",
                    "only capture regs and ties", not strangers and captures > 0)
        for name in strangers[:5]:
            print(f"    {name} ({cells[name]['master']})")

    # ------------------------------------------------------------------------
    report.title("Pins")
    span = (cal[0]["box"][2], cal[2]["box"][0])
    middle = (die[1] + die[3]) / 2
    window = CLOCK_WINDOW * height
    west_ports = re.compile(r"^(s_axi_\w+|clk|axi_clk|rst_n|axi_rst_n|scan_\w+|test_mode)(\[\d+\])?$")
    counts = {"north": 0, "east": 0, "west": 0, "south": 0}
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            raise Failure(f"pin {name} is not placed")
        x, y = pin["place"]
        edge = ("south" if near(y, die[1], 1.0) else "north" if near(y, die[3], 1.0)
                else "west" if near(x, die[0], 1.0) else "east" if near(x, die[2], 1.0) else "inside")
        counts[edge] = counts.get(edge, 0) + 1
        found = re.match(r"^smp_data\[(\d+)\]$", name)
        if name.startswith("smp_"):
            good = edge == "north" and span[0] <= x <= span[1]
            if found:
                region = design["regions"].get(f"ingress_{int(found.group(1)) // 12}")
                good = good and region is not None and any(box[0] <= x <= box[2] for box in region["boxes"])
        elif name.startswith("res_"):
            good = edge == "east"
        elif name in ("clk", "axi_clk"):
            good = edge == "west" and abs(y - middle) <= window
        elif west_ports.match(name):
            good = edge == "west"
        else:
            good = False
        if not good:
            wrong.append(f"{name} ({edge} {x:.1f} {y:.1f})")
    print(f"  {'pins north, east, west, south':44s} {counts['north']:>5d} {counts['east']:>5d} "
          f"{counts['west']:>5d} {counts['south']:>5d}")
    report.line("pins off their edge or place", str(len(wrong)), "none", not wrong)
    for name in wrong[:8]:
        print(f"    {name}")
    report.line("pins on the south edge", str(counts["south"]), "none", counts["south"] == 0)

    # ------------------------------------------------------------------------
    report.title("Layers")
    low, high = setting(settings, "MIN_ROUTING_LAYER"), setting(settings, "MAX_ROUTING_LAYER")
    report.line("signal routing layers", f"{low} to {high}", "Metal2 to Metal5",
                low == "Metal2" and high == "Metal5")
    placer = [setting(settings, "IO_PLACER_H"), setting(settings, "IO_PLACER_V")]
    report.line("pin layers", " ".join(placer), "Metal2 to Metal5", all(layer in SIGNAL_LAYERS for layer in placer))
    pin_layers = sorted({layer for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                         for layer in pin["layers"]})
    report.line("signal pins on", " ".join(pin_layers), "Metal2 to Metal5",
                bool(pin_layers) and all(layer in SIGNAL_LAYERS for layer in pin_layers))
    supply_pins = sorted({layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")
                          for layer in pin["layers"]})
    report.line("supply pins on", " ".join(supply_pins) or "none", "TopMetal1",
                supply_pins == SUPPLY_PIN_LAYERS)
    grid_layers = sorted({wire["layer"] for wire in design["special"]})
    report.line("grid layers", " ".join(grid_layers), "Metal1, Metal5, TopMetal1",
                set(grid_layers) == set(SUPPLY_LAYERS))

    def direction(wire):
        return "vertical" if near(wire["from"][0], wire["to"][0], 0.001) else "horizontal"

    crossed = sum(1 for wire in design["special"] if wire["layer"] == "Metal5" and wire["shape"] == "STRIPE"
                  and direction(wire) != "horizontal")
    report.line("Metal5 straps not horizontal", str(crossed), "none", crossed == 0)
    crossed = sum(1 for wire in design["special"] if wire["layer"] == "TopMetal1" and wire["shape"] == "STRIPE"
                  and direction(wire) != "vertical")
    report.line("TopMetal1 straps not vertical", str(crossed), "none", crossed == 0)
    routed = sorted({layer for net in [] for layer in net})

    net_of = {"VDD!": "VDD", "VDDARRAY!": "VDD", "VSS!": "VSS"}
    straps = [wire for wire in design["special"] if wire["layer"] == "Metal5"]
    pins_total = pins_fed = 0
    for name, macro in macros.items():
        master = masters[macro["master"]]
        for pin, use, layer, rect in master["supply"]:
            if layer != "Metal4":
                continue
            pins_total += 1
            shape = transform(rect, macro["box"], master["size"], macro["orient"])
            for wire in straps:
                half = wire["width"] / 2
                box = (min(wire["from"][0], wire["to"][0]) - (half if direction(wire) == "vertical" else 0),
                       min(wire["from"][1], wire["to"][1]) - (half if direction(wire) == "horizontal" else 0),
                       max(wire["from"][0], wire["to"][0]) + (half if direction(wire) == "vertical" else 0),
                       max(wire["from"][1], wire["to"][1]) + (half if direction(wire) == "horizontal" else 0))
                if wire["net"] == net_of.get(pin) and overlap(box, shape) > 0:
                    pins_fed += 1
                    break
    report.line("SRAM Metal4 supply pins under a Metal5 strap", f"{pins_fed} of {pins_total}", "all",
                pins_total > 0 and pins_fed == pins_total)

    # ------------------------------------------------------------------------
    report.title("Regions")
    blocked = keepouts
    centers = [(cell["center"], area(cell["box"])) for cell in cells.values()]
    for name in sorted(design["regions"]):
        region = design["regions"][name]
        free = sum(area(box) - sum(overlap(box, keep) for keep in blocked) for box in region["boxes"])
        used = sum(size for center, size in centers if any(inside(center, box) for box in region["boxes"]))
        density = used / free if free > 0 else float("inf")
        group = next((group for group in design["groups"].values() if group["region"] == name), None)
        members = len(group["insts"]) if group else 0
        report.line(f"region {name} ({members} members)", f"{100 * density:.1f} %",
                    f"at most {100 * REGION_DENSITY:.0f} %", density <= REGION_DENSITY)
    # The recorded blockage must carry the setting itself, and the measured
    # density is held to it unrounded.
    mult_density = float(setting(settings, "STX_MULT_DENSITY"))
    partial = [blockage for blockage in design["blockages"] if blockage["density"] is not None]
    for blockage in partial:
        box = blockage["rect"]
        used = sum(size for center, size in centers if inside(center, box))
        density = used / area(box)
        report.line(f"partial blockage at {box[0]:.0f} {box[1]:.0f}, density set",
                    f"{blockage['density']:g} %", f"STX_MULT_DENSITY {mult_density:g} %",
                    blockage["density"] == mult_density)
        report.line(f"partial blockage at {box[0]:.0f} {box[1]:.0f}, cells", f"{100 * density:.2f} %",
                    f"at most {mult_density:g} %", 100 * density <= mult_density)
    report.line("partial blockages over the multipliers", str(len(partial)), "one per lane",
                len(partial) == len(kinds["template"]))

    return report.misses


if __name__ == "__main__":
    sys.exit(main())
