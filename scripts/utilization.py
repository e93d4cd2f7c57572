#!/usr/bin/env python3
# ============================================================================
# utilization.py  Cell areas, utilization and outline of a DEF
# ============================================================================
"""Usage: utilization.py DESIGN.def LEF [LEF ...] [--limit [PERCENT]]

Reports the cells of a placed or routed DEF by kind with their areas, the
macro, core and die areas, the utilization with and without fill, and the
core and die that the target utilization at the target ratio would give for
the same cells and macros. Without --limit it only reports. With --limit it
exits with 1 when the utilization without fill exceeds the limit, 66% when
no value is given.
"""

import argparse
import fnmatch
import math
import re
import sys

TARGET = 66.0          # cells and macros over the core, in percent
RATIO = 2.5            # die width over height, long side north
KINDS = ["logic", "buffers and inverters", "clock tree", "tap", "fill", "antenna"]


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(paths):
    """{master: {"class": (CLASS words), "size": (w, h), "pins": {pin: direction}}}."""
    masters = {}
    for path in paths:
        name, pin = None, None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                masters[name] = {"class": (), "size": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None and not masters[name]["class"]:
                masters[name]["class"] = tuple(words[1:])
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] in (pin, name):
                if words[1] == name:
                    name = None
                pin = None
    missing = [name for name, master in masters.items() if master["size"] is None]
    if missing:
        raise Failure(f"LEF masters without SIZE: {', '.join(missing[:5])}")
    if not masters:
        raise Failure("no MACRO in the LEF files")
    return masters


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def(path):
    design = {"components": [], "rows": [], "clock_nets": [], "declared": None}
    section, buffer = None, []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue

            # statements within a section end with a semicolon, END lines without
            if section:
                if words[0] == "END" and len(words) > 1 and words[1] == section and not buffer:
                    section = None
                    continue
                buffer.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                statement, buffer = " ".join(buffer), []
                fields = statement.split()
                if fields[0] == "-" and section == "COMPONENTS":
                    design["components"].append((fields[1], fields[2]))
                elif fields[0] == "-" and section == "NETS" and re.search(r"\+\s*USE\s+CLOCK\b", statement):
                    body = statement.split("+")[0]
                    design["clock_nets"].append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body))
                continue

            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "BLOCKAGES", "REGIONS", "GROUPS",
                            "VIAS", "NONDEFAULTRULES", "FILLS", "PINPROPERTIES", "PROPERTYDEFINITIONS"):
                section = words[0]
                if section == "COMPONENTS":
                    design["declared"] = int(words[1])
            elif words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                xs, ys = points[0::2], points[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                site, x, y = words[2], float(words[3]), float(words[4])
                found = re.search(r"DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?", line)
                if not found:
                    raise Failure(f"{path}: unread row: {line.strip()[:80]}")
                columns, lines, step_x, step_y = found.groups()
                design["rows"].append((site, x, y, int(columns), int(lines), float(step_x or 0), float(step_y or 0)))
    if section:
        raise Failure(f"{path}: section {section} has no END")
    for needed in ("dbu", "die"):
        if needed not in design:
            raise Failure(f"{path}: no {'UNITS' if needed == 'dbu' else 'DIEAREA'}")
    if not design["rows"]:
        raise Failure(f"{path}: no ROW statements, so no core")
    if design["declared"] is None or design["declared"] != len(design["components"]):
        raise Failure(f"{path}: COMPONENTS declares {design['declared']} and holds {len(design['components'])}")
    return design


def rows_geometry(design):
    """Core box from the rows, with the site width and the row height, in um."""
    scale = design["dbu"]
    sites = {row[0] for row in design["rows"]}
    if len(sites) != 1:
        raise Failure(f"rows of several sites: {', '.join(sorted(sites))}")
    step = {row[5] for row in design["rows"] if row[5]}
    heights = sorted({row[2] for row in design["rows"]})
    if len(step) != 1 or len(heights) < 2:
        raise Failure("rows give no single site width and row height")
    site = step.pop() / scale
    row_height = (heights[1] - heights[0]) / scale
    x0 = min(row[1] for row in design["rows"]) / scale
    y0 = heights[0] / scale
    x1 = max(row[1] / scale + row[3] * site for row in design["rows"])
    y1 = heights[-1] / scale + row_height
    return (x0, y0, x1, y1), site, row_height


# ----------------------------------------------------------------------------
# Kinds of cells
# ----------------------------------------------------------------------------

def classify(design, masters, buffers):
    """Kind of every standard cell, and the macros."""
    on_clock = {(instance, pin) for members in design["clock_nets"] for instance, pin in members
                if instance != "PIN"}
    kinds, unknown = {}, set()
    for instance, master in design["components"]:
        lef = masters.get(master)
        if lef is None:
            unknown.add(master)
            continue
        kind_class = lef["class"]
        if kind_class[:1] == ("BLOCK",) or kind_class[:1] == ("PAD",):
            kinds[instance] = "macro"
        elif "SPACER" in kind_class:
            kinds[instance] = "fill"
        elif "WELLTAP" in kind_class or kind_class[:1] == ("ENDCAP",):
            kinds[instance] = "tap"
        elif "ANTENNACELL" in kind_class:
            kinds[instance] = "antenna"
        elif any(fnmatch.fnmatchcase(master, pattern) for pattern in buffers):
            outputs = [pin for pin, direction in lef["pins"].items() if direction == "OUTPUT"]
            clock = any((instance, pin) in on_clock for pin in outputs)
            kinds[instance] = "clock tree" if clock else "buffers and inverters"
        else:
            kinds[instance] = "logic"
    if unknown:
        raise Failure(f"masters without LEF: {', '.join(sorted(unknown))}")
    return kinds


# ----------------------------------------------------------------------------
# Outline at the target
# ----------------------------------------------------------------------------

def outline(area, target, ratio, site, row_height, margins):
    """Core and die for an area at the target utilization and ratio.

    The derivation is that of flow/outline.py: the smallest whole number of
    rows whose die, at the ratio, holds the core, with the core width snapped
    to sites. The margins are read from the DEF instead of being fixed.
    """
    west, south, east, north = margins
    core_area = area / target
    rows = max(1, math.ceil(math.sqrt(core_area / ratio) / row_height) - 20)
    while True:
        core_height = rows * row_height
        die_height = core_height + south + north
        core_width = math.floor((ratio * die_height - west - east) / site + 1e-9) * site
        if core_width * core_height >= core_area:
            break
        rows += 1
    return core_area, rows, core_width, core_height, core_width + west + east, die_height


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--limit", type=float, nargs="?", const=TARGET,
                        help=f"utilization limit in percent, without fill ({TARGET:.0f} when given bare)")
    parser.add_argument("--target", type=float, default=TARGET, help="utilization of the outline, in percent")
    parser.add_argument("--ratio", type=float, default=RATIO, help="die width over height of the outline")
    parser.add_argument("--buffers", default="sg13g2_buf_*,sg13g2_inv_*,sg13g2_dlygate*",
                        help="masters counted as buffers and inverters, delay cells included")
    options = parser.parse_args()

    try:
        masters = read_lef(options.lef)
        design = read_def(options.def_path)
        kinds = classify(design, masters, options.buffers.split(","))
        core, site, row_height = rows_geometry(design)
    except (Failure, OSError, ValueError, IndexError) as error:
        print(f"FAIL: cannot read the design: {error}")
        return 1

    scale = design["dbu"]
    die = tuple(value / scale for value in design["die"])
    master_of = dict(design["components"])
    count = {kind: 0 for kind in KINDS + ["macro"]}
    area = {kind: 0.0 for kind in KINDS + ["macro"]}
    for instance, kind in kinds.items():
        width, height = masters[master_of[instance]]["size"]
        count[kind] += 1
        area[kind] += width * height

    cells = sum(count[kind] for kind in KINDS)
    cell_area = sum(area[kind] for kind in KINDS)
    no_fill = cell_area - area["fill"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    utilization = 100 * (no_fill + area["macro"]) / core_area
    with_fill = 100 * (cell_area + area["macro"]) / core_area

    print(f"design                      {options.def_path}")
    print("Cells                           count       area um2")
    for kind in KINDS:
        print(f"  {kind:26s} {count[kind]:10d} {area[kind]:14.0f}")
    print(f"  {'standard cells':26s} {cells:10d} {cell_area:14.0f}")
    print(f"  {'  without fill':26s} {cells - count['fill']:10d} {no_fill:14.0f}")
    print(f"  {'macros':26s} {count['macro']:10d} {area['macro']:14.0f}")
    print(f"  clock tree: buffers and inverters driving the {len(design['clock_nets'])} clock nets of the DEF")
    print("Outline")
    print(f"  {'die':26s} {die[2] - die[0]:10.2f} x {die[3] - die[1]:.2f} um   {die_area:14.0f} um2   "
          f"ratio {(die[2] - die[0]) / (die[3] - die[1]):.4f}")
    print(f"  {'core, from the rows':26s} {core[2] - core[0]:10.2f} x {core[3] - core[1]:.2f} um   "
          f"{core_area:14.0f} um2")
    print(f"  {'margins W S E N':26s} {margins[0]:.2f} {margins[1]:.2f} {margins[2]:.2f} {margins[3]:.2f} um")
    print("Utilization, cells and macros over the core")
    print(f"  {'without fill':26s} {utilization:10.1f} %")
    print(f"  {'with fill':26s} {with_fill:10.1f} %")

    needed, rows, core_width, core_height, die_width, die_height = outline(
        no_fill + area["macro"], options.target / 100, options.ratio, site, row_height, margins)
    print(f"Outline at {options.target:.0f}% and {options.ratio:g}:1, long side north, same cells and margins")
    print(f"  {'core needed':26s} {needed:14.0f} um2")
    print(f"  {'core':26s} {core_width:10.2f} x {core_height:.2f} um   ({rows} rows)")
    print(f"  {'die':26s} {die_width:10.2f} x {die_height:.2f} um   (ratio {die_width / die_height:.4f})")
    print(f"  {'utilization':26s} {100 * (no_fill + area['macro']) / (core_width * core_height):10.1f} %")

    if options.limit is None:
        print("no limit given: reported only")
        return 0
    if utilization > options.limit:
        print(f"FAIL: utilization {utilization:.1f}% without fill is over the limit of {options.limit:.1f}%")
        return 1
    print(f"PASS: utilization {utilization:.1f}% without fill, limit {options.limit:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
