#!/usr/bin/env python3
# ============================================================================
# outline.py  Die and core of stx_top from the synthesized area
# ============================================================================
"""Derive the die and core of stx_top from a synthesis report.

The core holds the cells after scan, clock tree and repair plus the macros
at the target utilization, and the die is 2.5 times as wide as it is high.
The figures are printed with the lines for flow/config.mk, which are copied
there by hand once, so that later runs keep the same outline.
"""

import argparse
import math
import os
import re
import sys

RATIO = 2.5            # die width over height, long side north
UTILIZATION = 0.66     # cells and macros over the core, after tree and repair
GROWTH = 0.20          # clock tree, hold and timing repair over the placed cells
ROW = 3.78             # CoreSite height
SITE = 0.48            # CoreSite width
MARGIN_X = 16 * SITE   # die edge to core, west and east
MARGIN_Y = 2 * ROW     # die edge to core, south and north
NORTH_BAND = 680.0     # depth of the north band from the core top, as in config.mk

SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}


def liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def cell_usage(path):
    usage = {}
    with open(path) as text:
        for line in text:
            fields = line.split()
            if len(fields) == 3 and fields[0].isdigit() and re.match(r"(sg13g2_|RM_)", fields[2]):
                usage[fields[2]] = (int(fields[0]), float(fields[1]))
    if not usage:
        sys.exit(f"outline: no cell counts in {path}")
    return usage


def unit_usage(path):
    units = {}
    with open(path) as text:
        next(text)
        for line in text:
            fields = line.split()
            if len(fields) == 7:
                units[fields[0]] = {"cells": int(fields[1]), "flops": int(fields[2]),
                                    "cell_area": float(fields[5])}
    return units


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="flat cell usage of the synthesis (cells.rpt)")
    parser.add_argument("--units", help="cells by unit of the synthesis (units.rpt)")
    parser.add_argument("--liberty", default=os.path.expandvars(
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"))
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    usage = cell_usage(args.cells)

    macro_area = sum(area for name, (count, area) in usage.items() if name.startswith("RM_"))
    macro_count = sum(count for name, (count, area) in usage.items() if name.startswith("RM_"))
    cell_area = sum(area for name, (count, area) in usage.items() if not name.startswith("RM_"))
    cell_count = sum(count for name, (count, area) in usage.items() if not name.startswith("RM_"))
    flops = {name: count for name, (count, area) in usage.items() if name in SCAN_TWIN}
    other_flops = [name for name in usage if re.match(r"sg13g2_(s?df|dl)", name) and name not in SCAN_TWIN]
    if other_flops:
        sys.exit(f"outline: no scan twin known for {', '.join(other_flops)}")
    scan_growth = sum(count * (areas[SCAN_TWIN[name]] - areas[name]) for name, count in flops.items())

    placed = cell_area + scan_growth
    final = placed * (1 + GROWTH)
    core_area = (final + macro_area) / UTILIZATION

    # smallest whole number of rows whose die, at the ratio, holds the core
    rows = math.ceil((math.sqrt(core_area / RATIO)) / ROW) - 20
    while True:
        core_h = rows * ROW
        die_h = core_h + 2 * MARGIN_Y
        core_w = math.floor((RATIO * die_h - 2 * MARGIN_X) / SITE + 1e-9) * SITE
        if core_w * core_h >= core_area:
            break
        rows += 1
    die_w = core_w + 2 * MARGIN_X

    print("Synthesis")
    print(f"  standard cells          {cell_count:12d}")
    print(f"  flops                   {sum(flops.values()):12d}")
    print(f"  macros                  {macro_count:12d}")
    print(f"  cell area          um2  {cell_area:12.0f}")
    print(f"  macro area         um2  {macro_area:12.0f}")
    print("Outline")
    print(f"  scan flops         um2  {scan_growth:12.0f}   (+{100 * scan_growth / cell_area:.1f}%)")
    print(f"  placed cells       um2  {placed:12.0f}")
    print(f"  tree and repair    um2  {final - placed:12.0f}   (+{100 * GROWTH:.0f}%)")
    print(f"  final cells        um2  {final:12.0f}")
    print(f"  core needed        um2  {core_area:12.0f}   ({100 * UTILIZATION:.0f}% utilization)")
    print(f"  core               um   {core_w:12.2f} x {core_h:.2f}   ({rows} rows)")
    print(f"  die                um   {die_w:12.2f} x {die_h:.2f}   (ratio {die_w / die_h:.4f})")
    print(f"  core area          um2  {core_w * core_h:12.0f}")
    print(f"  utilization placed      {100 * (placed + macro_area) / (core_w * core_h):12.1f} %")
    print(f"  utilization final       {100 * (final + macro_area) / (core_w * core_h):12.1f} %")

    if args.units:
        units = unit_usage(args.units)
        north = [unit for unit in units if re.match(r"u_(ingress|cfd|queue)$", unit)]
        south = [unit for unit in units if unit not in north]
        scan_share = scan_growth / cell_area
        band = {"north": north, "south": south}
        macro_north = sum(area for name, (count, area) in usage.items()
                          if name.startswith(("RM_IHPSG13_1P_256x64", "RM_IHPSG13_2P")))
        macro_south = macro_area - macro_north
        print("Bands (placed cells over the band, macros left out)")
        for name, depth in (("north", NORTH_BAND), ("south", core_h - NORTH_BAND)):
            area = sum(units[unit]["cell_area"] for unit in band[name]) * (1 + scan_share)
            free = core_w * depth - (macro_north if name == "north" else macro_south)
            print(f"  {name:5s} {depth:8.1f} um deep  {area:10.0f} um2 of {free:10.0f}  {100 * area / free:5.1f} %")

    print("flow/config.mk")
    print(f"  export DIE_AREA  = 0 0 {die_w:.2f} {die_h:.2f}")
    print(f"  export CORE_AREA = {MARGIN_X:.2f} {MARGIN_Y:.2f} {die_w - MARGIN_X:.2f} {die_h - MARGIN_Y:.2f}")


if __name__ == "__main__":
    main()
